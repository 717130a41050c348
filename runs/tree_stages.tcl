# Stage delays of the partition's clock tree by level, for the plan's Clocking section
# usage: ZLS_LIBERTY="corner's Liberty files" ZLS_ODB=db ZLS_SDC=sdc ZLS_PARASITICS=placement|global_route|SPEF
#        ZLS_SET_RC=setRC.tcl openroad -no_init -exit runs/tree_stages.tcl

foreach name {ZLS_LIBERTY ZLS_ODB ZLS_SDC ZLS_PARASITICS ZLS_SET_RC} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL tree_stages: $name is not set"
        exit 1
    }
}
foreach library $::env(ZLS_LIBERTY) {
    read_liberty $library
}
read_db $::env(ZLS_ODB)
set ::clock_tree_built 1
read_sdc $::env(ZLS_SDC)
source $::env(ZLS_SET_RC)
switch -- $::env(ZLS_PARASITICS) {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_route {
        if {![grt::have_routes]} {
            puts "FAIL tree_stages: no global routes in $::env(ZLS_ODB)"
            exit 1
        }
        estimate_parasitics -global_routing
    }
    default {
        read_spef $::env(ZLS_PARASITICS)
    }
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# level of a clock cell by its name and master
proc level_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    switch -glob -- $name {
        clk_trunk { return "1 root" }
        clk_trunk_gates_* { return "2 gate group buffer" }
        clk_trunk_free { return "2 free trunk buffer" }
        clk_trunk_memory { return "2 memory trunk buffer" }
        clkbuf_pad_* { return "3 pad" }
        clkbuf_branch_* { return "5 branch buffer" }
        clkbuf_memory_* { return "6 memory pin repeater" }
    }
    if {[string match ICG* $master]} {
        return "4 clock gate"
    }
    return "6 leaf buffer"
}

proc late {pin} {
    return [get_property $pin arrival_max_rise]
}

# every clock cell from the clk port, with its cell delay, the wire delay into it and its output slew
set stats [dict create]
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            set input_pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set output_pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
            set wire [expr {$driver eq "" ? [late $input_pin] : [late $input_pin] - [late $driver]}]
            set loads 0
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
            dict lappend stats [level_of $inst] [list [expr {[late $output_pin] - [late $input_pin]}] $wire \
                [get_property $output_pin slew_max_rise] $loads]
            lappend next [$output getNet]
        }
    }
    set frontier $next
}

puts [format "%-26s %6s %10s %10s %10s %8s" level cells "cell (ps)" "wire (ps)" "slew (ps)" fanout]
foreach key [lsort [dict keys $stats]] {
    set entries [dict get $stats $key]
    set count [llength $entries]
    set cell 0.0
    set wire 0.0
    set slew 0.0
    set fanout 0
    foreach entry $entries {
        lassign $entry cell_delay wire_delay output_slew loads
        set cell [expr {$cell + $cell_delay}]
        set wire [expr {$wire + $wire_delay}]
        set slew [expr {max($slew, $output_slew)}]
        incr fanout $loads
    }
    puts [format "%-26s %6d %10.1f %10.1f %10.1f %8.1f" [lrange $key 1 end] $count [expr {$cell / $count}] \
        [expr {$wire / $count}] $slew [expr {double($fanout) / $count}]]
}

# registers: the wire from the leaf, and the arrival (late, with the derate)
set total 0.0
set wire 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        }
    }
    set total [expr {$total + [late $pin]}]
    if {$driver ne ""} {
        set wire [expr {$wire + [late $pin] - [late $driver]}]
    }
    incr count
}
puts [format "%-26s %6d %10s %10.1f %10s %8s" "register clock pins" $count "" [expr {$wire / $count}] "" ""]
puts [format "tree_stages: %d registers, late arrival mean %.1f ps" $count [expr {$total / $count}]]
