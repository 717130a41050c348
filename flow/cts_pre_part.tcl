# Before the tree: clock wires and the store macros

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5

# The tree builder would put the store macros on a macro tree of their own, clocked well ahead of the
# registers. Their clock pins leave the net here and are hung on the register tree afterwards.
set ::zls_store_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set clock_pin [$inst findITerm clk]
    lappend ::zls_store_clocks [list [$inst getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
}
puts "Store clock pins off the tree: [llength $::zls_store_clocks]"
