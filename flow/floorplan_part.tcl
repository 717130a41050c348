# Partition outline from the synthesized netlist

# Width is kept to 1.728 um (site and the M5 and M7 pitches) so that mirrored copies stay on track at
# the top, and height to 2.16 um (rows and M4 pins).
set width_step 1.728
set height_step 2.16
set margin 1.08

# cell area with scan flops
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core at the starting utilization
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(ZLS_UTILIZATION)}]
set core_width [expr {sqrt($core_area / $::env(ZLS_ASPECT))}]
set die_width [expr {ceil(($core_width + 2 * $margin) / $width_step) * $width_step}]
set die_height [expr {round(($core_area / ($die_width - 2 * $margin) + 2 * $margin) / $height_step) * $height_step}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]
odb::dbDoubleProperty_create $block zls_start_utilization $utilization
puts [format "Partition outline %.3f x %.3f um: cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $macro_area $utilization]
