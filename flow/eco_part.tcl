# Setup ECO on the routed partition, first half: the threshold-voltage swaps that close setup
# usage: ZLS_ECO_IN=6_final.odb ZLS_ECO_SPEF=6_final.spef ZLS_ECO_OUT=folder ZLS_LIBERTY="slow Liberty files"
#        ZLS_SDC=constraints/zls_part.func.sdc ZLS_SET_RC=... openroad eco_part.tcl

foreach name {ZLS_ECO_IN ZLS_ECO_SPEF ZLS_ECO_OUT ZLS_LIBERTY ZLS_SDC ZLS_SET_RC} {
    if {![info exists ::env($name)]} {
        puts "FAIL eco: $name is not set"
        exit 1
    }
}
foreach library $::env(ZLS_LIBERTY) {
    read_liberty $library
}
read_db $::env(ZLS_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ZLS_SDC)
source $::env(ZLS_SET_RC)
read_spef $::env(ZLS_ECO_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

puts "Before the ECO:"
report_worst_slack -max
report_tns

# the master of every cell now, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Only threshold-voltage swaps. ASAP7's RVT and SLVT cells share their layout, so the routed wires stay as they
# are and only the GDS is written again; a router pass on the routed block stopped on DRT-1231 (run part_eco_1).
# The global router's bookkeeping must be open, or a swap crashes in its callback. Swaps made in this session
# lost the wires of four nets, so this session only finds them, and eco_apply.tcl makes them in the DEF.
# Registers keep their threshold voltage: a register's clock-to-output feeds its chain neighbour's scan input
# with no logic between. In run part_eco_3 a swapped register (u_resolve/u_out.read_pointer) took that hold
# path to -0.8 ps at SS in both modes at sign-off.
set_dont_touch [get_cells -of_objects [get_pins -of_objects [all_registers] -filter "is_clock == 1"]]
global_route -start_incremental
repair_timing -setup -setup_margin 6 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp -match_cell_footprint

# hold at this corner after the swaps: no path may miss it
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: worst hold slack at this corner after the swaps %.1f ps" $hold]
if {$hold < 0} {
    utl::error FLW 965 "The ECO's swaps leave hold at [format %.1f $hold] ps"
}

set swapped 0
set swaps [open $::env(ZLS_ECO_OUT)/swaps.tsv w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        utl::error FLW 960 "The ECO added cell $name"
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[regsub {_ASAP7_75t_(R|SL|L)$} $old {}] ne [regsub {_ASAP7_75t_(R|SL|L)$} $new {}]} {
        puts "ECO: $name left as $old, not $new, which would need routing"
        continue
    }
    puts "ECO: $name from $old to $new"
    puts $swaps "$name\t$old\t$new"
    incr swapped
}
close $swaps
if {$swapped == 0} {
    utl::error FLW 961 "The ECO found no threshold-voltage swap"
}
puts "ECO: $swapped swaps written to $::env(ZLS_ECO_OUT)/swaps.tsv"
