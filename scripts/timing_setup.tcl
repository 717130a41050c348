# Inputs, libraries and the flat design for the project's own timing scripts (sourced)

proc suppress {ids} {
    foreach id $ids {
        if {[info commands suppress_message] ne ""} {
            suppress_message STA $id
        } else {
            suppress_msg $id
        }
    }
}

# Liberty's output-pin timing groups in the ASAP7 files, and the missing common period of the
# asynchronous clocks, are known and would repeat at every report.
suppress {1212 1010}

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $::env($name)]
}

proc input_file {name} {
    set path [input $name]
    if {![file isfile $path]} {
        fail "$name: no file $path"
    }
    return $path
}

# A limit from the environment can only tighten the plan's.
proc limit {name plan} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return $plan
    }
    if {![string is double -strict $::env($name)]} {
        fail "$name is not a number: $::env($name)"
    }
    return [expr {min($plan, double($::env($name)))}]
}

proc ps {time} {
    return [expr {[sta::time_sta_ui $time]}]
}

proc read_libraries {} {
    set files [input ZLS_LIBERTY]
    foreach file $files {
        if {![file isfile $file]} {
            fail "ZLS_LIBERTY: no file $file"
        }
    }
    foreach file $files {
        read_liberty $file
    }

    # The first library sets the units, and the constraints are in ps.
    if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
        fail "the first Liberty file sets a time unit of [sta::time_ui_sta 1.0] s, the constraints need ps"
    }
    puts "liberty    [llength $files] files"
}

# The partition copy that holds a pin or cell, or the level around them
set partitions {}
set outer top
proc scope_of {name} {
    foreach partition $::partitions {
        if {[string match $partition/* $name]} {
            return $partition
        }
    }
    return $::outer
}

# flat netlist
proc read_flat_design {} {
    read_verilog [input_file ZLS_TOP_NETLIST]
    read_verilog [input_file ZLS_PART_NETLIST]
    link_design zls_top

    # partition copies
    set ::partitions {}
    set children [[sta::top_instance] child_iterator]
    while {[$children has_next]} {
        set child [$children next]
        if {[[$child cell] name] eq "zls_part"} {
            lappend ::partitions [get_full_name $child]
        }
    }
    $children finish
    set ::partitions [lsort $::partitions]
    if {$::partitions ne {u_part0 u_part1 u_part2 u_part3}} {
        fail "partition copies found: [join $::partitions {, }], planned u_part0 to u_part3"
    }

    # black boxes, and cells per scope
    set black {}
    set cells [dict create $::outer 0]
    foreach partition $::partitions {
        dict set cells $partition 0
    }
    foreach instance [sta::network_leaf_instances] {
        set name [get_full_name $instance]
        if {[$instance liberty_cell] eq "NULL"} {
            lappend black "$name ([[$instance cell] name])"
        }
        dict incr cells [scope_of $name]
    }
    if {[llength $black]} {
        fail "link left [llength $black] black boxes: [join [lrange $black 0 4] {, }]"
    }
    dict for {scope count} $cells {
        if {$count == 0} {
            fail "$scope holds no cells"
        }
    }
    set ::cell_count [tcl::mathop::+ {*}[dict values $cells]]
    puts [format "netlist    %d cells: %s" $::cell_count $cells]
}

proc read_flat_parasitics {} {
    set top [input_file ZLS_TOP_SPEF]
    set part [input_file ZLS_PART_SPEF]
    read_spef $top
    foreach partition $::partitions {
        read_spef -path $partition $part
    }
}

# A clock gate whose enable or test enable is held at 1 makes OpenSTA take the cell's conditional
# clock arcs, which in the ASAP7 Liberty have no rising edge, so every register behind the gate would
# go untimed (in shift mode, all gated registers). Such pins are set to rise only: their value is then
# unknown to OpenSTA, and the gate's unconditional arc carries both edges as an open gate does.
proc open_clock_gates {} {
    set held {}
    foreach instance [sta::network_leaf_instances] {
        set cell [$instance liberty_cell]
        if {$cell eq "NULL" || ![string match ICG* [$cell name]]} continue
        foreach port {ENA SE} {
            set pin [$instance find_pin $port]
            if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] eq "1"} {
                lappend held $pin
            }
        }
    }
    if {[llength $held]} {
        suppress 1521
        set_case_analysis rising $held
    }
    puts "clock gates [llength $held] enable pins held at 1, set to rise only"
}

proc read_flat_constraints {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    open_clock_gates

    # The top's constraints derate only its own register files. The store macros inside the
    # partitions also have only a typical view, so they get the partition's doubled derate here.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

    # The parasitics were read first so that the reference register of the port delays is chosen
    # with them. The port loads set after them are timed wrongly until every SPEF is read again.
    # Only this second reading of all of them, the top's first, joins each partition's networks to
    # the top's at the partition pins, both for delays and in the annotation report.
    read_flat_parasitics
}

proc has_loads {pin} {
    set found 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            set found 1
            break
        }
    }
    $others finish
    return $found
}

# Every loaded net must be annotated. An unannotated driver with loads, or an unannotated load of a
# partly annotated net, counts against the SPEF of the scope it lies in.
proc check_annotation {report scopes} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set channel [open $report w]
    puts -nonewline $channel $text
    close $channel

    set missing [dict create]
    foreach scope [dict keys $scopes] {
        dict set missing $scope 0
    }
    set headers {}
    set listed [dict create full 0 partial 0]
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section full
            dict set headers full $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
            dict set headers partial $count
        } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
            dict incr listed $section
            if {$section eq "full" && [has_loads [sta::find_pin $name]]} {
                dict incr missing [scope_of $name]
            }
        } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial"} {
            dict incr missing [scope_of $name]
        } elseif {[string trim $line] ne ""} {
            fail "annotation report: unparsed line '$line'"
        }
    }
    foreach section {full partial} {
        if {![dict exists $headers $section] || [dict get $headers $section] != [dict get $listed $section]} {
            fail "annotation report: counts $headers, listed $listed"
        }
    }
    set faults 0
    dict for {scope count} $missing {
        puts [format "parasitics %-8s %6d unannotated loaded pins (%s)" $scope $count [dict get $scopes $scope]]
        if {$count > 0} {
            puts "FAIL the SPEF of $scope leaves $count loaded pins unannotated"
            incr faults
        }
    }
    if {$faults} {
        exit 1
    }
}

# Capture a report, require a line that proves it ran, and keep it.
proc keep_report {file pattern command} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$code} {
        fail "[file tail $file]: $message"
    }
    set channel [open $file a]
    puts $channel $text
    close $channel
    if {![regexp -line $pattern $text]} {
        fail "[file tail $file]: no line matches '$pattern'"
    }
    return $text
}

# The registers that sign-off's session picked for at_mean_arrival, one line a clock (clock, tab, clock
# pin), as scripts/reference_registers.tcl writes them. Read before the design, so that a bad file stops
# the session at once.
proc read_references {references} {
    if {![file isfile $references]} {
        fail "ZLS_REFERENCES: no file $references (scripts/reference_registers.tcl writes it)"
    }
    set chosen [dict create]
    set channel [open $references]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+)\t(\S+)$} $line -> clock pin]} {
            fail "[file tail $references]: unparsed line '$line'"
        }
        dict set chosen $clock $pin
    }
    close $channel
    if {![dict size $chosen]} {
        fail "[file tail $references] names no register"
    }
    return $chosen
}

# The top's constraints with those registers in place of at_mean_arrival, written to copy
proc referenced_constraints {sdc chosen references copy} {
    dict for {clock pin} $chosen {
        if {[get_pins -quiet $pin] eq ""} {
            fail "[file tail $references]: no pin $pin in the design"
        }
    }
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set calls [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text]
    if {![llength $calls]} {
        fail "[file tail $sdc] calls no at_mean_arrival"
    }
    foreach {call clock} $calls {
        if {![dict exists $chosen $clock]} {
            fail "[file tail $references] has no register for clock $clock"
        }
        set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {[dict get $chosen $clock]}\]\]"] $text]
        puts "reference  $clock: [dict get $chosen $clock], as in sign-off's session"
    }
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

# The same, read into the flat design as read_flat_constraints reads them
proc read_referenced_constraints {sdc chosen references copy} {
    read_flat_constraints [referenced_constraints $sdc $chosen $references $copy]
}
