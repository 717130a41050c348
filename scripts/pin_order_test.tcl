# Pin order test: places one block's ports with the pin procedures of flow/pin_util.tcl and writes each pin's
# layer and place, sorted by name. The make rule pin-order-test runs it on two netlists that declare the same
# ports in opposite orders (bus ranges and port lists reversed); the two outputs must be equal, or the pin
# positions would follow the order in which the ports were made, and so their addresses.
# usage: ZLS_TECH_LEF=... ZLS_CELL_LEF=... ZLS_NETLIST=... ZLS_PIN_UTIL=flow/pin_util.tcl ZLS_OUT=file
#        openroad pin_order_test.tcl

foreach name {ZLS_TECH_LEF ZLS_CELL_LEF ZLS_NETLIST ZLS_PIN_UTIL ZLS_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL pin-order: $name is not set"
        exit 1
    }
}
read_lef $::env(ZLS_TECH_LEF)
read_lef $::env(ZLS_CELL_LEF)
read_verilog $::env(ZLS_NETLIST)
link_design pin_order
initialize_floorplan -die_area {0 0 40 40} -core_area {2 2 38 38} -site asap7sc7p5t

source $::env(ZLS_PIN_UTIL)
foreach {layer track} $::zls_tracks {
    lassign $track offset pitch
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

# the patterns and edges as the pin scripts use them: buses and scalars, several patterns to an edge
spread_pins [pin_names {data_in* valid_in ready_out}] west {M4 M6} 2.0 38.0
spread_pins [pin_names {data_out* valid_out ready_in}] east {M4 M6} 2.0 38.0
spread_pins [pin_names {clk scan_* mode*}] south {M5 M7} 2.0 38.0

set block [ord::get_db_block]
set lines {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend lines [format "%s %s %d %d %d %d" [$bterm getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[llength $lines] != [llength [$block getBTerms]]} {
    puts "FAIL pin-order: [llength $lines] pin shapes for [llength [$block getBTerms]] ports"
    exit 1
}
set out [open $::env(ZLS_OUT) w]
puts $out [join [lsort $lines] "\n"]
close $out
puts "pin-order: [llength $lines] pins written to $::env(ZLS_OUT)"
