# Buffers that drive a register clock pin slower than a limit, on the parasitics estimated last
#
# The slowest corner loaded sets each pin's slew. Drivers that are not buffers (clock gates) are left out, and
# each driver is listed once, by name, with its STA instance.
proc zls_slow_clock_pin_drivers {limit} {
    set drivers [dict create]
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || $slew <= $limit} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} continue
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} continue
        dict set drivers [get_full_name $cell] $cell
    }
    return $drivers
}

# Register clock pins slower than a limit whose driver is already a BUFx16f buffer: the wire, not the
# driver, makes the slew, as where the tree builder hung a lone register on a branch net
proc zls_slow_clock_pins_behind_strong_drivers {limit} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || $slew <= $limit} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} continue
        if {[get_property [get_cells -of_objects $driver] ref_name] ne "BUFx16f_ASAP7_75t_R"} continue
        lappend pins $pin
    }
    return $pins
}
