# Partition origins and the center region of the top, from the die and the partition's abstract

proc top_layout {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set master [[ord::get_db] findMaster zls_part]
    set width [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    set die_width [expr {double([$die xMax]) / $micron}]
    set end_strip $::env(ZLS_END_STRIP)
    set channel $::env(ZLS_CHANNEL)

    set x0 $end_strip
    set x1 [expr {$x0 + $width + $channel}]
    set x3 [expr {$die_width - $end_strip - $width}]
    set x2 [expr {$x3 - $channel - $width}]
    return [dict create width $width height $height y $::env(ZLS_SPINE) \
        x [list $x0 $x1 $x2 $x3] center [list [expr {$x1 + $width}] $x2]]
}
