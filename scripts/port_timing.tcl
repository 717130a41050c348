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

# The port budgets of the top's constraints count from the register nearest the mean clock arrival
# (at_mean_arrival). The views session sees only the top's registers, as the top's sign-off does; a flat
# session would count the partitions' registers too, and pick its register before the parasitics are
# read. Both sessions then launched the top's inputs at different times, 50.75 ps apart at SS on the
# scan inputs (run port_timing_trace). The views session therefore writes the registers that it picked,
# and the flat session reads its constraints with those registers in place of at_mean_arrival.
set references [input ZLS_REFERENCES]

proc read_references {references} {
    if {![file isfile $references]} {
        fail "ZLS_REFERENCES: no file $references (the views session of this corner writes it)"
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

proc flat_constraints {sdc chosen references} {
    dict for {clock pin} $chosen {
        if {[get_pins -quiet $pin] eq ""} {
            fail "[file tail $references]: no pin $pin in the flat design"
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
        puts "reference  $clock: [dict get $chosen $clock], as in the views session"
    }
    set copy [file rootname [input ZLS_TABLE]].sdc
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_flat_constraints $copy
}

# design
if {$level eq "flat"} {
    set chosen [read_references $references]
}
read_libraries
if {$level eq "flat"} {
    read_flat_design
    flat_constraints [input_file ZLS_SDC] $chosen $references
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
    read_sdc [input_file ZLS_SDC]
    set_propagated_clock [all_clocks]
    open_clock_gates
    read_spef $env(ZLS_TOP_SPEF)
    set channel [open $references w]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        regexp {^([^,]+),(.*)$} $key -> clock label
        puts $channel "$clock\t$label"
        puts "reference  $clock: $label"
    }
    close $channel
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
