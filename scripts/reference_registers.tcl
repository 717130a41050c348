# The registers that the top's constraints count their port budgets from, as the top's sign-off picks them
#
# The top's SDC sets its port delays against at_mean_arrival, the register nearest the mean clock arrival
# of the session. Sign-off times the top with the partitions as macros of their views, so only the top's
# own registers count. A flat session would count the partitions' registers too and pick another register
# (run port_timing_trace: 50.75 ps apart at SS when picked before the parasitics, 18.36 ps after), and so
# judge other budgets than sign-off's. This session times the top on the views, as sign-off does, and
# writes each clock's register. The flat sessions and both sessions of the views' comparison read the
# constraints with those registers in place of at_mean_arrival (referenced_constraints in timing_setup.tcl).

source [file join [file dirname [info script]] timing_setup.tcl]

set table [input ZLS_REFERENCES]
set database [input_file ZLS_TOP_ODB]
# OpenROAD with the top's database, as sign-off reads it: at_mean_arrival then leaves out the clock pins of
# the hardened blocks and the register files (LEF class BLOCK), which a session without a database counts.
read_libraries
read_db $database
# Taps, end caps and fill have no timing model and are not black boxes.
set block [ord::get_db_block]
set black {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} continue
    set master [[$block findInst [get_full_name $instance]] getMaster]
    if {[$master isFiller] || [string match ENDCAP* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} continue
    lappend black [get_full_name $instance]
}
if {[llength $black]} {
    fail "link left [llength $black] black boxes: [join [lrange $black 0 4] {, }]"
}
if {[llength [get_cells -filter "ref_name == zls_part" *]] != 4} {
    fail "the top does not hold four partition macros of their views"
}
read_spef [input_file ZLS_TOP_SPEF]
set ::clock_tree_built 1
read_sdc [input_file ZLS_SDC]
set_propagated_clock [all_clocks]
open_clock_gates
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
    fail "[file tail $env(ZLS_SDC)] picked no register with at_mean_arrival"
}
file mkdir [file dirname $table]
set channel [open $table w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    puts $channel "$clock\t$label"
    puts "reference  $clock: $label"
}
close $channel
puts "PASS reference registers of [file tail $env(ZLS_SDC)] written to $table"
