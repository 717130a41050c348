# Scan chains stitched by location after global placement

# The core is cut into one vertical strip per chain with equal flop counts, and each chain snakes
# up and down an even number of columns, so that it starts and ends at the south edge beside the
# scan pins. SDFH has only QN, so the shift data inverts at every flop.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set chain_count 4
set column_width [expr {round(3.0 * $micron)}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
source [file join [file dirname [info script]] scan_util.tcl]

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set box [$inst getBBox]
    lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chain_count} {
    utl::error FLW 920 "Only [llength $flops] scan flops to stitch"
}

# chains from west to east, taken by the scan pins in the same order
set chains [scan_chains_west_to_east $block $chain_count]

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
set lengths {}

for {set strip 0} {$strip < $chain_count} {incr strip} {
    set chain [lindex $chains $strip]
    set first [expr {$strip * $total / $chain_count}]
    set last [expr {($strip + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]

    set order [scan_serpentine $members $column_width]

    # scan input through a buffer at the pin
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set in_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set shift_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $shift_net
    $in_buffer setLocation [$in_box xMin] [expr {[$in_box yMax] + $micron}]
    $in_buffer setPlacementStatus PLACED

    set shift_net [scan_link $block $shift_net $order $chain $chain_file]
    lappend lengths [llength $order]

    # scan output: the tie cell gives way to a buffer beside the last flop
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {[llength [$out_net getBTerms]] != 1} {
        utl::error FLW 923 "scan_out\[$chain\] shares its net with another port"
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match TIELO* [[$driver getMaster] getName]]} {
                utl::error FLW 921 "scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
            }
            odb::dbInst_destroy $driver
        }
    }
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $shift_net
    [$out_buffer findITerm Y] connect $out_net
    set last_box [[$block findInst [lindex $order end]] getBBox]
    $out_buffer setLocation [$last_box xMin] [$last_box yMin]
    $out_buffer setPlacementStatus PLACED
}
close $chain_file
global_connect

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
    utl::error FLW 922 "Scan chains are unbalanced: $lengths"
}
puts "Scan chains stitched: [join $lengths { }] flops, order in $::env(RESULTS_DIR)/scan_chains.tsv"
