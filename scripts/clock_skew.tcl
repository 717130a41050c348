# Clock insertion delay, port register arrivals, partition clock pins and macro clock slew against the plan's clock tree

source [file join [file dirname [info script]] timing_setup.tcl]

set started [clock seconds]
set level [input ZLS_LEVEL]
set corner [input ZLS_CORNER]
set reports [input ZLS_REPORTS]
file mkdir $reports
puts "clock skew, $level, corner $corner"

# targets of the plan, in ps
# The plan gives the insertion delays as targets for the tree builder, and we hold the mean to them
# as a ceiling. Hop matching is judged at the fast corner, where hold is tight.
set insertion_plan [dict create zls_part 200 zls_top 450]
if {![dict exists $insertion_plan $level]} {
    fail "ZLS_LEVEL is $level, not zls_part or zls_top"
}
set insertion_limit [limit ZLS_INSERTION_PS [dict get $insertion_plan $level]]
set part_insertion_limit [limit ZLS_INSERTION_PS [dict get $insertion_plan zls_part]]
set spread_limit [limit ZLS_PORT_SPREAD_PS 30]
set match_limit [limit ZLS_PIN_MATCH_PS 20]
# Sign-off holds register clock pins to 60 ps of slew at typical, and its check leaves the macros' clock
# pins out. They are held to the same limit here.
set slew_limit [limit ZLS_CLOCK_SLEW_PS 60]

# Parasitics of a database: a SPEF, or the flow's own estimate at the stage that wrote the database
proc read_parasitics {database parasitics} {
    switch -- $parasitics {
        placement {
            source [input_file ZLS_SET_RC]

            # After the tree the flow estimates clock wires on M5, not at the platform's 51 ohm/um
            # (flow/cts_post_macros.tcl).
            set_wire_rc -clock -layer M5
            estimate_parasitics -placement
        }
        global_route {
            source [input_file ZLS_SET_RC]

            # The global-route stage stores its final routes in the database as guides on each net, and
            # grt::have_routes loads them into the router, so the estimate below is the flow's own at the
            # end of that stage, with no second global route. A database written before global route has
            # no guides to load (the top's clock-tree database keeps some from its branch matching, and
            # grt::have_routes still reads 0 there).
            if {![grt::have_routes]} {
                fail "[file tail $database] holds no global routes for ZLS_PARASITICS=global_route ([shown $database])"
            }
            estimate_parasitics -global_routing
        }
        default {
            if {![file isfile $parasitics]} {
                fail "ZLS_PARASITICS: no file $parasitics (placement, global_route or a SPEF)"
            }
            read_spef $parasitics
        }
    }
}

# a file as named in the logs, from the repository's root where it lies below it
proc shown {path} {
    set root [pwd]/
    if {[string first $root $path] == 0} {
        return [string range $path [string length $root] end]
    }
    return $path
}

proc parasitics_name {parasitics} {
    switch -- $parasitics {
        placement { return "placement estimate, clock wires on M5" }
        global_route { return "global routes of the database" }
        default { return "SPEF [shown $parasitics]" }
    }
}

# A top trial places each partition register at its copy's clock pin plus its arrival in the table that a
# measure of the partition alone writes at the same corner, so the partitions count as that measure found
# them (routed, unless told otherwise) while the top is a trial. Their port registers and macros come from
# the table too. It is read before the design, so that a bad table stops the session at once.
set trial [expr {$level eq "zls_top" && [info exists env(ZLS_ODB)] && [string trim $env(ZLS_ODB)] ne ""}]
if {$trial} {
    set table [input_file ZLS_PART_ARRIVALS]
    set channel [open $table]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    if {![regexp {^source\tzls_part\t(\S+)\t(.+)$} [lindex $lines 0] -> table_corner table_source]} {
        fail "[file tail $table]: no source line of a zls_part measure at its head"
    }
    if {$table_corner ne $corner} {
        fail "[file tail $table] was measured at $table_corner, this session is at $corner"
    }
    set inside [dict create]
    set inside_ports {}
    set inside_macros {}
    set inside_slews {}
    set columns [dict create register 3 port 2 macro 3 macro_pin 3]
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        set kind [lindex $fields 0]
        if {![dict exists $columns $kind] || [llength $fields] != [dict get $columns $kind]
                || ($kind ne "port" && ![string is double -strict [lindex $fields 2]])} {
            fail "[file tail $table]: unparsed line '$line'"
        }
        switch -- $kind {
            register { dict set inside [lindex $fields 1] [lindex $fields 2] }
            port { lappend inside_ports [lindex $fields 1] }
            macro { lappend inside_macros [lrange $fields 1 2] }
            macro_pin { lappend inside_slews [lrange $fields 1 2] }
        }
    }
    if {![dict size $inside] || ![llength $inside_ports] || ![llength $inside_slews]} {
        fail "[file tail $table] lists [dict size $inside] registers, [llength $inside_ports] port registers and [llength $inside_slews] macro clock pins"
    }
}

# design
# The partition is read from a database. The top is read flat for sign-off, and for a trial from its own
# database with the partitions as macros of their timing views.
read_libraries
if {$level eq "zls_top" && !$trial} {
    read_flat_design
    read_flat_parasitics
    read_flat_constraints [input_file ZLS_SDC]
    set scopes [dict create top $env(ZLS_TOP_SPEF)]
    foreach partition $partitions {
        dict set scopes $partition $env(ZLS_PART_SPEF)
    }
    set source [format "flat netlists %s and %s, SPEF %s and %s" [shown $env(ZLS_TOP_NETLIST)] \
        [shown $env(ZLS_PART_NETLIST)] [shown $env(ZLS_TOP_SPEF)] [shown $env(ZLS_PART_SPEF)]]
} else {
    if {[info commands read_db] eq ""} {
        fail "a level's database needs openroad"
    }
    set database [input_file ZLS_ODB]
    set parasitics [input ZLS_PARASITICS]
    read_db $database
    if {$trial} {
        set partitions [lsort [lmap cell [get_cells -filter "ref_name == zls_part" *] {get_full_name $cell}]]
        if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
            fail "partition macros found: [join $partitions {, }], planned u_part0 to u_part3 of their views"
        }
    } else {
        set outer zls_part
    }
    puts "database   [shown $database]"
    puts "parasitics [parasitics_name $parasitics]"
    read_parasitics $database $parasitics
    set ::clock_tree_built 1
    read_sdc [input_file ZLS_SDC]
    set_propagated_clock [all_clocks]
    open_clock_gates

    # The port loads set after the parasitics are timed wrongly until they are read again.
    read_parasitics $database $parasitics
    set scopes [dict create $outer $parasitics]
    set source "database [shown $database], parasitics [parasitics_name $parasitics]"
    if {$trial} {
        puts "partitions at their clk pins plus the arrivals of zls_part alone at $corner, $table_source ([shown $table])"
        append source ", partitions from [shown $table]"
    }
}
check_annotation $reports/annotation.rpt $scopes
set clock [get_clocks -quiet clk]
if {$clock eq "" || ![$clock is_propagated]} {
    fail "no propagated clock clk"
}

# A database from before the tree has registers on the clk port's own net, and would pass every target.
set direct_sinks 0
set loads [[sta::find_pin clk] connected_pin_iterator]
while {[$loads has_next]} {
    set load [$loads next]
    if {[$load is_leaf] && [$load is_load] && [get_property $load is_register_clock]} {
        incr direct_sinks
    }
}
$loads finish
if {$direct_sinks} {
    fail "the clk port drives $direct_sinks register clock pins itself: no clock tree in [lindex [split $source ,] 0]"
}

# The arrival of a clock pin is taken midway between its early and late arrivals, so the 5% derates
# don't widen the spread.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc clocked_by_clk {pin} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "clk"} {
            return 1
        }
    }
    return 0
}

proc stats {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set root [arrival [sta::find_pin clk]]

# register clock pins of clk by scope; the macros are no sinks of the register tree
proc slew {pin} {
    set worst 0.0
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {![string is double -strict $value]} {
            fail "no slew at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

set registers [dict create]
set macros {}
set memories [dict create]
set register_slew {0.0 none}
foreach pin [all_registers -clock_pins] {
    if {![clocked_by_clk $pin]} continue
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    if {[get_property $instance ref_name] eq "zls_part"} continue
    if {[get_property [get_lib_cells -of_objects $instance] is_memory]} {
        lappend macros [list $name [expr {[arrival $pin] - $root}]]
        dict set memories $name $instance
        continue
    }
    if {[slew $pin] > [lindex $register_slew 0]} {
        set register_slew [list [slew $pin] [get_full_name $pin]]
    }
    dict set registers $name [list [scope_of $name] [expr {[arrival $pin] - $root}]]
}
if {![dict size $registers]} {
    fail "no register is clocked by clk"
}

# partition clock pins: in the flat netlist at their loads inside the copy, in a trial at the macro's pin
set pin_arrival [dict create]
foreach partition $partitions {
    set hierarchical [sta::find_pin $partition/clk]
    if {$hierarchical eq "NULL"} {
        fail "no pin $partition/clk"
    }
    if {$trial} {
        dict set pin_arrival $partition [expr {[arrival $hierarchical] - $root}]
        continue
    }
    set times {}
    set others [$hierarchical connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {[$other is_leaf] && [$other is_load] && [scope_of [get_full_name $other]] eq $partition} {
            lappend times [expr {[arrival $other] - $root}]
        }
    }
    $others finish
    if {![llength $times]} {
        fail "$partition/clk reaches no cell inside the copy"
    }
    dict set pin_arrival $partition [tcl::mathfunc::min {*}$times]
}

# clock-pin slew of the macros, with every clock pin of each (the register files' wclk is not among the
# register clock pins above)
set macro_slews {}
dict for {name instance} $memories {
    foreach pin [get_pins -of_objects $instance -filter "direction == input && is_clock == 1"] {
        lappend macro_slews [list [get_full_name $pin] [slew $pin]]
    }
}

# A trial's partitions, from their table
set part_ports [dict create]
if {$trial} {
    foreach partition $partitions {
        set offset [dict get $pin_arrival $partition]
        dict for {name time} $inside {
            dict set registers $partition/$name [list $partition [expr {$offset + $time}]]
        }
        foreach name $inside_ports {
            dict set part_ports $partition/$name 1
        }
        foreach entry $inside_macros {
            lappend macros [list $partition/[lindex $entry 0] [expr {$offset + [lindex $entry 1]}]]
        }
        foreach entry $inside_slews {
            lappend macro_slews [list $partition/[lindex $entry 0] [lindex $entry 1]]
        }
    }
}

set faults 0
proc judge {passed text} {
    if {$passed} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::faults
    }
}
proc note {text} {
    puts "note $text"
}

# insertion delay
set by_scope [dict create]
dict for {name entry} $registers {
    lassign $entry scope time
    dict lappend by_scope $scope $time
}
set all_times {}
dict for {scope times} $by_scope {
    lassign [stats $times] count low mean high
    puts [format "insertion  %-8s %6d registers, from the clk pin: min %.1f, mean %.1f, max %.1f ps" \
        $scope $count $low $mean $high]
    lappend all_times {*}$times
    dict set scope_mean $scope $mean
}
lassign [stats $all_times] count low mean high
set text [format "insertion delay of %s: mean %.1f ps (min %.1f, max %.1f) over %d registers, plan at most %.0f ps at slow" \
    $level $mean $low $high $count $insertion_limit]
if {$corner eq "slow"} {
    judge [expr {$mean <= $insertion_limit}] $text
} else {
    note $text
}
foreach partition $partitions {
    set inside {}
    foreach time [dict get $by_scope $partition] {
        lappend inside [expr {$time - [dict get $pin_arrival $partition]}]
    }
    lassign [stats $inside] count low mean high
    set text [format "insertion delay of %s from its clk pin: mean %.1f ps (min %.1f, max %.1f), plan at most %.0f ps at slow" \
        $partition $mean $low $high $part_insertion_limit]
    if {$corner eq "slow"} {
        judge [expr {$mean <= $part_insertion_limit}] $text
    } else {
        note $text
    }
}
foreach entry [lsort -real -index 1 $macros] {
    note [format "macro clock pin %s at %.1f ps" {*}$entry]
}

# clock-pin slew
note [format "slowest register clock pin %s at %.1f ps of slew" [lindex $register_slew 1] [lindex $register_slew 0]]
if {![llength $macro_slews]} {
    fail "no macro clock pin is clocked by clk"
}
set macro_slews [lsort -real -decreasing -index 1 $macro_slews]
foreach entry $macro_slews {
    note [format "macro clock pin %s at %.1f ps of slew" {*}$entry]
}
set over [llength [lmap entry $macro_slews {expr {[lindex $entry 1] > $slew_limit ? 1 : [continue]}}]]
set text [format "macro clock pins: %d of %d over %.0f ps of slew, slowest %s at %.1f ps, limit at typical" \
    $over [llength $macro_slews] $slew_limit {*}[lindex $macro_slews 0]]
if {$corner eq "typical"} {
    judge [expr {$over == 0}] $text
} else {
    note $text
}

# registers on port paths
# At the top these are the registers on the top's own ports and those at both ends of every chain
# hop. A port counts when its worst path is an ordinary check, so ports held constant and
# asynchronous inputs bounded only by set_max_delay are left out. A trial takes the partitions' own
# from their table.
proc budgeted {option port} {
    set end [lindex [find_timing_paths $option $port -path_delay max -group_path_count 1] 0]
    return [expr {$end ne "" && ![$end is_path_delay]}]
}
set sources [lmap port [all_inputs -no_clocks] {expr {[budgeted -from $port] ? $port : [continue]}}]
set sinks [lmap port [all_outputs] {expr {[budgeted -to $port] ? $port : [continue]}}]
if {!$trial} {
    foreach partition $partitions {
        foreach pin [get_pins -filter "direction == input" $partition/*] {
            if {[get_name $pin] ne "clk"} {
                lappend sources $pin
            }
        }
        lappend sinks {*}[get_pins -filter "direction == output" $partition/*]
    }
}
set ends [concat [get_fanout -from $sources -endpoints_only -flat] [get_fanin -to $sinks -startpoints_only -flat]]
set port_registers [dict create]
foreach pin $ends {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
        dict set port_registers $name [dict get $registers $name]
    }
}
dict for {name _} $part_ports {
    dict set port_registers $name [dict get $registers $name]
}
if {![dict size $port_registers]} {
    fail "no register found on a port path"
}

set deviations [dict create]
dict for {name entry} $port_registers {
    lassign $entry scope time
    dict lappend deviations $scope [list $name [expr {$time - [dict get $scope_mean $scope]}]]
}
set channel [open $reports/port_registers.rpt w]
puts $channel [format "%-10s %10s  %s" scope "off mean" register]
dict for {scope entries} $deviations {
    set sorted [lsort -real -decreasing -index 2 [lmap entry $entries {
        lassign $entry name off
        list $name $off [expr {abs($off)}]
    }]]
    foreach entry $sorted {
        puts $channel [format "%-10s %+10.1f  %s" $scope [lindex $entry 1] [lindex $entry 0]]
    }
    lassign [lindex $sorted 0] worst_name worst_off worst_distance
    set offs [lmap entry $entries {lindex $entry 1}]
    set text [format "port registers of %s: %d from %+.1f to %+.1f ps off the mean of %.1f ps, worst %s, limit %.0f ps" \
        $scope [llength $entries] [tcl::mathfunc::min {*}$offs] [tcl::mathfunc::max {*}$offs] \
        [dict get $scope_mean $scope] $worst_name $spread_limit]

    # judged at every corner at both levels, as sign-off judges its own port-register skew
    judge [expr {$worst_distance <= $spread_limit}] $text
}
close $channel

# The partition's own table, for a trial of the top: every register's and macro's clock arrival from the
# clk port and every macro clock pin's slew
if {$level eq "zls_part"} {
    set channel [open $reports/registers.tsv w]
    puts $channel "source\tzls_part\t$corner\t$source"
    dict for {name entry} $registers {
        puts $channel [format "register\t%s\t%.3f" $name [lindex $entry 1]]
    }
    dict for {name _} $port_registers {
        puts $channel "port\t$name"
    }
    foreach entry $macros {
        puts $channel [format "macro\t%s\t%.3f" {*}$entry]
    }
    foreach entry $macro_slews {
        puts $channel [format "macro_pin\t%s\t%.3f" {*}$entry]
    }
    close $channel
}

# partition clock pins and the hops between them
if {[llength $partitions]} {
    set times [dict values $pin_arrival]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set listing [join [lmap {partition time} $pin_arrival {format "%s %.1f" $partition $time}] ", "]
    set text [format "partition clock pins within %.1f ps (%s), plan at most %.0f ps at fast" $spread $listing $match_limit]
    if {$corner eq "fast"} {
        judge [expr {$spread <= $match_limit}] $text
    } else {
        note $text
    }
    foreach {upstream downstream} {u_part1 u_part0 u_part2 u_part3} {
        set difference [expr {[dict get $pin_arrival $downstream] - [dict get $pin_arrival $upstream]}]
        set text [format "hop %s > %s: clock pins differ by %+.1f ps, plan at most %.0f ps at fast" \
            $upstream $downstream $difference $match_limit]
        if {$corner eq "fast"} {
            judge [expr {abs($difference) <= $match_limit}] $text
        } else {
            note $text
        }
    }
    foreach partition {u_part1 u_part2} {
        note [format "hop top > %s: mean register arrivals differ by %+.1f ps" $partition \
            [expr {[dict get $scope_mean $partition] - [dict get $scope_mean top]}]]
    }
}

set verdict [expr {$faults ? "FAIL" : "PASS"}]
puts [format "%s clock skew %s %s: %d registers, %d on port paths, %d misses, %d s, %s" $verdict $level $corner \
    [dict size $registers] [dict size $port_registers] $faults [expr {[clock seconds] - $started}] $source]
exit [expr {$faults ? 1 : 0}]
