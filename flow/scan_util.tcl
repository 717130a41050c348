# Procedures shared by the scan scripts of both levels

# Hooks a flop onto the chain at shift_net and returns its output net, the chain's next link. A flop whose
# output nothing reads still shifts, on a net of its own.
proc scan_hook {block inst shift_net} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $shift_net
    set output [$inst findITerm QN]
    set next [$output getNet]
    if {$next eq "NULL"} {
        set next [odb::dbNet_create $block "scan_shift_[$inst getName]"]
        $output connect $next
    }
    return $next
}

# flops by name, hooked in order from shift_net and listed in the chain file; returns the last output net
proc scan_link {block shift_net order chain chain_file} {
    set position 0
    foreach name $order {
        set shift_net [scan_hook $block [$block findInst $name] $shift_net]
        puts $chain_file "$chain\t$position\t$name"
        incr position
    }
    return $shift_net
}
