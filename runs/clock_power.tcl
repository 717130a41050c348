# Power groups and clock-tree power of a signed-off level, in sign-off's own power session, for runs/clock_figures.py

foreach name {ZLS_LIBERTY ZLS_ODB ZLS_SPEF ZLS_PORTS ZLS_ACTIVITY ZLS_CELLS ZLS_REPORT} {
    if {![info exists env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach lib $env(ZLS_LIBERTY) {
    read_liberty $lib
}
read_db $env(ZLS_ODB)

# The extraction writes its SPEF with another hierarchy divider than the netlist's.
set spef [open $env(ZLS_SPEF)]
set divider /
while {[gets $spef line] >= 0 && ![string match "*NAME_MAP*" $line]} {
    if {[lindex $line 0] eq "*DIVIDER"} {
        set divider [lindex $line 1]
    }
}
close $spef
sta::set_path_divider $divider
read_spef $env(ZLS_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $env(ZLS_PORTS)
namespace eval ::so {}
source $env(ZLS_ACTIVITY)

# No clock is defined, as in sign-off's session. With the mode's clocks, OpenSTA would replace the
# simulated activity of every clock-network pin with the clock's, and sign-off's memory Liberty times
# clk to the read data as a combinational arc, so the read data would switch at the clock's rate.
report_power -format json -digits 9 > $env(ZLS_REPORT)

# clock-tree cells by clock
set tree [dict create]
set cells [open $env(ZLS_CELLS)]
while {[gets $cells line] >= 0} {
    lassign $line clock name
    dict set tree $name $clock
}
close $cells
set scene [sta::cmd_scene]
set power [dict create]
set found 0
foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    if {![dict exists $tree $name]} continue
    incr found
    dict lappend power [dict get $tree $name] [lindex [sta::instance_power $instance $scene] 3]
}
if {$found != [dict size $tree]} {
    puts "FAIL $found of [dict size $tree] clock cells found in the power session"
    exit 1
}
dict for {clock watts} $power {
    puts "TREE $clock [llength $watts] [tcl::mathop::+ {*}$watts]"
}
