# Partition pins by edge
#
# West (upstream, facing the center): dispatch_in_* and return_out_*.
# East (downstream, facing the die's end): dispatch_out_* and return_in_*, each at the height of its
# upstream partner, so that the channel wires between partitions run straight.
# South (facing the spine): clock, reset, test, scan and part_id.

source [file join [file dirname [info script]] pin_util.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]

# M6 carries the power straps, so M6 pins keep clear of their tracks.
proc clear_of_straps {y} {
    set offset $::env(ZLS_M6_STRAP_OFFSET)
    set pitch $::env(ZLS_M6_STRAP_PITCH)
    set phase [expr {fmod($y - $offset + $pitch, $pitch)}]
    return [expr {$phase > 0.65 && $phase < $pitch - 0.25}]
}

# The chain pins take the edge below the store macros along the north edge.
set store_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set store_height [expr {max($store_height, double([[$inst getMaster] getHeight]) / $micron)}]
    }
}
set band_top [expr {$die_height - $store_height - 4.0}]
set band_bottom 4.0

# upstream order from the north of the band downwards
set upstream [pin_names {return_out_res_* return_out_inv_* return_out_credit* dispatch_in_valid dispatch_in_data*}]
set step [expr {($band_top - $band_bottom) / [llength $upstream]}]
if {$step < 0.064} {
    utl::error FLW 901 "Edge band of [format %.1f [expr {$band_top - $band_bottom}]] um is too short for [llength $upstream] chain pins"
}

set y $band_top
set index 0
set lowest {M4 1e9 M6 1e9}
foreach name $upstream {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set pitch [lindex [dict get $::zls_tracks $layer] 1]
    set pin_y [on_track $layer [expr {min($y, [dict get $lowest $layer] - 2 * $pitch)}]]
    while {$layer eq "M6" && ![clear_of_straps $pin_y]} {
        set pin_y [on_track $layer [expr {$pin_y - $pitch}]]
    }
    if {$pin_y < 1.0} {
        utl::error FLW 902 "Chain pin $name falls below the edge band"
    }
    dict set lowest $layer $pin_y
    set partner [string map {dispatch_in_ dispatch_out_ return_out_ return_in_} $name]
    set shape [dict get $::zls_pin_shapes $layer]
    place_pin -pin_name $name -layer $layer -location [list 0 $pin_y] -pin_size $shape -force_to_die_boundary
    place_pin -pin_name $partner -layer $layer -location [list $die_width $pin_y] -pin_size $shape -force_to_die_boundary
    set y [expr {$y - $step}]
    incr index
}

# south edge, clock in the middle
set south [pin_names {scan_out* rst_n test_mode scan_en clk part_id* scan_in*}]
set spacing 0.96
set x [expr {$die_width / 2 - [lsearch $south clk] * $spacing}]
foreach name $south {
    place_pin -pin_name $name -layer M5 -location [list [on_track M5 $x] 0] \
        -pin_size [dict get $::zls_pin_shapes M5] -force_to_die_boundary
    set x [expr {$x + $spacing}]
}
