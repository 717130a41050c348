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

