# After global placement of the top: the shared checks, then the reset synchronizers into the center
#
# The placer leaves both reset synchronizers at the west edge beside their pins, and the free registers' clock
# trees then reach across the die to them (run top_place_2: one clk leaf at 284 ps at FF, hold -59.5 ps after
# global route). Their inputs are asynchronous and bounded to a whole period, so they are moved to the center's
# south-west corner, next to the spine, and legalized there with everything else.

source [file join [file dirname [info script]] place_checks.tcl]
source [file join [file dirname [info script]] top_layout.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [dict get [top_layout] center] center_left center_right
set x [expr {round(($center_left + 4.0) * $micron)}]
set y [expr {round(3.0 * $micron)}]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_(core|apb)_reset_sync\.} [$inst getName]]} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
if {$moved < 4} {
    utl::error FLW 976 "Expected both reset synchronizers' flops, found $moved"
}
utl::info FLW 977 "Moved $moved reset synchronizer flops to the center"
