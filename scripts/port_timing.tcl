# Worst setup and hold slack at every pin of the four partition copies, flat or on the partition's views

source [file join [file dirname [info script]] timing_setup.tcl]

set started [clock seconds]
set level [input ZLS_LEVEL]
set corner [input ZLS_CORNER]
set table [input ZLS_TABLE]
if {$level ni {flat views}} {
    fail "ZLS_LEVEL is $level, not flat or views"
}
puts "port timing, $level, corner $corner"

# Both sessions count the top's port delays from the registers that sign-off picks for at_mean_arrival
# (ZLS_REFERENCES, from scripts/reference_registers.tcl). The views session has no database and picked
# another register at FF, 2.24 ps later, so it read the partitions' scan inputs up to 1.15 ps better than
# flat timing (run port_trace_1).
set references [input ZLS_REFERENCES]
set chosen [read_references $references]
set constraints [file rootname $table].sdc

# design
read_libraries
if {$level eq "flat"} {
    read_flat_design
    read_referenced_constraints [input_file ZLS_SDC] $chosen $references $constraints
} else {
    # The partitions are the macros of their Liberty view, so only the top's netlist and SPEF are read.
    read_verilog [input_file ZLS_TOP_NETLIST]
    link_design zls_top
    set partitions {}
    foreach instance [get_cells -filter "ref_name == zls_part" *] {
        lappend partitions [get_full_name $instance]
    }
    set partitions [lsort $partitions]
    if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
        fail "partition macros found: [join $partitions {, }], planned u_part0 to u_part3"
    }
    set black {}
    foreach instance [sta::network_leaf_instances] {
        if {[$instance liberty_cell] eq "NULL"} {
            lappend black [get_full_name $instance]
        }
    }
    if {[llength $black]} {
        fail "link left [llength $black] black boxes: [join [lrange $black 0 4] {, }]"
    }
    read_spef [input_file ZLS_TOP_SPEF]
    set ::clock_tree_built 1
    read_sdc [referenced_constraints [input_file ZLS_SDC] $chosen $references $constraints]
    set_propagated_clock [all_clocks]
    open_clock_gates
    read_spef $env(ZLS_TOP_SPEF)
}

# Leaf pins on the far side of a partition pin: inside loads for an input, outside loads for an
# output. Each has the partition pin as its only way in, so its worst slack is that of the pin.
proc far_loads {pin partition} {
    set inside [expr {[sta::pin_direction $pin] eq "input"}]
    set loads {}
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {![$other is_leaf] || ![$other is_load]} continue
        if {[string match $partition/* [get_full_name $other]] == $inside} {
            lappend loads $other
        }
    }
    $others finish
    return $loads
}

proc worst_slack {pins side} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# per pin
# Slacks are in the library's unit (ps). A pin without a constrained path reads "-".
# Both sessions read the pin slacks with CRPR off. With it on, OpenSTA drops the arrivals of a path
# that another launch clock outruns at a gate and gives that path the required time of the survivor,
# so a pin's slack can lack its own credit or carry another path's: flat timing read u_part1's
# return_out_res_last 19.0 ps below its worst path at SS, and u_part0's return_out_inv_ready 44.9 ps
# above (run views_output_trace). Without the credit on either side, each pin's difference between
# the sessions equalled that of its worst paths timed with CRPR, on every pin we checked.
sta::set_crpr_enabled 0
report_checks -path_delay max -group_path_count 1 -format end > /dev/null
set channel [open $table w]
puts $channel "pin\tsetup_ps\thold_ps"
set constrained 0
set pins 0
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        set name [get_full_name $pin]
        if {[regexp {/clk$} $name]} continue
        set direction [sta::pin_direction $pin]
        if {$direction ni {input output}} continue
        if {$level eq "flat"} {
            set ends [far_loads $pin $partition]
        } else {
            set ends [list $pin]
        }
        set figures {}
        foreach side {max min} {
            set slack [worst_slack $ends $side]
            lappend figures [expr {$slack eq "" ? "-" : [format %.2f $slack]}]
        }
        if {[lsearch -exact $figures -] < 0} {
            incr constrained
        }
        incr pins
        puts $channel [join [list $name {*}$figures] \t]
    }
}
close $channel

# The views assume a bound on the clock slew at the partition pins, so the slew met here is shown.
set clock_slew {0.0 -}
foreach partition $partitions {
    set slew [get_property [get_pins $partition/clk] slew_max]
    if {$slew > [lindex $clock_slew 0]} {
        set clock_slew [list $slew $partition/clk]
    }
}
puts [format "clock pins: slowest slew %.1f ps at %s" {*}$clock_slew]
if {$constrained == 0} {
    fail "no partition pin has a constrained path"
}
puts [format "PASS port timing %s %s: %d partition pins, %d with setup and hold paths, %d s" \
    $level $corner $pins $constrained [expr {[clock seconds] - $started}]]
