# Before the tree: the partition's clock gates on a planned trunk

# The clock pin drives a root buffer, which drives a trunk buffer for each group of clock gates and one for
# the registers that no gate clocks. Each gate sits at the centroid of its registers. The tree
# builder then builds only the leaves below the gates and the free trunk buffer. After the tree, the levels
# that it put above the leaves are replaced by branch buffers of our own (flow/cts_balance_part.tcl). Every
# clock cell is SLVT, so that the tree keeps its shape from SS to FF.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(ZLS_CTS_TRUNK_BUFFER)]
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]

source [file join [file dirname [info script]] cts_util.tcl]

# A gate of more than four leaves drives branch buffers across the partition, so it takes the strongest gate.
set strong_gate [$db findMaster $::env(ZLS_CTS_STRONG_GATE)]
set small_gate [$db findMaster $::env(ZLS_CTS_GATE)]
set strong_registers [expr {4 * $::env(CTS_CLUSTER_SIZE)}]

# gates at their centroids
set gates {}
set free_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        lappend free_sinks $iterm
        continue
    }
    set registers {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink isInputSignal]} {
            lappend registers [$sink getInst]
        }
    }
    lassign [centroid $registers] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst swapMaster [expr {[llength $registers] >= $strong_registers ? $strong_gate : $small_gate}]
    lappend gates $inst
}

# root beside the pin
set root_net [trunk_buffer $block $trunk_master clk_trunk $clock_net [$pin_box xMin] [expr {[$pin_box yMax] + $micron}]]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_trunk"} {
        $iterm disconnect
    }
}

# Gates in four groups by location, so that a trunk buffer's wire stays short, and each group cut into runs
# of at most ZLS_CTS_TRUNK_GATES gates, so that its load stays light. Most large gates sit together near the
# middle of the partition, where their registers' centroids fall (19 of the 32 in run part_tree_7, where that
# group's trunk buffer set the latest branch), and the gates of the resolve and invalidation lanes near the
# east and west edges.
set quarters [dict create]
set index 0
foreach members [split_groups [location_groups $gates 4] $::env(ZLS_CTS_TRUNK_GATES)] {
    dict set quarters $index $members
    incr index
}
foreach quarter [lsort -integer [dict keys $quarters]] {
    set members [dict get $quarters $quarter]
    lassign [centroid $members] x y
    set quarter_net [trunk_buffer $block $trunk_master "clk_trunk_gates_$quarter" $root_net $x $y]
    foreach gate $members {
        [$gate findITerm CLK] connect $quarter_net
    }
    puts [format "Clock trunk group %d: %d gates around (%.1f, %.1f) um" $quarter [llength $members] \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# free registers
set free_insts [lmap iterm $free_sinks {$iterm getInst}]
lassign [centroid $free_insts] x y
set free_net [trunk_buffer $block $trunk_master clk_trunk_free $root_net $x $y]
foreach iterm $free_sinks {
    $iterm connect $free_net
}

# The builder splits the names at spaces and takes the database's escaped brackets as they are. Its own repair
# of clock nets is left off: it leaves the resizer's list of drivers built, the buffers that the branch step
# removes stay in that list, and the repair after the tree then stopped on ORD-2018 (run part_tree_9). It had
# changed nothing in the trees of runs part_tree_6 to part_tree_8.
set tree_nets [list [$free_net getName]]
foreach gate [by_name $gates] {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -clk_nets [join $tree_nets " "]]
set strong [llength [lmap gate $gates {expr {[$gate getMaster] eq $strong_gate ? 1 : [continue]}}]]
puts "Clock trunk: [llength $gates] clock gates ($strong [$strong_gate getName]) in [dict size $quarters] groups, [llength $free_sinks] free sinks"
