# Checks after global placement: the flow stops here on a constraint or layout fault

set block [ord::get_db_block]
set faults {}

# unconstrained endpoints, unclocked registers, loops
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $setup_text] ne ""} {
    puts $setup_text
    lappend faults "check_setup is not clean"
}

# names in the constraints that match nothing
with_output_to_variable sdc_text {
    read_sdc $::env(ZLS_SDC_FILE)
}
foreach line [split $sdc_text "\n"] {
    if {[regexp {not found|matches nothing|no objects} $line]} {
        puts $line
        lappend faults "a constraint matches nothing"
    }
}

# macros: fixed, inside the core, on the manufacturing grid, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

# supplies: every supply pin on a net, every supply net joined to the grid
# Cells that placement added (port and repair buffers) join the supplies here, as they will for routing.
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    # A net without block pins (the top's) is fed at its bumps, which signoff is given.
    set terminals [expr {[llength [$net getBTerms]] ? {} : {-dont_require_terminals}}]
    if {[catch {check_power_grid -net [$net getName] -floorplanning {*}$terminals} message]} {
        lappend faults "supply net [$net getName]: $message"
    }
}

if {[llength $faults]} {
    foreach fault [lsort -unique $faults] {
        puts "Placement check: $fault"
    }
    utl::error FLW 910 "[llength [lsort -unique $faults]] placement check(s) failed"
}
puts "Placement checks passed: constraints, macros and supplies"
