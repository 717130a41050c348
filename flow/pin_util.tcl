# Helpers shared by the pin scripts of both levels

# routing tracks (make_tracks offsets and pitches) and pin shapes
set ::zls_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
set ::zls_pin_shapes {M4 {0.24 0.024} M5 {0.024 0.24} M6 {0.24 0.032} M7 {0.032 0.24}}

proc on_track {layer position} {
    lassign [dict get $::zls_tracks $layer] offset pitch
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Ports are sorted by name. A port handle spells out the object's address, and the order of the
# addresses changes from run to run under address randomization and with the length of the checkout's path.
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lmap port [get_ports $pattern] {get_full_name $port}]
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Spreads pins evenly over [low, high] along one edge, alternating between two layers, each pin on a track
# of its layer and at least two tracks from the last pin on that layer. edge is west, east, south or north.
proc spread_pins {names edge layers low high} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set step [expr {($high - $low) / max(1, [llength $names])}]
    set last {}
    set position [expr {$low + $step / 2}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set pitch [lindex [dict get $::zls_tracks $layer] 1]
        set along [on_track $layer $position]
        if {[dict exists $last $layer] && $along < [dict get $last $layer] + 2 * $pitch} {
            set along [on_track $layer [expr {[dict get $last $layer] + 2 * $pitch}]]
        }
        if {$along > $high} {
            utl::error FLW 904 "Pins on the $edge edge run past [format %.2f $high] um at $name"
        }
        dict set last $layer $along
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list [expr {double([$die xMax]) / $micron}] $along] }
            south { set location [list $along 0] }
            north { set location [list $along [expr {double([$die yMax]) / $micron}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size [dict get $::zls_pin_shapes $layer] -force_to_die_boundary
        set position [expr {$position + $step}]
        incr index
    }
}
