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

# Clock leaves, before the setup repair. A leaf buffer whose registers' clock pins read over 72 ps of slew here
# becomes its SLVT twin: sign-off holds those pins to 60 ps at TT, and the same pins read 1.3 times slower at SS
# (run part_eco_4). A leaf whose port registers are clocked over 44 ps after the mean at any corner (0.8 of
# sign-off's 5% of the period) is swapped too, so that it is clocked a few ps earlier. Slews are the slow
# corner's, the latest of the three.
proc slvt_twin {cell} {
    if {![regsub {_ASAP7_75t_R$} [get_property $cell ref_name] {_ASAP7_75t_SL} twin]} { return "" }
    if {[get_lib_cells -quiet */$twin] eq ""} { return "" }
    return $twin
}

proc clock_driver {pin} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    return [get_cells -of_objects $driver]
}

proc leaf_clock_pins {leaf} {
    set output [get_pins -of_objects $leaf -filter "direction == output"]
    return [get_pins -of_objects [get_nets -of_objects $output] -filter "is_clock == 1"]
}

proc typical_slew {pins} {
    set scene [sta::find_scenes typical]
    set worst 0.0
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 3])}]
            }
        }
    }
    return $worst
}

proc launched_hold {pins} {
    set worst 1e9
    foreach corner {slow fast} {
        foreach path [find_timing_paths -from $pins -path_delay min -scenes $corner -sort_by_slack] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

set clock_pins [get_pins -of_objects [all_registers] -filter "is_clock == 1"]
set slow_leaves [dict create]
foreach pin $clock_pins {
    if {[get_property $pin slew_max] > 72.0} {
        set leaf [clock_driver $pin]
        dict set slow_leaves [get_full_name $leaf] $leaf
    }
}

set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_n|test_mode|scan_en|scan_in|part_id)} [get_name $port]]} { lappend data_inputs $port }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] { lappend port_registers [get_cells -of_objects $pin] }
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port]} { lappend port_registers [get_cells -of_objects $pin] }
}
# by name: a handle's text follows the object's address, so sorting handles would change the order from run to run
set by_name [dict create]
foreach cell $port_registers { dict set by_name [get_full_name $cell] $cell }
set port_flops {}
foreach name [lsort -dictionary [dict keys $by_name]] {
    set cell [dict get $by_name $name]
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} { lappend port_flops $cell }
}
set port_clock_pins [get_pins -of_objects $port_flops -filter "is_clock == 1"]

# Port registers count from the mean clock arrival of all the clock's registers at each corner, as sign-off
# measures it (::clock_arrival::measure, which the SDC sources). In run record_1_0_try1 the port registers' own
# mean lay 40 ps after it at SS, so leaves picked against their own mean left port skew at 56.3 ps.
lassign [::clock_arrival::measure clk] -> latencies means
set register_latency [dict create]
dict for {pin corners} $latencies { dict set register_latency [get_full_name $pin] $corners }
set late_leaves [dict create]
foreach pin $port_clock_pins {
    set name [get_full_name $pin]
    if {![dict exists $register_latency $name]} {
        utl::error FLW 967 "Port register clock pin $name has no clock latency"
    }
    dict for {corner latency} [dict get $register_latency $name] {
        if {[sta::time_sta_ui [expr {$latency - [dict get $means $corner]}]] > 44.0} {
            set leaf [clock_driver $pin]
            dict set late_leaves [get_full_name $leaf] $leaf
        }
    }
}
set mean [sta::time_sta_ui [dict get $means slow]]

set swapped_leaves [dict create]
dict for {name leaf} [dict merge $slow_leaves $late_leaves] {
    set twin [slvt_twin $leaf]
    if {$twin eq ""} continue
    set master [get_property $leaf ref_name]
    set rvt_slew [typical_slew [leaf_clock_pins $leaf]]
    replace_cell $leaf $twin
    dict set swapped_leaves $name [list $leaf $master $rvt_slew [typical_slew [leaf_clock_pins $leaf]]]
}
puts [format "ECO: %d clock leaves to SLVT, %d over 72 ps of slew, %d with port registers over 44 ps after the mean clock arrival (%.1f ps at SS)" \
    [dict size $swapped_leaves] [dict size $slow_leaves] [dict size $late_leaves] $mean]

# Hold after the clock swaps. An SLVT leaf clocks its registers about 10 ps earlier at FF and 30 ps at SS, and a
# scan hop from one of them straight into a later leaf's register loses as much: run release_1_0_try3 signed off
# such a hop at +0.3 ps at FF. So a swapped leaf goes back to RVT while a hold path from its registers keeps less
# than the margin at SS or FF. It stays SLVT only if it has late port registers, or if RVT would put its clock
# pins over sign-off's 60 ps at TT where SLVT keeps them under. Such a leaf's paths are then held to no miss, not
# to the margin, since RVT would break a sign-off check: on run release_1_0_try4's database clkbuf_leaf_9_port_clk
# keeps a scan hop at +4.7 ps at FF as SLVT, and as RVT its port registers stand 53.8 ps after their mean at SS
# against sign-off's 55.5 (measured here with its own mean; sign-off's read 45.1 where this one read 39.5).
# A leaf put back clocks its registers later again, which takes hold from hops into it, so this repeats.
# Sign-off's 8 ps of hold uncertainty is already in the slack, so the 5 ps margin only has to cover what another
# session reads differently: sign-off picks the input delays' reference register after the swaps, which moved
# port inputs by up to 1.2 ps, and the top's flat timing can read a block's inner hold a few ps lower.
# Only the functional mode is loaded. The scan flops' SI hold checks do not depend on scan_en, so its hold paths
# include every scan hop, and the shift mode's hold at FF equalled it on every register path except those out of
# the lockup latches, whose hold grows with the period (run release_1_0_try3).
set hold_margin 5.0
set kept_under_margin [dict create]
while {1} {
    set restore {}
    dict for {name entry} $swapped_leaves {
        lassign $entry leaf master rvt_slew slvt_slew
        set hold [launched_hold [leaf_clock_pins $leaf]]
        if {$hold >= $hold_margin} continue
        if {[dict exists $late_leaves $name] || ($rvt_slew > 60.0 && $slvt_slew <= 60.0)} {
            dict set kept_under_margin $name $hold
            puts [format "ECO: %s stays SLVT with %.1f ps of hold from its registers (slew at TT %.1f ps as RVT, %.1f as SLVT)" \
                $name $hold $rvt_slew $slvt_slew]
            continue
        }
        lappend restore $name $hold
    }
    if {[llength $restore] == 0} break
    foreach {name hold} $restore {
        lassign [dict get $swapped_leaves $name] leaf master rvt_slew slvt_slew
        replace_cell $leaf $master
        dict unset swapped_leaves $name
        puts [format "ECO: %s back to %s, %.1f ps of hold from its registers as SLVT (slew at TT %.1f ps as RVT, %.1f as SLVT)" \
            $name $master $hold $rvt_slew $slvt_slew]
        if {$rvt_slew > 60.0} {
            utl::warn FLW 972 [format "Clock leaf %s reads %.1f ps of slew at TT as RVT and %.1f ps as SLVT, over sign-off's 60 ps either way" \
                $name $rvt_slew $slvt_slew]
        }
    }
}
puts "ECO: [dict size $swapped_leaves] clock leaves stay SLVT"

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
if {[llength $changes] == 0} {
    utl::error FLW 961 "The ECO found no threshold-voltage swap"
}

# hold margin of every path that a swap made faster: from an SLVT leaf's registers or through a swapped cell
set launch_pins {}
set kept_pins {}
set through_pins {}
foreach {name old new} $changes {
    set cell [get_cells $name]
    if {[dict exists $kept_under_margin [get_full_name $cell]]} {
        lappend kept_pins {*}[leaf_clock_pins $cell]
    } elseif {[dict exists $swapped_leaves [get_full_name $cell]]} {
        lappend launch_pins {*}[leaf_clock_pins $cell]
    } else {
        lappend through_pins {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
}
# Each search frees the paths of the one before, so each is read at once.
# A leaf kept under the margin is held to no miss (margin 0), with a warning under the margin.
proc hold_margin_check {corner kind pins margin {warn_below 0.0}} {
    if {[llength $pins] == 0} return
    foreach path [find_timing_paths $kind $pins -path_delay min -scenes $corner -sort_by_slack] {
        set slack [get_property $path slack]
        set route "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        puts [format "ECO: hold at %s on paths that the swaps made faster %.1f ps, %s" $corner $slack $route]
        if {$slack >= $margin && $slack < $warn_below} {
            utl::warn FLW 973 [format "A clock leaf kept as SLVT leaves %.1f ps of hold at %s, under the %.1f ps margin, from %s" \
                $slack $corner $warn_below $route]
        }
        if {$slack < $margin} {
            utl::error FLW 962 [format "The ECO's swaps leave %.1f ps of hold at %s, under the %.1f ps margin, from %s" \
                $slack $corner $margin $route]
        }
    }
}
foreach corner {slow fast} {
    hold_margin_check $corner -from $launch_pins $hold_margin
    hold_margin_check $corner -from $kept_pins 0.0 $hold_margin
    hold_margin_check $corner -through $through_pins $hold_margin
}

set swaps [open $::env(ZLS_ECO_OUT)/swaps.tsv w]
foreach {name old new} $changes {
    puts "ECO: $name from $old to $new"
    puts $swaps "$name\t$old\t$new"
}
close $swaps
puts "ECO: [expr {[llength $changes] / 3}] swaps written to $::env(ZLS_ECO_OUT)/swaps.tsv"
