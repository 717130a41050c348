# After the top's tree: a register that the tree builder hung on a branch net gets a leaf buffer of its own
#
# The builder hangs the odd register directly on a branch net, beside the leaf buffers that the net feeds, and
# that register is then clocked a whole leaf stage before its neighbours. On the top built stage by stage on
# run record_1_0_try1's partition (run record_1_0_preview), u_invalidate.inv_valid sat on the second-level
# net clknet_2_1_0_clk_regs beside four leaf buffers, 46 um from its driver, and was clocked 71.8 ps before
# the mean of the top's registers at SS, against sign-off's port-skew limit of 55.5 ps. Two more registers
# sat on the gated dispatch nets so (west_data[218], east_data[111]), and run release_1_0_try4's tree had
# three such registers. Each gets a buffer of the master of the net's leaf buffers, beside it and fed from
# the branch net, so that it is clocked at the leaf level like its neighbours. A branch buffer is one whose
# own output net has a load; the builder's dummy loads (clkload*) have none.
set block [ord::get_db_block]
source [file join [file dirname [info script]] cts_util.tcl]
set lone_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set leaf_master ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] > 1 && $leaf_master eq ""} {
                set leaf_master $master
            }
        } elseif {[zls_is_register_clock $iterm]} {
            lappend registers $iterm
        }
    }
    if {$leaf_master eq "" || ![llength $registers]} continue
    foreach iterm $registers {
        lappend lone_sinks [list $iterm $net $leaf_master]
    }
}
# the nets are changed once the walk over them has ended
set lone 0
foreach entry $lone_sinks {
    lassign $entry iterm net leaf_master
    incr lone
    set register [$iterm getInst]
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_lone_$lone"]
    set lone_net [odb::dbNet_create $block "clknet_lone_$lone"]
    $lone_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $lone_net
    $iterm connect $lone_net
    lassign [$register getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 986 [format "Register %s on the branch net %s gets the leaf buffer clkbuf_lone_%d (%s)" \
        [$register getName] [$net getName] $lone [$leaf_master getName]]
}
utl::info FLW 987 "Registers on branch nets given a leaf buffer of their own: $lone"
