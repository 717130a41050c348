# The partition's timing view made no more optimistic than the routed partition
# usage: ZLS_LIBERTY='...' ZLS_DB=6_views.odb ZLS_SDC=6_views.sdc ZLS_SPEF=6_views.spef ZLS_VIEW=zls_part_slow.lib
#        ZLS_CLOCK_SLEW=30 ZLS_LOAD=30 openroad -exit -no_init views_derate.tcl
#
# write_timing_model sets the SDC's derates aside while it times the block, writes each clock-to-output arc
# with the latest arrival alone, and gives each input check as one number, timed at one input slew. The top
# derates a macro's delay arcs but not its checks. So the input checks lacked the 5% on the partition's clock
# tree and port paths, hold at the top read the slowest path to an output where a faster one exists (up to
# 98 ps at FF behind the resolve data mux), and setup read a sharp slew where the top's driver gave 183 ps
# (run part_views_1). Each bound is timed here on the routed partition and written over the view's.
foreach name {ZLS_LIBERTY ZLS_DB ZLS_SDC ZLS_SPEF ZLS_VIEW ZLS_CLOCK_SLEW ZLS_LOAD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL views_derate: $name is not set"
        exit 1
    }
}
foreach file $::env(ZLS_LIBERTY) {
    read_liberty $file
}
read_db $::env(ZLS_DB)

# The inputs are driven by set slews below, so the SDC's driving cell is left out.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(ZLS_SDC)
read_spef $::env(ZLS_SPEF)
set_propagated_clock [all_clocks]

# Every port is timed from or to the clock edge at the clock port, as the view counts it, and without
# uncertainty, which the top adds.
set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

proc port_slack {port side rf} {
    set slack [get_property $port slack_${side}_$rf]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

# input checks, derated
# Each check becomes a table over the slews at the input and at the clock pin, both of which the top
# sets, from an ideal edge to twice the cells' max_transition and to twice the clock slew at the
# partition pins in run top_route_5. A setup margin is the period less the slack, a hold margin the
# negative hold slack.
set clock_port [get_ports clk]
set data_slews {2 20 60 160 320 640}
set clock_slews {2 15 30 60}
set margins [dict create]
foreach data_at $data_slews {
    set_input_transition $data_at $inputs
    foreach clock_at $clock_slews {
        set_input_transition $clock_at $clock_port
        foreach port $inputs {
            foreach rf {rise fall} {
                foreach {type side} {setup_rising max hold_rising min} {
                    set slack [port_slack $port $side $rf]
                    if {$slack eq ""} continue
                    dict lappend margins [list [get_full_name $port] $type $rf] \
                        [format %.5f [expr {$side eq "max" ? $period - $slack : -$slack}]]
                }
            }
        }
    }
}
set points [expr {[llength $data_slews] * [llength $clock_slews]}]
if {![dict size $margins]} {
    puts "FAIL views_derate: no input has a timed check"
    exit 1
}

# output arrivals, underated as in the view
# The view's clock-to-output tables grow with the load only by the driver's own delay, and not by the
# wire between the driver and the pin, which the load outside also charges. Late arrivals are taken with
# the slowest clock slew at no load and at the largest load that the top may hang on a pin, early ones
# with an ideal clock port at no load. A late arrival is the period less the setup slack, an early one the
# hold slack. A load set after the parasitics is timed wrongly until they are read again.
unset_timing_derate
set clock_slew $::env(ZLS_CLOCK_SLEW)
set load $::env(ZLS_LOAD)
set arrivals [dict create]
set slews [dict create]
foreach {side clock_at load_at} [list max $clock_slew 0 max $clock_slew $load min 0 0] {
    set_input_transition $clock_at $clock_port
    set_load $load_at $outputs
    read_spef $::env(ZLS_SPEF)
    foreach port $outputs {
        foreach rf {rise fall} {
            set slack [port_slack $port $side $rf]
            if {$slack eq ""} continue
            set name [get_full_name $port]
            dict set arrivals $name $side $load_at $rf [expr {$side eq "max" ? $period - $slack : $slack}]
            dict set slews $name $side $load_at $rf [get_property $port slew_${side}_$rf]
        }
    }
}

# A table's value at a load, linear between its points and beyond its ends
proc table_at {axis values load} {
    set last [expr {[llength $axis] - 1}]
    for {set index 1} {$index < $last && [lindex $axis $index] < $load} {incr index} {}
    lassign [lrange $axis [expr {$index - 1}] $index] low high
    lassign [lrange $values [expr {$index - 1}] $index] below above
    return [expr {$below + ($above - $below) * ($load - $low) / ($high - $low)}]
}

# A timing group's tables, by kind (cell or transition) and output edge: {axis values}
proc group_tables {group} {
    set tables [dict create]
    set key ""
    foreach row $group {
        if {[regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\(} $row -> first second]} {
            set key [expr {$first eq "cell" ? [list cell $second] : [list transition $first]}]
        } elseif {$key ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $row -> axis]} {
            dict set tables {*}$key axis [lmap value [split $axis ,] {string trim $value}]
        } elseif {$key ne "" && [regexp {^\s*values\("([^"]+)"\)} $row -> values]} {
            dict set tables {*}$key values [lmap value [split $values ,] {string trim $value}]
        }
    }
    return $tables
}

# A timing group's tables moved by an amount for each kind and output edge
proc shift_tables {group amounts} {
    set key ""
    set rows {}
    foreach row $group {
        if {[regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\(} $row -> first second]} {
            set key [expr {$first eq "cell" ? [list cell $second] : [list transition $first]}]
        } elseif {$key ne "" && [dict exists $amounts {*}$key]
                  && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $row -> head values tail]} {
            set amount [dict get $amounts {*}$key]
            set row $head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $amount}]}] ,]$tail
        }
        lappend rows $row
    }
    return $rows
}

# A timing group's cell delays set to one value for each output edge
proc level_tables {group levels} {
    set rf ""
    set rows {}
    foreach row $group {
        if {[regexp {^\s*cell_(rise|fall)\(} $row -> rf]} {
        } elseif {[regexp {^\s*\w+_transition\(} $row]} {
            set rf ""
        } elseif {$rf ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $row -> head values tail]} {
            set value [format %.5f [dict get $levels $rf]]
            set row $head[join [lmap point [split $values ,] {set value}] ,]$tail
        }
        lappend rows $row
    }
    return $rows
}

# A check's table that the top's interpolation cannot read optimistic. A setup margin grows with the
# input slew and shrinks with the clock slew, so each point takes the margin of the next slower input
# and the previous clock slew, which bounds the whole cell. That would cost hold a grid step at the
# hop that closes with the least margin, so a hold point instead gets an eighth of the largest second
# difference along each axis, the error of linear interpolation over a cell. Every setup and hold
# point also carries 1 ps, because the wire from a partition pin to its first cell is split between
# the two levels' parasitics differently from flat extraction, which left two scan inputs up to 0.45 ps
# optimistic in setup (run part_views_1) and data inputs up to 0.40 ps in hold, the top's wire reaching
# the view's lumped pin capacitance later than flat timing's first load (run port_timing_trace).
proc bound_table {values rows columns type} {
    set grid {}
    for {set row 0} {$row < $rows} {incr row} {
        lappend grid [lrange $values [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]
    }
    set table {}
    for {set row 0} {$row < $rows} {incr row} {
        set line {}
        for {set column 0} {$column < $columns} {incr column} {
            if {$type eq "setup_rising"} {
                set value [expr {[lindex $grid [expr {min($row + 1, $rows - 1)}] [expr {max($column - 1, 0)}]] + 1.0}]
            } else {
                set value [lindex $grid $row $column]
                set bend 0.0
                foreach {along index size} [list row $row $rows column $column $columns] {
                    foreach middle [list [expr {$index - 1}] $index [expr {$index + 1}]] {
                        if {$middle < 1 || $middle > $size - 2} continue
                        set points {}
                        foreach step {-1 0 1} {
                            set at [expr {$middle + $step}]
                            lappend points [expr {$along eq "row" ? [lindex $grid $at $column] : [lindex $grid $row $at]}]
                        }
                        lassign $points before here after
                        set bend [expr {max($bend, abs($before - 2 * $here + $after) / 8.0)}]
                    }
                }
                set value [expr {$value + $bend + 1.0}]
            }
            lappend line [format %.5f $value]
        }
        lappend table $line
    }
    return $table
}

# view
set file [open $::env(ZLS_VIEW)]
set lines [split [read $file] \n]
close $file
set output {}
set pin ""
set type ""
set edge ""
set group {}
set checks 0
set raised 0
set largest_check {0.0 -}
set early_arcs 0
set largest_spread {0.0 -}
set largest_raise {0.0 -}
set template_written 0
foreach line $lines {
    if {!$template_written && [regexp {^  (type|cell) \(} $line]} {
        lappend output "  lu_table_template(port_slews) \{" \
            "    variable_1 : constrained_pin_transition;" "    variable_2 : related_pin_transition;" \
            "    index_1(\"[join $data_slews {, }]\");" "    index_2(\"[join $clock_slews {, }]\");" "  \}"
        set template_written 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge tail]
              && $type in {setup_rising hold_rising}} {
        set line "$indent${edge}_constraint(port_slews)$tail"
    } elseif {[regexp {^(\s*)values\("([-0-9.eE+]+)"\);} $line -> indent value]
              && $type in {setup_rising hold_rising}} {
        incr checks
        set key [list $pin $type $edge]
        if {![dict exists $margins $key]} {
            puts "FAIL views_derate: the view has a $type check on $pin ($edge), the partition has none"
            exit 1
        }
        set values [dict get $margins $key]
        if {[llength $values] != $points} {
            puts "FAIL views_derate: $pin $type $edge timed at [llength $values] of $points slews"
            exit 1
        }
        set table [bound_table $values [llength $data_slews] [llength $clock_slews] $type]
        set rows {}
        foreach row $table {
            lappend rows "\"[join $row {, }]\""
        }

        # The view's own margin was timed behind the SDC's port driver at an ideal clock, so the
        # table's entry at the sharpest slews should come close to it.
        set sharp [lindex $values 0]
        if {$sharp - $value > [lindex $largest_check 0]} {
            set largest_check [list [expr {$sharp - $value}] "$pin $type $edge"]
        }
        if {$sharp > $value} {
            incr raised
        }
        set line "${indent}values([join $rows {, }]);"
    }

    # A clock-to-output group is written twice: the late arc raised to the late arrival and slew at
    # both loads, and an early one that holds the early arrival at no load for every load. The
    # driver's own slope in the table outgrew the early arrival behind a long wire in the top (by
    # 4 ps at SS on u_part2/return_out_res_valid), and no load makes an arrival earlier. OpenSTA
    # merges two arcs of one pin pair with the same role and conditions, so the early one carries
    # an sdf_cond label of its own.
    if {[regexp {^      timing\(\) \{} $line]} {
        set group [list $line]
        continue
    }
    if {[llength $group]} {
        lappend group $line
        if {$line ne "      \}"} continue
        if {$type eq "rising_edge" && [dict exists $arrivals $pin]} {
            set tables [group_tables $group]
            set raise [dict create]
            set lower [dict create]
            foreach rf {rise fall} {
                if {![dict exists $arrivals $pin max $load $rf] || ![dict exists $arrivals $pin min 0 $rf]
                    || ![dict exists $tables cell $rf values] || ![dict exists $tables transition $rf values]} {
                    puts "FAIL views_derate: no $rf arrival or table at $pin"
                    exit 1
                }
                set up 0.0
                set slower 0.0
                foreach at [list 0 $load] {
                    set cell [table_at [dict get $tables cell $rf axis] [dict get $tables cell $rf values] $at]
                    set transition [table_at [dict get $tables transition $rf axis] [dict get $tables transition $rf values] $at]
                    set up [expr {max($up, [dict get $arrivals $pin max $at $rf] - $cell)}]
                    set slower [expr {max($slower, [dict get $slews $pin max $at $rf] - $transition)}]
                }
                dict set raise cell $rf $up
                dict set raise transition $rf $slower
                set earliest [dict get $arrivals $pin min 0 $rf]
                dict set lower $rf $earliest
                if {$up > [lindex $largest_raise 0]} {
                    set largest_raise [list $up "$pin $rf"]
                }
                set spread [expr {[lindex [dict get $tables cell $rf values] 0] - $earliest}]
                if {$spread > [lindex $largest_spread 0]} {
                    set largest_spread [list $spread "$pin $rf"]
                }
            }
            lappend output {*}[shift_tables $group $raise]
            set early [level_tables $group $lower]
            lappend output [lindex $early 0] "        sdf_cond : \"early\";" {*}[lrange $early 1 end]
            incr early_arcs
        } else {
            lappend output {*}$group
        }
        set group {}
        continue
    }
    lappend output $line
}
if {$checks == 0 || $early_arcs == 0} {
    puts "FAIL views_derate: $checks input checks and $early_arcs clock-to-output arcs in $::env(ZLS_VIEW)"
    exit 1
}
set file [open $::env(ZLS_VIEW) w]
puts -nonewline $file [join $output \n]
close $file
puts [format "views_derate: %d input checks as tables of %d slews, %d above the view's at the sharpest, the most by %.2f ps (%s)" \
    $checks $points $raised {*}$largest_check]
puts [format "views_derate: %d late clock-to-output arcs, raised by at most %.2f ps (%s)" \
    $early_arcs {*}$largest_raise]
puts [format "views_derate: %d early clock-to-output arcs, at most %.2f ps under the late one (%s)" \
    $early_arcs {*}$largest_spread]
