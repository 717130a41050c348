# Figures of the tile store rebanking note, from sign-off's partition layout and parasitics at SS
# (written for the note; not part of the build)
# usage: ZLS_LIBERTY='...' ZLS_ODB=.../layout/final.odb ZLS_SPEF=.../parasitics/SS.spef
#        ZLS_SDC=constraints/zls_part.func.sdc openroad -no_init -exit rebanking_figures.tcl
foreach name {ZLS_LIBERTY ZLS_ODB ZLS_SPEF ZLS_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL rebanking: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(ZLS_LIBERTY) [list $::env(ZLS_ODB) $::env(ZLS_SPEF) $::env(ZLS_SDC)]] {
    if {![file isfile $file]} {
        puts "FAIL rebanking: no file $file"
        exit 1
    }
}
suppress_message STA 1212
foreach file $::env(ZLS_LIBERTY) {
    read_liberty $file
}
read_db $::env(ZLS_ODB)

# The SPEF's hierarchy divider is not the design's, so its names are read with its own.
set divider [lindex [exec grep -m1 DIVIDER $::env(ZLS_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(ZLS_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(ZLS_SDC)
set_propagated_clock [all_clocks]

proc um {dbu} { format %.3f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc ps {time} { format %.1f $time }

# Worst setup path between two groups, with its ends
proc worst {label from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        puts "FAIL rebanking: no path for $label"
        exit 1
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    puts [format "path  %-34s %+8.1f ps  %s -> %s" $label [get_property $end slack] $start $stop]
}

# outline and macros
set block [ord::get_db_block]
set die [$block getDieArea]
puts "outline  [um [$die dx]] x [um [$die dy]] um"
foreach row {u_row0 u_row1} {
    set inst [$block findInst u_pipeline/u_store/$row]
    set box [$inst getBBox]
    puts "macro  $row [$inst getOrient] x [um [$box xMin]] to [um [$box xMax]] y [um [$box yMin]] to [um [$box yMax]]"
    set clock_pin [get_pins u_pipeline/u_store/$row/clk]
    puts "clock  $row arrival [ps [get_property $clock_pin arrival_max_rise]] ps slew [ps [get_property $clock_pin slew_max_rise]] ps"
}
set west [[$block findInst u_pipeline/u_store/u_row0] getBBox]
set east [[$block findInst u_pipeline/u_store/u_row1] getBBox]
puts "pin faces  [um [expr {[$east xMin] - [$west xMax]}]] um apart"

# the read-modify-write loop
set stored [get_pins -hierarchical u_pipeline/stage3_stored*/D]
set data [get_cells u_pipeline/stage4_data*]
set macros [get_cells {u_pipeline/u_store/u_row0 u_pipeline/u_store/u_row1}]
set others {}
foreach cell [all_registers] {
    set name [get_full_name $cell]
    if {![string match u_pipeline/stage4_data* $name] && ![string match u_pipeline/u_store/u_row* $name]} {
        lappend others $cell
    }
}
worst "u_row0 read to stage3_stored" [get_cells u_pipeline/u_store/u_row0] $stored
worst "u_row1 read to stage3_stored" [get_cells u_pipeline/u_store/u_row1] $stored
worst "forwarding select to stage3_stored" $others $stored
worst "forwarding data to stage3_stored" $data $stored
worst "tests to stage4_data" [get_cells u_pipeline/stage3_stored*] [get_pins -hierarchical u_pipeline/stage4_data*/D]
worst "tests to stage4_rows" [get_cells u_pipeline/stage3_stored*] [get_pins -hierarchical u_pipeline/stage4_rows*/D]
set ends [find_timing_paths -path_delay max -group_path_count 1]
set end [lindex $ends 0]
puts [format "path  %-34s %+8.1f ps  %s -> %s" "worst of the partition" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
report_checks -path_delay max -through [get_pins -of_objects [get_cells u_pipeline/stage4_rows*] -filter "direction==input"] -fields {cap slew} -digits 1 -format full_clock_expanded
