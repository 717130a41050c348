# Legalization at the top: cells off the partitions first
#
# The resizer puts repeaters at the Steiner points of long nets, and those of the nets from the west pins to
# the far partitions fall over the partitions, where there are no rows. The legalizer searches only 27 um
# up and down, which is less than the way out from the middle of a partition (37 cells were left unplaced
# in a first trial). Each detailed_placement at the top therefore first moves every such cell just outside
# the nearest partition edge that has rows beside it (the spine below, the channels and the center at the
# sides, the end strips), and then legalizes as before. The thin strips above the partitions have no rows,
# so they count as part of the partitions here.

proc zls_move_off_blocks {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set clearance [expr {round(2.2 * $micron)}]

    # each partition, with the strip above or below it where that is too thin for rows
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "zls_part"} continue
        set box [$inst getBBox]
        set low [$box yMin]
        set high [$box yMax]
        if {$low - [$core yMin] < 2 * $clearance} { set low [$die yMin] }
        if {[$core yMax] - $high < 2 * $clearance} { set high [$die yMax] }
        lappend blocks [list [$box xMin] $low [$box xMax] $high]
    }
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || ![$master isCoreAutoPlaceable]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach area $blocks {
            lassign $area left bottom right top
            if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue

            # nearest edge with rows outside it
            set options {}
            if {$bottom > [$die yMin]} {
                lappend options [list [expr {$y - $bottom}] $x [expr {$bottom - $clearance}]]
            }
            if {$top < [$die yMax]} {
                lappend options [list [expr {$top - $y}] $x [expr {$top + $clearance}]]
            }
            lappend options [list [expr {$x - $left}] [expr {$left - $clearance}] $y]
            lappend options [list [expr {$right - $x}] [expr {$right + $clearance}] $y]
            lassign [lindex [lsort -real -index 0 $options] 0] distance new_x new_y
            $inst setLocation [expr {$new_x - [$master getWidth] / 2}] [expr {$new_y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr moved
            break
        }
    }
    utl::info FLW 975 "Moved $moved cells off the partitions before legalization"
}

if {[info commands zls_stock_detailed_placement] eq ""} {
    rename detailed_placement zls_stock_detailed_placement
    proc detailed_placement {args} {
        zls_move_off_blocks
        zls_stock_detailed_placement {*}$args
    }
}
