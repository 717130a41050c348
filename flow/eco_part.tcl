# Setup ECO on the routed partition, first half: the threshold-voltage swaps that close setup
# usage: ZLS_ECO_IN=6_final.odb ZLS_ECO_SPEF=6_final.spef ZLS_ECO_OUT=folder ZLS_LIBERTY="slow Liberty files"
#        ZLS_LIBERTY_FAST="..." ZLS_LIBERTY_TYPICAL="..." ZLS_SDC=constraints/zls_part.func.sdc ZLS_SET_RC=...
#        openroad eco_part.tcl

foreach name {ZLS_ECO_IN ZLS_ECO_SPEF ZLS_ECO_OUT ZLS_LIBERTY ZLS_LIBERTY_FAST ZLS_LIBERTY_TYPICAL ZLS_SDC ZLS_SET_RC} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL eco: $name is not set"
        exit 1
    }
}

# routed database at the slow, fast and typical corners
# The fast SIMPLE library has non-unate XOR, XNOR and HA arcs that the slow one lacks, and a session with both
# drops them (STA-1111). On the layout of run release_1_0_try3 this session still read every register path's
# hold at FF within 0.001 ps of sign-off's.
define_corners slow fast typical
foreach corner {slow fast typical} variable {ZLS_LIBERTY ZLS_LIBERTY_FAST ZLS_LIBERTY_TYPICAL} {
    foreach library $::env($variable) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ZLS_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ZLS_SDC)
source $::env(ZLS_SET_RC)
foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(ZLS_ECO_SPEF)
}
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

# The clock tree stays as the clock-tree stage built it. Its cells are SLVT already.
repair_timing -setup -setup_margin 6 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp -match_cell_footprint

# hold at every corner after the swaps: no path between registers may miss it. Paths from and to ports are left
# to sign-off: their budgets count from the register that at_mean_arrival picks, and with three corners loaded it
# picks another than sign-off's one-corner sessions do (run release_1_0_try4's database: part_id[1] to
# return_out_credit[2] at -0.9 ps at FF here, its input delay counted from a register clocked at 140.2 ps).
foreach corner {slow fast typical} {
    set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay min \
        -scenes $corner -sort_by_slack]
    if {[llength $paths] == 0} {
        utl::error FLW 966 "No register-to-register hold path at $corner"
    }
    set path [lindex $paths 0]
    set hold [get_property $path slack]
    puts [format "ECO: worst hold between registers at %s after the swaps %.1f ps, %s to %s" $corner $hold \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$hold < 0} {
        utl::error FLW 965 "The ECO's swaps leave hold between registers at [format %.1f $hold] ps at $corner"
    }
}

set changes {}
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
    lappend changes $name $old $new
}

# hold margin of every path through a swapped cell
# Each search frees the paths of the one before, so each is read at once.
set hold_margin 5.0
set through_pins {}
foreach {name old new} $changes {
    lappend through_pins {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
if {[llength $through_pins] > 0} {
    foreach corner {slow fast} {
        foreach path [find_timing_paths -through $through_pins -path_delay min -scenes $corner -sort_by_slack] {
            set slack [get_property $path slack]
            set route "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
            puts [format "ECO: hold at %s on paths that the swaps made faster %.1f ps, %s" $corner $slack $route]
            if {$slack < $hold_margin} {
                utl::error FLW 962 [format "The ECO's swaps leave %.1f ps of hold at %s, under the %.1f ps margin, from %s" \
                    $slack $corner $hold_margin $route]
            }
        }
    }
}

# A partition that meets setup gets no swap, and its file holds the count line alone. The count tells the
# readers a complete file from an empty or cut one.
set swaps [open $::env(ZLS_ECO_OUT)/swaps.tsv w]
puts $swaps "# swaps [expr {[llength $changes] / 3}]"
foreach {name old new} $changes {
    puts "ECO: $name from $old to $new"
    puts $swaps "$name\t$old\t$new"
}
close $swaps
puts "ECO: [expr {[llength $changes] / 3}] swaps written to $::env(ZLS_ECO_OUT)/swaps.tsv"
