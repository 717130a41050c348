# Soft placement blockages over the spine and channels beside the partitions
#
# The plan puts the APB side of the state registers, the reorder buffer, dispatch and the port registers in
# the center region. Without blockages the placer drew the APB registers and part of the context registers
# toward the west pins, along the spine and into the channel between u_part0 and u_part1 (run top_route_1:
# 952 cells west of the center), and the clock trees over them spanned the die (pclk slew 406 ps, clk
# port registers up to 76 ps from the mean at FF). Soft blockages keep global placement out of the spine
# beside the partitions and out of the channels, while legalization may still put repeaters and clock
# buffers there. The end strips stay open for the tie cells of the partitions' unused pins.

source [file join [file dirname [info script]] top_layout.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set layout [top_layout]
lassign [dict get $layout center] center_left center_right
lassign [dict get $layout x] x0 x1 x2 x3
set width [dict get $layout width]
set spine [dict get $layout y]
set core [$block getCoreArea]
set bottom [expr {double([$core yMin]) / $micron}]
set top [expr {double([$core yMax]) / $micron}]

proc soft_blockage {block micron left low right high} {
    set blockage [odb::dbBlockage_create $block [expr {round($left * $micron)}] [expr {round($low * $micron)}] \
        [expr {round($right * $micron)}] [expr {round($high * $micron)}]]
    $blockage setSoft
}

# spine beside the partitions
soft_blockage $block $micron $x0 $bottom $center_left $spine
soft_blockage $block $micron $center_right $bottom [expr {$x3 + $width}] $spine

# channels between the partition pairs
soft_blockage $block $micron [expr {$x0 + $width}] $spine $x1 $top
soft_blockage $block $micron [expr {$x2 + $width}] $spine $x3 $top
utl::info FLW 971 "Soft blockages over the spine beside the partitions and over both channels"
