# Netlist of a database, without its taps, fillers and decaps

foreach name {ZLS_ODB ZLS_NETLIST} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
if {![file isfile $::env(ZLS_ODB)]} {
    puts "FAIL no database $::env(ZLS_ODB)"
    exit 1
}
read_db $::env(ZLS_ODB)

# Cells with supply pins alone have no timing view.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(ZLS_NETLIST)
puts "netlist $::env(ZLS_NETLIST) from $::env(ZLS_ODB), without [llength $physical] physical-only cell types"
