# Setup ECO on the routed partition, second half: the database rebuilt from the DEF with the swaps made in it
# usage: ZLS_ECO_IN=routed.odb ZLS_ECO_OUT=folder ZLS_LEFS="tech first" ZLS_LIBERTY=... ZLS_SDC=... ZLS_RCX_RULES=... ZLS_SET_RC=...
#        openroad eco_apply.tcl

foreach name {ZLS_ECO_IN ZLS_ECO_OUT ZLS_LEFS ZLS_LIBERTY ZLS_SDC ZLS_RCX_RULES ZLS_SET_RC} {
    if {![info exists ::env($name)]} {
        puts "FAIL eco: $name is not set"
        exit 1
    }
}
foreach lef $::env(ZLS_LEFS) {
    read_lef $lef
}
foreach library $::env(ZLS_LIBERTY) {
    read_liberty $library
}
# The DEF carries no database properties, so the starting utilization that the floorplan recorded is copied from
# the routed database, for the floorplan check of the signed-off layout.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(ZLS_ECO_IN)
set recorded [odb::dbDoubleProperty_find [[$routed getChip] getBlock] zls_start_utilization]
if {$recorded eq "NULL"} {
    puts "FAIL eco: $::env(ZLS_ECO_IN) holds no starting utilization"
    exit 1
}
set utilization [$recorded getValue]
odb::dbDatabase_destroy $routed

read_def $::env(ZLS_ECO_OUT)/6_final.def
odb::dbDoubleProperty_create [ord::get_db_block] zls_start_utilization $utilization
write_db $::env(ZLS_ECO_OUT)/6_final.odb

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]] \
                || [string match DECAP* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog $::env(ZLS_ECO_OUT)/6_final.v -remove_cells $physical_only

set ::clock_tree_built 1
read_sdc $::env(ZLS_SDC)
source $::env(ZLS_SET_RC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ZLS_RCX_RULES)
write_spef $::env(ZLS_ECO_OUT)/6_final.spef
read_spef $::env(ZLS_ECO_OUT)/6_final.spef
puts "After the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
