# After the top's tree: the center's gates in SLVT, the register files' feed, the spine and the matching, then
# the shared repair

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] cts_util.tcl]

# Registers that the builder left on a net beside leaf buffers get a leaf of their own.
source [file join [file dirname [info script]] cts_lone_sinks.tcl]

# Every leaf of more than leaf_registers registers, or whose registers spread over more than leaf_span on the
# longer side, is cut in two halves until none is (flow/clock_leaf_halves.tcl). The builder takes its cluster
# size and diameter as guides only: with 12 registers within 16 um asked, it still made pclk leaves of 16
# registers over up to 22 by 26 um, whose far pins read up to 68 ps of slew at SS on the quick global routes of
# the matching below and 119 ps on the flow's own global route (run top_tree_8).
source [file join [file dirname [info script]] clock_leaf_halves.tcl]
set leaf_registers $::env(CTS_CLUSTER_SIZE)
set leaf_span [expr {$::env(CTS_CLUSTER_DIAMETER) * $micron}]
set ::zls_leaf_halves 0
for {set pass 0} {$pass < 4} {incr pass} {
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[zls_is_register_clock $iterm]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $xs] < 2} continue
        set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        if {[llength $xs] > $leaf_registers || $span > $leaf_span} {
            lappend wide $net
        }
    }
    if {![llength $wide]} break
    foreach net $wide {
        zls_halve_leaf $block $net
    }
}
utl::info FLW 1009 "Leaves over $leaf_registers registers or $::env(CTS_CLUSTER_DIAMETER) um cut in halves: $::zls_leaf_halves"

# Each clk gate becomes the SLVT gate that drives its loads: one size up for every two loads, up to x5.
set gate_sizes [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set feed [[[$inst findITerm CLK] getNet] getName]
    if {![string match clk_center_gates_* $feed] && ![string match clk_center_small_* $feed]} continue
    set loads [llength [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    set size [expr {min(5, max(1, ($loads + 1) / 2))}]
    $inst swapMaster [$db findMaster "ICGx${size}_ASAP7_75t_SL"]
    dict incr gate_sizes "ICGx${size}"
}
utl::info FLW 1004 "Center clock gates made SLVT: $gate_sizes"

# Register files: a buffer at each clock pin, just outside the macro's edge nearest the pin's shape (a read
# clock lies 32 um up the macro's west edge), all fed from clk_center_memory at the pins' centroid, which
# hangs on clk_center_root and is matched like a gate.
set pin_master [$db findMaster BUFx8_ASAP7_75t_SL]
lassign [macro_pin_centroid $block] x y
set root_net [[[$block findInst clk_center_root] findITerm Y] getNet]
set memory_net [trunk_buffer $block [$db findMaster BUFx16f_ASAP7_75t_SL] clk_center_memory $root_net $x $y]
foreach memory $::zls_macro_clocks {
    lassign $memory name pin
    set buffer [memory_repeater $block $pin_master [$block findInst $name] $pin $memory_net]
    lassign [$buffer getLocation] x y
    utl::info FLW 1005 [format "Memory pin %s/%s clocked by %s at (%.1f, %.1f) um" $name $pin [$buffer getName] \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# spine, central driver, branches, the center's delay and the matching
source [file join [file dirname [info script]] cts_branches_top.tcl]

source [file join [file dirname [info script]] cts_post.tcl]
