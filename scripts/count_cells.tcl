# Cell count, area, utilization and SLVT share of a placed database
# usage: ZLS_ODB=path [ZLS_SLVT_MAX=25] openroad -exit -no_init scripts/count_cells.tcl

if {![info exists ::env(ZLS_ODB)] || ![file isfile $::env(ZLS_ODB)]} {
    puts "FAIL count_cells: no database [expr {[info exists ::env(ZLS_ODB)] ? $::env(ZLS_ODB) : "(ZLS_ODB is not set)"}]"
    exit 1
}
set slvt_max [expr {[info exists ::env(ZLS_SLVT_MAX)] ? $::env(ZLS_SLVT_MAX) : 25}]
read_db $::env(ZLS_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set cells 0
set slvt 0
set flops 0
set scan 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} { incr flops }
    if {[string match SDF* $name]} { incr scan }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]

puts [format "design     %s" [$block getName]]
puts [format "cells      %d (%d flops, %d of them scan), %d taps, %d macros" $cells $flops $scan $taps $macros]
puts [format "area       cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $tap_area $macro_area $core_area]
puts [format "utilization %.1f%%" $utilization]
puts [format "SLVT       %d cells, %.1f%% (at most %s%%)" $slvt $share $slvt_max]
if {$share > $slvt_max} {
    puts "FAIL SLVT share [format %.1f $share]% is over $slvt_max%"
    exit 1
}
puts "PASS count_cells"
