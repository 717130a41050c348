# Procedures shared by the clock-tree scripts of both levels

proc by_name {insts} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc centroid {insts} {
    set x_sum 0
    set y_sum 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
}

# centre of the macro clock pins that cts_pre.tcl took off the net before the tree
proc macro_pin_centroid {block} {
    set xs {}
    set ys {}
    foreach memory $::zls_macro_clocks {
        lassign $memory name pin
        set box [[[$block findInst $name] findITerm $pin] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cells in count groups by location: k-means from the cells farthest apart, eight rounds. Cells are taken
# by name, so the groups do not depend on the database's order.
proc location_groups {insts count} {
    set insts [by_name $insts]
    set points [lmap inst $insts {centroid [list $inst]}]
    set centres [list [centroid $insts]]
    while {[llength $centres] <= $count} {
        set farthest ""
        foreach point $points {
            set nearest [tcl::mathfunc::min {*}[lmap centre $centres {distance $point $centre}]]
            if {$farthest eq "" || $nearest > [lindex $farthest 0]} {
                set farthest [list $nearest $point]
            }
        }
        lappend centres [lindex $farthest 1]
    }
    set centres [lrange $centres 1 end]
    for {set round 0} {$round < 8} {incr round} {
        set groups [dict create]
        foreach inst $insts point $points {
            set distances [lmap centre $centres {distance $point $centre}]
            dict lappend groups [lsearch $distances [tcl::mathfunc::min {*}$distances]] $inst
        }
        set centres [lmap group [lsort -integer [dict keys $groups]] {centroid [dict get $groups $group]}]
    }
    return [lmap group [lsort -integer [dict keys $groups]] {dict get $groups $group}]
}

# Groups of at most size cells: a larger group is cut into equal runs along the longer side of its box.
proc split_groups {groups size} {
    set result {}
    foreach group $groups {
        set count [expr {int(ceil([llength $group] / double($size)))}]
        if {$count <= 1} {
            lappend result $group
            continue
        }
        set points [lmap inst [by_name $group] {list $inst {*}[centroid [list $inst]]}]
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $points]
        set run [expr {int(ceil([llength $sorted] / double($count)))}]
        for {set start 0} {$start < [llength $sorted]} {incr start $run} {
            lappend result [lmap point [lrange $sorted $start [expr {$start + $run - 1}]] {lindex $point 0}]
        }
    }
    return $result
}

# a clock buffer on input, driving a new net named after it
proc trunk_buffer {block master name input x y} {
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# A macro clock pin gets a repeater of its own, fed from feed and placed just outside the macro edge nearest
# the pin, so that the pin sees a short wire and no register leaf carries it.
proc memory_repeater {block master macro pin feed} {
    set clock_pin [$macro findITerm $pin]
    set label "[string map {/ _ . _} [$macro getName]]_$pin"
    set repeater [odb::dbInst_create $block $master "clkbuf_memory_$label"]
    set pin_net [odb::dbNet_create $block "clknet_memory_$label"]
    $pin_net setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $pin_net
    $clock_pin connect $pin_net

    set pin_box [$clock_pin getBBox]
    set macro_box [$macro getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    set edges [list \
        west [expr {$pin_x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $pin_x}] \
        south [expr {$pin_y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $pin_y}]]
    set x $pin_x
    set y $pin_y
    switch [lindex [lsort -stride 2 -index 1 -integer $edges] 0] {
        west { set x [expr {[$macro_box xMin] - $clearance - [$master getWidth]}] }
        east { set x [expr {[$macro_box xMax] + $clearance}] }
        south { set y [expr {[$macro_box yMin] - $clearance - [$master getHeight]}] }
        north { set y [expr {[$macro_box yMax] + $clearance}] }
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    return $repeater
}

# a register's clock pin: a core cell with a CLK pin that is not a clock gate
proc zls_is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master getType] eq "CORE" && [[$iterm getMTerm] getName] eq "CLK" \
        && ![string match ICG* [$master getName]]}]
}
