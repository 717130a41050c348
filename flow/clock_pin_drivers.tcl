# Register clock pins slower than a limit, and the buffers that drive them, on the parasitics estimated last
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

# The buffers among those drivers, each once, by name, with its STA instance. Drivers that are not buffers
# (clock gates) are left out.
proc zls_slow_clock_pin_drivers {limit} {
    set drivers [dict create]
    foreach pair [zls_slow_clock_pins $limit] {
        lassign $pair pin cell
        if {![string match BUF* [get_property $cell ref_name]]} continue
        dict set drivers [get_full_name $cell] $cell
    }
    return $drivers
}

# Register clock pins over the limit whose driver is already a BUFx16f buffer: the wire, not the driver,
# makes the slew, as where the tree builder hung a lone register on a branch net
proc zls_slow_clock_pins_behind_strong_drivers {limit} {
    set pins {}
    foreach pair [zls_slow_clock_pins $limit] {
        lassign $pair pin cell
        if {[get_property $cell ref_name] ne "BUFx16f_ASAP7_75t_R"} continue
        lappend pins $pin
    }
    return $pins
}
