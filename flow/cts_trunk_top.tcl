# Before the top's tree: the center's trunk to its clock gates and free registers

# The tree builder builds only the trees below each clock gate and below the buffers of the free registers.
# Above them the trunk is ours: clk_center_root at the centroid of the center's sinks drives one buffer for
# each quarter of the large gates (100 registers or more), of the small gates and of the free registers,
# and each gate stands at the centroid of its registers. The spine, the central driver and the matching
# come after the tree (flow/cts_branches_top.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
source [file join [file dirname [info script]] cts_util.tcl]

# Members split in four around their common centroid, as a dict from quarter to members. A quarter with
# fewer than smallest members joins the quarter whose centroid is nearest, so that no trunk buffer serves
# one stray register.
proc trunk_quarters {insts smallest} {
    lassign [centroid $insts] middle_x middle_y
    set quarters [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend quarters [expr {($x >= $middle_x) + 2 * ($y >= $middle_y)}] $inst
    }
    dict for {quarter members} $quarters {
        if {[llength $members] >= $smallest || [dict size $quarters] == 1} continue
        lassign [centroid $members] x y
        set nearest ""
        dict for {other others} [dict remove $quarters $quarter] {
            lassign [centroid $others] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $other $distance]
            }
        }
        dict lappend quarters [lindex $nearest 0] {*}$members
        set quarters [dict remove $quarters $quarter]
    }
    return $quarters
}

# Gates of both clocks stand at the centroids of their registers.
set gate_nets {}
set free_nets {}
foreach port {clk pclk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm GCLK] getNet]
        set registers [lmap sink [$output getITerms] {expr {[$sink isInputSignal] ? [$sink getInst] : [continue]}}]
        lassign [centroid $registers] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend gate_nets $port [$output getName]
    }
}

# clk's sinks: gates, and registers and lockup latches that no gate clocks
set clock_net [[$block findBTerm clk] getNet]
set large {}
set small {}
set free {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 100} {
            lappend large $inst
        } else {
            lappend small $inst
        }
    } elseif {[$master getType] eq "CORE" && [$master findMTerm CLK] ne "NULL"} {
        lappend free $inst
    } else {
        utl::error FLW 1001 "Unexpected sink [$inst getName] ([$master getName]) on the clk net before the tree"
    }
}

lassign [centroid [concat $large $small $free]] root_x root_y
set root_net [trunk_buffer $block $trunk_master clk_center_root $clock_net $root_x $root_y]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_center_root"} {
        $iterm disconnect
    }
}

# One trunk buffer for each quarter of the large gates, of the small gates and of the free registers. The
# large gates and the small gates' and free registers' buffers are matched one by one after the tree.
foreach {prefix members smallest} [list clk_center_gates $large 2 clk_center_small $small 16 clk_center_free $free 16] {
    dict for {quarter group} [trunk_quarters $members $smallest] {
        lassign [centroid $group] x y
        set quarter_net [trunk_buffer $block $trunk_master "${prefix}_$quarter" $root_net $x $y]
        foreach inst $group {
            [$inst findITerm CLK] connect $quarter_net
        }
        if {$prefix eq "clk_center_free"} {
            lappend free_nets [$quarter_net getName]
        }
    }
}

# The builder builds a tree on each listed net and nothing above them. pclk keeps the builder's own tree
# from its port, with each of its gates listed.
set tree_nets [concat $free_nets [dict get $gate_nets clk] pclk [dict get $gate_nets pclk]]
# Without -repair_clock_nets: the resizer keeps the drivers that it repaired in a list, and the buffers that
# the scripts after the tree destroy stay in it, so a later repair_design can stop on ORD-2018, depending on
# how the memory is reused (seen on the partition, run part_tree_9).
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -clk_nets [join $tree_nets " "]]
utl::info FLW 1002 [format "Center trunk: %d large and %d small clk gates, %d free clk sinks, %d pclk gates" \
    [llength $large] [llength $small] [llength $free] [llength [dict get $gate_nets pclk]]]
