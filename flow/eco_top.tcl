# Slew and hold ECO on the routed top
#
# usage: ZLS_ECO_IN=6_final.odb ZLS_ECO_SPEF=6_final.spef ZLS_ECO_OUT=folder ZLS_LIBERTY_SLOW="..." ZLS_LIBERTY_FAST="..."
#        ZLS_SDC=flow/zls_top.repair.sdc ZLS_SET_RC=... ZLS_FILL_CELLS="..." openroad eco_top.tcl
#
# Sign-off of run top_route_2 found 9 pins over the 320 ps slew limit at SS, on repeater chains of long nets from
# the west pins along the spine that the resizer had spaced by estimate, and hold 2.3 ps short on two scan inputs.
# This round reads the routed database with its extracted parasitics at both corners, lets the resizer repair
# slew and then hold, legalizes the new cells with every other cell held in place, removes the wires of each net
# whose pins changed or moved, and routes those nets again (global route incremental, then detailed route). The
# result is written as 6_1_fill.odb, for the flow's final report and GDS (make top-eco).

foreach name {ZLS_ECO_IN ZLS_ECO_SPEF ZLS_ECO_OUT ZLS_LIBERTY_SLOW ZLS_LIBERTY_FAST ZLS_SDC ZLS_SET_RC ZLS_FILL_CELLS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL eco: $name is not set"
        exit 1
    }
}
define_corners slow fast
foreach library $::env(ZLS_LIBERTY_SLOW) {
    read_liberty -corner slow $library
}
foreach library $::env(ZLS_LIBERTY_FAST) {
    read_liberty -corner fast $library
}
read_db $::env(ZLS_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ZLS_SDC)
source $::env(ZLS_SET_RC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ZLS_ECO_SPEF)
read_spef -corner fast $::env(ZLS_ECO_SPEF)
set block [ord::get_db_block]

puts "Before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1

# each net's pins and their places now, to find what the repair touches
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}
set before [net_pins $block]
# the flow's signal layers at the top (M2 to M7)
set_routing_layers -signal M2-M7

# Fill goes first, decaps too (the flow fills with both): with every other cell held in place, new cells have
# only the space that fill took (remove_fillers alone left the decaps, and 31 new cells found no site).
set fill_masters $::env(ZLS_FILL_CELLS)
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "ECO: $removed fill and decap cells removed"
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [[$inst getMaster] getName]
        $inst setPlacementStatus LOCKED
    }
}

# new repeaters at Steiner points over a partition are moved beside it before legalization, as in the flow
source [file join [file dirname [info script]] off_blocks_top.tcl]
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -hold -hold_margin 6 -setup_margin 0
# a resized cell may now overlap its neighbours: it moves with the new ones
dict for {name master} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
        puts "ECO: $name resized from $master to [[$inst getMaster] getName]"
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# wires of every net whose pins changed go, so that the router connects them again
set after [net_pins $block]
set touched 0
dict for {name entry} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "ECO: $touched nets changed, their wires removed"
if {$touched == 0} {
    utl::error FLW 962 "The ECO changed no net"
}
global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 1 -output_drc $::env(ZLS_ECO_OUT)/eco_route_drc.rpt
filler_placement $::env(ZLS_FILL_CELLS)
global_connect
check_placement
write_db $::env(ZLS_ECO_OUT)/6_1_fill.odb

puts "After the ECO (the old parasitics, new nets estimated):"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
