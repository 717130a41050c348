# Top outline from the partition's abstract and the top's own cells
#
# From west to east: end strip, u_part0, channel, u_part1, center, u_part2, channel, u_part3, end strip.
# The partitions stand on the spine along the south edge. The center holds the top's own cells and the
# payload register files at the starting utilization.

set end_strip $::env(ZLS_END_STRIP)
set channel $::env(ZLS_CHANNEL)
set spine $::env(ZLS_SPINE)
set north_strip 2.16
set width_step 1.728
set margin 1.08

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set part_master [$db findMaster zls_part]
if {$part_master eq "NULL"} {
    utl::error FLW 905 "No zls_part abstract is loaded"
}
set part_width [expr {double([$part_master getWidth]) / $micron}]
set part_height [expr {double([$part_master getHeight]) / $micron}]

# top cell area with scan flops
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $part_master} continue
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set center [expr {($cell_area + $memory_area) * 100.0 / $::env(ZLS_UTILIZATION) / $part_height}]
set center [expr {ceil($center / $width_step) * $width_step}]
set die_width [expr {2 * $end_strip + 4 * $part_width + 2 * $channel + $center}]
set die_height [expr {$spine + $part_height + $north_strip}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set utilization [expr {100.0 * ($cell_area + $memory_area) / ($center * $part_height)}]
odb::dbDoubleProperty_create $block zls_start_utilization $utilization
set free_area [expr {$die_width * $die_height - 4 * $part_width * $part_height}]
puts [format "Top outline %.3f x %.3f um, center %.3f um: cells %.1f um2, register files %.1f um2, %.1f%% of the center and %.1f%% of the area outside the partitions" \
    $die_width $die_height $center $cell_area $memory_area \
    $utilization \
    [expr {100.0 * ($cell_area + $memory_area) / $free_area}]]
