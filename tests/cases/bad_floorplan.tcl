# Damages a placed partition for check_floorplan to reject: a store macro turned the wrong way,
# a chain pin moved off its height and the clock pin moved to the north edge
# usage: ZLS_ODB=good.odb ZLS_BAD_ODB=bad.odb openroad -exit -no_init tests/cases/bad_floorplan.tcl

read_db $::env(ZLS_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set store [lindex [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]] 0]
set inst [$block findInst $store]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus LOCKED

set die [$block getDieArea]
foreach {name y} [list dispatch_in_valid 2.0 clk -1] {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    if {$y < 0} {
        set x [expr {[$die xMax] / 2}]
        odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
    } else {
        set y0 [expr {round($y * $micron)}]
        odb::dbBox_create $bpin $layer [$die xMin] $y0 [expr {[$die xMin] + $width}] [expr {$y0 + $height}]
    }
}
write_db $::env(ZLS_BAD_ODB)
