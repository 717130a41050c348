# Procedures shared by the scan scripts of both levels

# scan_in chain numbers from west to east by their pins
proc scan_chains_west_to_east {block count} {
    set ports {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        lappend ports [list $chain [$pin_box xMin]]
    }
    return [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]
}

# serpentine order of flops {name x y} over an even number of columns, starting at the south
proc scan_serpentine {members column_width} {
    set xs [lsort -integer [lmap flop $members {lindex $flop 1}]]
    set x_min [lindex $xs 0]
    set x_max [lindex $xs end]
    set columns [expr {max(2, 2 * round(($x_max - $x_min) / (2.0 * $column_width)))}]
    set step [expr {max(1.0, double($x_max - $x_min + 1) / $columns)}]
    set keyed {}
    foreach flop $members {
        lassign $flop name x y
        set column [expr {min($columns - 1, int(($x - $x_min) / $step))}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $name $column $height]
    }
    return [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]
}

# Hooks a flop onto the chain at shift_net and returns its output net, the chain's next link. A flop whose
# output nothing reads still shifts, on a net of its own.
proc scan_hook {block inst shift_net} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $shift_net
    set output [$inst findITerm QN]
    set next [$output getNet]
    if {$next eq "NULL"} {
        set next [odb::dbNet_create $block "scan_shift_[$inst getName]"]
        $output connect $next
    }
    return $next
}

# flops by name, hooked in order from shift_net and listed in the chain file; returns the last output net
proc scan_link {block shift_net order chain chain_file} {
    set position 0
    foreach name $order {
        set shift_net [scan_hook $block [$block findInst $name] $shift_net]
        puts $chain_file "$chain\t$position\t$name"
        incr position
    }
    return $shift_net
}
