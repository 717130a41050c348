# After the tree: the memory macros join the register tree, then the shared repair

# Each memory clock pin gets a buffer of its own, fed from the net that feeds the nearest leaf buffer, among
# leaves that clock scan flops of the same root net. The memory is then clocked one buffer after that net like
# the leaf's flops, and the leaf's own net keeps its load and slew.
# At the top, where most registers sit behind clock gates, the feed is instead the nearest net that clocks
# clock gates (ZLS_MEMORY_FEED = gates), so that the memories are clocked about when the gated registers are.
# Where ZLS_MEMORY_FEED is trunk, the branch script gives the memories a trunk buffer of their own instead.
set block [ord::get_db_block]
set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set feed_gates [expr {[info exists ::env(ZLS_MEMORY_FEED)] && $::env(ZLS_MEMORY_FEED) eq "gates"}]
set feed_trunk [expr {[info exists ::env(ZLS_MEMORY_FEED)] && $::env(ZLS_MEMORY_FEED) eq "trunk"}]
foreach memory [expr {$feed_trunk ? {} : $::zls_macro_clocks}] {
    lassign $memory name pin root
    set clock_pin [[$block findInst $name] findITerm $pin]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set driver ""
        set clocks_flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {$feed_gates && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set clocks_flops 1
            } elseif {!$feed_gates && [[[$iterm getInst] getMaster] findMTerm SI] ne "NULL"} {
                set clocks_flops 1
            }
        }
        if {$driver eq "" || !$clocks_flops || ![string match BUF* [[$driver getMaster] getName]]} continue

        # up through buffers alone to the root, so that no clock gate lies between
        set upstream $driver
        while {[string match BUF* [[$upstream getMaster] getName]]} {
            set input_net [[$upstream findITerm A] getNet]
            if {[$input_net getName] eq $root} break
            set upstream ""
            foreach iterm [$input_net getITerms] {
                if {[$iterm isOutputSignal]} { set upstream [$iterm getInst] }
            }
            if {$upstream eq ""} break
        }
        if {$upstream eq "" || ![string match BUF* [[$upstream getMaster] getName]]} continue
        if {[[[$upstream findITerm A] getNet] getName] ne $root} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net $driver]
        }
    }
    if {$best eq ""} {
        utl::error FLW 930 "No leaf of the $root tree found for $name/$pin"
    }
    set feed [[[lindex $best 2] findITerm A] getNet]
    if {$feed_gates} {
        set feed [lindex $best 1]
    }
    set buffer_name "clkbuf_memory_[string map {/ _ . _} $name]_$pin"
    set buffer [odb::dbInst_create $block $memory_buffer $buffer_name]
    set memory_net [odb::dbNet_create $block "clknet_memory_[string map {/ _ . _} $name]_$pin"]
    $memory_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $memory_net
    $clock_pin connect $memory_net
    # Beside the leaf, the buffer alone drives the long wire to the memory. Beside the pin, the feed net took
    # that wire and slowed its other leaves by up to 65 ps (run part_route_3).
    if {[info exists ::env(ZLS_MEMORY_BUFFER_AT)] && $::env(ZLS_MEMORY_BUFFER_AT) eq "leaf"} {
        lassign [[lindex $best 2] getLocation] leaf_x leaf_y
        $buffer setLocation $leaf_x $leaf_y
    } else {
        $buffer setLocation [expr {max(0, $pin_x - [$memory_buffer getWidth])}] [$pin_box yMin]
    }
    $buffer setPlacementStatus PLACED
    puts [format "Memory pin %s/%s clocked by %s from %s, beside the leaf %s %.1f um away" $name $pin $buffer_name \
        [$feed getName] [[lindex $best 2] getName] [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
}

if {[info exists ::env(ZLS_CTS_BRANCH_TCL)]} {
    source $::env(ZLS_CTS_BRANCH_TCL)
}

if {[info exists ::env(ZLS_CTS_SCAN_TCL)]} {
    source $::env(ZLS_CTS_SCAN_TCL)
}

source [file join [file dirname [info script]] cts_post.tcl]
