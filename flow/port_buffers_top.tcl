# Port buffers beside their pins, before the repair at placement
#
# Timing-driven global placement put its own repeaters in place of the port buffers and moved them toward
# their loads. In run top_route_2, 57 signal ports had their only cell more than 40 um from the pin, up to
# 198 um (prdata[23]), and the input paddr[8] drove 177 um of wire from the constraints' driving cell to its
# buffer: 0.336 ns of slew at wire1946/A at SS at sign-off, against 0.32, where global-route parasitics had
# read 0.172 ns. A port whose net joins it to a single buffer more than 10 um away gets that buffer moved
# beside the pin, inside the core; the long net is then an inner one, which the repair that follows buffers.
# Clock ports are left to the tree.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set limit [expr {10.0 * $micron}]
set moved {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk pclk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance <= $limit} continue
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved [format "%s %.1f" [$bterm getName] [expr {$distance / $micron}]]
}
puts "Port buffers moved beside their pins: [llength $moved]"
foreach entry $moved {
    puts "  $entry um"
}
