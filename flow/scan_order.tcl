# Scan chains ordered again once the clock tree is built

# Each chain keeps its strip and its scan pins from the stitching at placement. Inside the strip the flops are
# taken leaf clock net by leaf clock net, so that most neighbours share a leaf buffer and need no hold repair.
# Where the next leaf is clocked later than the last by more than ZLS_SCAN_LOCKUP_SKEW (ps, SS, placement
# parasitics), a lockup latch on the launching leaf passes the bit half a period later.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set chain_count 4
set column_width [expr {round(6.0 * $micron)}]
set lockup_skew $::env(ZLS_SCAN_LOCKUP_SKEW)
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
source [file join [file dirname [info script]] scan_util.tcl]

# leaf clock arrivals
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flops {}
set arrival {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set leaf [[$inst findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    dict lappend arrival $leaf_name [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    set box [$inst getBBox]
    lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $leaf_name]
}
dict for {leaf_name pins} $arrival {
    dict set arrival $leaf_name [tcl::mathfunc::max {*}$pins]
}

# chains from west to east, taken by the scan pins in the same order
set chains [scan_chains_west_to_east $block $chain_count]
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

proc scan_distance {a_x a_y b_x b_y} {
    return [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
set lengths {}
set latches 0
set hops {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
    set chain [lindex $chains $strip]
    set first [expr {$strip * $total / $chain_count}]
    set last [expr {($strip + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]

    # leaf groups, serpentine over their centroids
    set groups {}
    foreach flop $members {
        dict lappend groups [lindex $flop 3] $flop
    }
    set x_min [lindex $members 0 1]
    set x_max [lindex $members end 1]
    set columns [expr {max(2, 2 * round(($x_max - $x_min) / (2.0 * $column_width)))}]
    set step [expr {max(1.0, double($x_max - $x_min + 1) / $columns)}]
    set keyed {}
    dict for {leaf_name group} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 2}]] / [llength $group]}]
        set column [expr {max(0, min($columns - 1, int(($x - $x_min) / $step)))}]
        lappend keyed [list $leaf_name $column [expr {$column % 2 ? -$y : $y}]]
    }
    set group_order [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

    # inside a group, nearest neighbour from the end of the last one
    set in_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set at_x [$in_box xMin]
    set at_y [$in_box yMin]
    set order {}
    foreach entry $group_order {
        set left [dict get $groups [lindex $entry 0]]
        while {[llength $left]} {
            set best 0
            set best_distance [scan_distance $at_x $at_y [lindex $left 0 1] [lindex $left 0 2]]
            for {set index 1} {$index < [llength $left]} {incr index} {
                set distance [scan_distance $at_x $at_y [lindex $left $index 1] [lindex $left $index 2]]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set flop [lindex $left $best]
            lappend order $flop
            set left [lreplace $left $best $best]
            lassign $flop name at_x at_y
        }
    }

    # relink from the scan input buffer
    set in_buffer [$block findInst "scan_in_buffer_$chain"]
    set shift_net [[$in_buffer findITerm Y] getNet]
    set position 0
    set previous ""
    foreach flop $order {
        lassign $flop name x y leaf_name
        set inst [$block findInst $name]
        if {$previous ne ""} {
            set skew [expr {[dict get $arrival $leaf_name] - [dict get $arrival [lindex $previous 3]]}]
            lappend hops [expr {$leaf_name eq [lindex $previous 3] ? "leaf" : $skew > $lockup_skew ? "lockup" : "cross"}]
            if {$leaf_name ne [lindex $previous 3] && $skew > $lockup_skew} {
                set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
                set latch_net [odb::dbNet_create $block "scan_lockup_out_${chain}_$latches"]
                [$latch findITerm D] connect $shift_net
                [$latch findITerm CLK] connect [$block findNet [lindex $previous 3]]
                [$latch findITerm Q] connect $latch_net
                $latch setLocation [lindex $previous 1] [lindex $previous 2]
                $latch setPlacementStatus PLACED
                puts $chain_file "$chain\t$position\t[$latch getName]"
                incr position
                incr latches
                set shift_net $latch_net
            }
        }
        set shift_net [scan_hook $block $inst $shift_net]
        puts $chain_file "$chain\t$position\t$name"
        incr position
        set previous $flop
    }
    lappend lengths [llength $order]

    # scan output buffer beside the new last flop
    set out_buffer [$block findInst "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $shift_net
    set last_box [$inst getBBox]
    $out_buffer setLocation [$last_box xMin] [$last_box yMin]
}
close $chain_file
global_connect

# Shift nets that the order no longer reads are left open on their flop's output.
set open 0
foreach net [$block getNets] {
    if {[string match scan_shift_* [$net getName]] && [llength [$net getITerms]] == 1} {
        odb::dbNet_destroy $net
        incr open
    }
}

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
    utl::error FLW 924 "Scan chains are unbalanced after ordering: $lengths"
}
set counts [dict create leaf 0 cross 0 lockup 0]
foreach hop $hops {
    dict incr counts $hop
}
puts "Scan chains ordered by leaf clock net: [join $lengths { }] flops, [dict get $counts leaf] hops inside a leaf,\
    [dict get $counts cross] between leaves, [dict get $counts lockup] through a lockup latch, $open shift nets removed"
