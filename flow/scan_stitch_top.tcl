# Top scan chains stitched by location after global placement

# Chain c (0 to 15) enters partition c/4 at its scan_in[c%4], leaves it at scan_out[c%4] through a lockup
# latch, and then passes a share of the top's clk flops. Chains 16 and 17 hold the pclk flops. The center
# region is cut into one vertical strip per chain, ordered like the partitions' scan_out pins, and each
# chain snakes up and down an even number of columns of its strip.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set column_width [expr {round(3.0 * $micron)}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
source [file join [file dirname [info script]] scan_util.tcl]
set clk_net [[$block findBTerm clk] getNet]

# clock of a flop, traced back through clock gates to a clock port
proc scan_clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm CLK] getNet]
    }
    utl::error FLW 940 "Cannot trace the clock of [$inst getName]"
}

proc scan_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The last flop must not be a synchronizer's first stage, whose output may be metastable.
proc scan_last_not_first_stage {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *stage1* [lindex $order $index]]} break
    }
    if {$index < 0} {
        utl::error FLW 941 "Every flop of a chain is a synchronizer's first stage"
    }
    set last [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $last]]
}

# a port's own net, so that no tie cell or other port shares it
proc scan_port_net {block bterm} {
    set old_net [$bterm getNet]
    set net [odb::dbNet_create $block "[$bterm getName]_net"]
    $bterm disconnect
    $bterm connect $net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match TIELO* [[$driver getMaster] getName]] \
                    && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    return $net
}

# scan flops by clock
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set clock [scan_clock_of $inst]
    if {![dict exists $flops $clock]} {
        utl::error FLW 942 "Scan flop [$inst getName] is clocked from port $clock"
    }
    dict lappend flops $clock [list [$inst getName] {*}[scan_center [$inst getBBox]]]
}

# partition chains, west to east by their scan_out pins
set partition_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set partition [$block findInst "u_part[expr {$chain / 4}]"]
    if {$partition eq "NULL"} {
        utl::error FLW 943 "No partition instance u_part[expr {$chain / 4}]"
    }
    set scan_out [$partition findITerm "scan_out\[[expr {$chain % 4}]\]"]
    lassign [scan_center [$scan_out getBBox]] pin_x pin_y
    lappend partition_chains [list $chain $pin_x $pin_y]
}
set partition_chains [lsort -integer -index 1 $partition_chains]

# strips of equal flop counts, west to east
proc scan_strips {members count} {
    set members [lsort -integer -index 1 $members]
    set total [llength $members]
    set strips {}
    for {set strip 0} {$strip < $count} {incr strip} {
        lappend strips [lrange $members [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
    }
    return $strips
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
set segment_file [open $::env(RESULTS_DIR)/scan_segments.tsv w]
puts $segment_file "chain\tsegment\tname\tflops"
set lengths {}

proc scan_place {inst box micron} {
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

proc scan_input_buffer {block buffer_master chain micron} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_net_$chain"]
        $bterm connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    return $net
}

proc scan_output_buffer {block buffer_master chain shift_net last_inst micron} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net [scan_port_net $block $bterm]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $shift_net
    [$buffer findITerm Y] connect $out_net
    # At the pin, like the input buffers: the chains end in the center, up to 315 um from the west edge, and a
    # buffer beside its last flop drove that whole way to the pin (0.494 ns of slew at SS in run top_route_1,
    # and the resizer had left the port nets unbuffered). From the pin, the long net is an inner one, which the
    # resizer buffers after this.
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
}

# The RTL feeds each partition's scan_in from its port, and the flow's port buffer and the repeaters of global
# placement stood on that feed. Once the partition pin takes its new buffer, they drive nothing: in run
# top_route_3 they were left in, and one of them (input792, 173 um from scan_in[5]) loaded its port beyond the
# slew limit at sign-off. Each buffer that drives nothing is removed, back to the port.
proc scan_prune_feed {net} {
    set removed 0
    while {$net ne "NULL"} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

# clk chains: partition chain, lockup latch, top flops
set fed_nets {}
set clk_strips [scan_strips [dict get $flops clk] 16]
foreach entry $partition_chains strip $clk_strips {
    set chain [lindex $entry 0]
    set partition [$block findInst "u_part[expr {$chain / 4}]"]
    set part_in [$partition findITerm "scan_in\[[expr {$chain % 4}]\]"]
    set part_out [$partition findITerm "scan_out\[[expr {$chain % 4}]\]"]

    # scan_in through a buffer at the pin into the partition
    lappend fed_nets [$part_in getNet]
    $part_in disconnect
    $part_in connect [scan_input_buffer $block $buffer_master $chain $micron]

    # The latch opens while clk is low, so a bit that leaves the partition's tree reaches the top's tree half a
    # period later, whatever the two trees' difference.
    set part_net [$part_out getNet]
    if {$part_net eq "NULL"} {
        set part_net [odb::dbNet_create $block "scan_part_out_$chain"]
        $part_out connect $part_net
    }
    set order [scan_last_not_first_stage [scan_serpentine $strip $column_width]]
    set first_inst [$block findInst [lindex $order 0]]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    set latch_net [odb::dbNet_create $block "scan_lockup_out_$chain"]
    [$latch findITerm D] connect $part_net
    [$latch findITerm CLK] connect $clk_net
    [$latch findITerm Q] connect $latch_net
    scan_place $latch [$first_inst getBBox] $micron

    set shift_net [scan_link $block $latch_net $order $chain $chain_file]
    scan_output_buffer $block $buffer_master $chain $shift_net [$block findInst [lindex $order end]] $micron
    puts $segment_file "$chain\tpartition\t[$partition getName]/scan_in\[[expr {$chain % 4}]\]\tpartition"
    puts $segment_file "$chain\tlockup\tscan_lockup_$chain\t0"
    puts $segment_file "$chain\tflops\t[lindex $order 0]\t[llength $order]"
    lappend lengths [llength $order]
}

set pruned 0
foreach net $fed_nets {
    if {$net ne "NULL"} {
        incr pruned [scan_prune_feed $net]
    }
}
puts "Scan inputs: $pruned buffers of the partitions' former scan_in feeds removed"

# pclk chains
set pclk_lengths {}
foreach chain {16 17} strip [scan_strips [dict get $flops pclk] 2] {
    set order [scan_last_not_first_stage [scan_serpentine $strip $column_width]]
    set shift_net [scan_link $block [scan_input_buffer $block $buffer_master $chain $micron] $order $chain $chain_file]
    scan_output_buffer $block $buffer_master $chain $shift_net [$block findInst [lindex $order end]] $micron
    puts $segment_file "$chain\tflops\t[lindex $order 0]\t[llength $order]"
    lappend pclk_lengths [llength $order]
}
close $chain_file
close $segment_file

# test_mode: repeaters from its pin to each partition. The flow's port buffers leave out inputs under case
# analysis, and the resizer does not repair a net that the constraints hold constant, so the pin drove the
# four partitions' test_mode pins across the die itself (363 ps of slew at the pin at SS at global route of run
# top_place_2), and a single buffer at the pin 747 ps. Here a BUFx4 at the pin and one at each partition's
# test_mode pin form a chain from west to east, each stage about 120 to 190 um long.
set test_master [$db findMaster BUFx4_ASAP7_75t_R]
set test_bterm [$block findBTerm test_mode]
set test_net [$test_bterm getNet]
set test_box [[lindex [$test_bterm getBPins] 0] getBBox]
set partition_pins {}
set local_loads {}
foreach iterm [$test_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "zls_part"} {
        lappend partition_pins [list [[$iterm getBBox] xMin] $iterm]
    } else {
        lappend local_loads $iterm
    }
}
if {[llength $partition_pins] != 4} {
    utl::error FLW 945 "test_mode reaches [llength $partition_pins] partitions, not 4"
}
# one repeater of the chain: it takes over the loads and is driven from the previous stage's net
proc test_mode_stage {block master stage in_net loads x y} {
    set buffer [odb::dbInst_create $block $master "test_mode_buffer_$stage"]
    set out_net [odb::dbNet_create $block "test_mode_buffered_$stage"]
    foreach load $loads {
        $load disconnect
        $load connect $out_net
    }
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $out_net
}
set stage_net $test_net
set stage 0
set stage_loads $local_loads
set stage_x [$test_box xMin]
set stage_y [$test_box yMin]
foreach entry [lsort -integer -index 0 $partition_pins] {
    set iterm [lindex $entry 1]
    set stage_net [test_mode_stage $block $test_master $stage $stage_net $stage_loads $stage_x $stage_y]
    # the next stage stands at this partition's pin and drives it
    set pin_box [$iterm getBBox]
    set stage_x [$pin_box xMin]
    set stage_y [$pin_box yMin]
    set stage_loads [list $iterm]
    incr stage
}
test_mode_stage $block $test_master $stage $stage_net $stage_loads $stage_x $stage_y
puts "test_mode: [expr {$stage + 1}] repeaters from the pin to the four partitions and [llength $local_loads] local loads"
global_connect

foreach group [list $lengths $pclk_lengths] {
    set spread [expr {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group]}]
    if {$spread > 1} {
        utl::error FLW 944 "Scan chains are unbalanced: $group"
    }
}
puts "Top scan chains stitched: clk shares [join $lengths { }], pclk [join $pclk_lengths { }] flops,\
    order in $::env(RESULTS_DIR)/scan_chains.tsv"
