# Register clock pins slower than a limit, with the cells that drive them, on the parasitics estimated last
#
# The slowest corner loaded sets each pin's slew.

# each register clock pin over the limit, with the cell that drives its net, as {pin cell} pairs
proc zls_slow_clock_pins {limit} {
    set pairs {}
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || $slew <= $limit} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} continue
        lappend pairs [list $pin [get_cells -of_objects $driver]]
    }
    return $pairs
}
