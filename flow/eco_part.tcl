# Setup ECO on the routed partition: resizing on the failing paths, then routing of the touched nets only
# usage: ZLS_ECO_IN=6_final.odb ZLS_ECO_SPEF=6_final.spef ZLS_ECO_OUT=folder ZLS_LIBERTY="slow Liberty files"
#        ZLS_SDC=constraints/zls_part.func.sdc ZLS_FILL_CELLS="..." ZLS_RCX_RULES=... openroad eco_part.tcl

foreach name {ZLS_ECO_IN ZLS_ECO_SPEF ZLS_ECO_OUT ZLS_LIBERTY ZLS_SDC ZLS_FILL_CELLS ZLS_RCX_RULES ZLS_SET_RC} {
    if {![info exists ::env($name)]} {
        puts "FAIL eco: $name is not set"
        exit 1
    }
}
foreach library $::env(ZLS_LIBERTY) {
    read_liberty $library
}
read_db $::env(ZLS_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ZLS_SDC)
source $::env(ZLS_SET_RC)
read_spef $::env(ZLS_ECO_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

puts "Before the ECO:"
report_worst_slack -max
report_tns

# where every cell stands now, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Only sizes and pin swaps, so that no new net needs a route of its own.
repair_timing -setup -setup_margin 6 -skip_buffering -skip_gate_cloning -skip_buffer_removal
detailed_placement
check_placement -verbose

# nets on the pins of every new, resized or moved cell lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
puts "ECO: [dict size $touched] nets rerouted"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ZLS_ECO_OUT)/eco_route_drc.rpt -verbose 1

filler_placement $::env(ZLS_FILL_CELLS)
global_connect
check_placement

# results under the names of the flow's final stage
write_db $::env(ZLS_ECO_OUT)/6_final.odb
write_def $::env(ZLS_ECO_OUT)/6_final.def
write_verilog $::env(ZLS_ECO_OUT)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ZLS_RCX_RULES)
write_spef $::env(ZLS_ECO_OUT)/6_final.spef
read_spef $::env(ZLS_ECO_OUT)/6_final.spef

puts "After the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
