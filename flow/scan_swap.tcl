# Scan flops in place of plain ones

# scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the SDFH of its drive strength under the
# same name. Both have only QN, so the data polarity is unchanged. Flops with an asynchronous clear
# (the reset synchronizers' first stages) have no scan twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # Until the chains are stitched by location, each flop shifts into itself.
    if {[dict get $nets QN] ne "NULL"} {
        [$scan_flop findITerm SI] connect [dict get $nets QN]
    } else {
        [$scan_flop findITerm SI] connect [dict get $nets D]
    }
    incr swapped
}
puts "Scan flops swapped in: $swapped"
