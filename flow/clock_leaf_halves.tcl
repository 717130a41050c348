# A leaf clock net whose wire, not its driver, makes the slew is cut in two halves
#
# On the top built stage by stage on run record_1_0_try1's partition (run record_1_0_preview), the gated leaf
# clkbuf_1_0__f_u_state_regs.u_apb.g_context[5].stencil_front_clock, a BUFx16f, clocked 16 registers spread
# over 14 by 31 um. Its output slew was 16.7 ps, and its routed wire ran on M2 and M3 from one register to the
# next, 20 ps of wire delay to the far end: 10 pins read up to 73.4 ps at TT against sign-off's 60 ps, and
# 77.9 ps at SS. A stronger driver cannot help, so the registers are cut in two halves across the longer side
# of their box; the half nearer the driver stays on it, and the other gets a buffer of the driver's master at
# its own centre, fed from the driver's input net, so that both halves are clocked at the same level of the
# tree. The top's clock-tree stage calls it on its global routes (flow/cts_branches_top.tcl).

source [file join [file dirname [info script]] cts_util.tcl]

# Cuts the registers of the net in two halves; returns the new buffer's name, or "" where the net is not a
# buffer's leaf with at least two registers.
proc zls_halve_leaf {block net} {
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[zls_is_register_clock $iterm]} {
            lappend registers $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $registers] < 2} {
        return ""
    }
    set feed [[$driver findITerm A] getNet]
    if {$feed eq "NULL"} {
        return ""
    }

    # each register's centre, and the longer side of their box
    set points {}
    foreach iterm $registers {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [[$iterm getInst] getName]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lsort -index 3 $points]]
    set count [expr {[llength $sorted] / 2}]
    set halves [list [lrange $sorted 0 [expr {$count - 1}]] [lrange $sorted $count end]]

    # the half whose centre lies farther from the driver moves
    set driver_box [$driver getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set centres {}
    set distances {}
    foreach half $halves {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $half {lindex $point 1}]] / double([llength $half]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $half {lindex $point 2}]] / double([llength $half]))}]
        lappend centres [list $x $y]
        lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    set moving [expr {[lindex $distances 0] > [lindex $distances 1] ? 0 : 1}]
    lassign [lindex $centres $moving] x y

    incr ::zls_leaf_halves
    set name "clkbuf_halve_$::zls_leaf_halves"
    set master [$driver getMaster]
    set buffer [odb::dbInst_create $block $master $name]
    set half_net [odb::dbNet_create $block "clknet_halve_$::zls_leaf_halves"]
    $half_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $half_net
    foreach point [lindex $halves $moving] {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $half_net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 988 [format "Leaf %s of %s: %d of %d registers moved to %s (%s) at (%.1f, %.1f) um" \
        [$net getName] [$driver getName] [llength [lindex $halves $moving]] [llength $registers] $name \
        [$master getName] [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    return $name
}
