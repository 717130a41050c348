# After the tree: one level of branch buffers below each gate, the store macros' trunk, and the branches matched

# Below each gate and below the free trunk buffer, the builder puts a root buffer and levels of its own above
# the leaf buffers. Those are removed, and the leaves are taken in groups by location, each group on a branch
# buffer at its centroid, fed by the gate or trunk buffer. A gate's registers are spread over the partition,
# so without the branches its output wire would span it (35 ps of wire delay and 120 ps of slew at SS at
# global route in run part_tree_6). Each branch root is then matched by the mean arrival of its clock pins,
# with pads in front of every root that is early by more than half a pad.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set pad_master [$db findMaster $::env(ZLS_CTS_PAD)]
set trunk_master [$db findMaster $::env(ZLS_CTS_TRUNK_BUFFER)]
source [file join [file dirname [info script]] cts_util.tcl]

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# A leaf buffer drives at least one pin that is not a buffer's.
proc is_leaf {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

proc collapse {block net} {
    set leaves {}
    set removed {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![is_buffer $inst]} continue
                if {[is_leaf $inst]} {
                    lappend leaves $inst
                } else {
                    lappend removed $inst
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set frontier $next
    }
    foreach leaf $leaves {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $net
    }
    foreach inst $removed {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
    return [list [llength $leaves] [llength $removed]]
}

# clock pins below a net: register clock pins, and the clock pins of macros
proc branch_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pins {*}[branch_clock_pins $output]
            }
        } elseif {[[$inst getMaster] findMTerm SI] ne "NULL" || [[$inst getMaster] isBlock]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

proc root_input {root} {
    return [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]]
}

proc root_output {root} {
    return [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]]
}

# mean clock arrival at the clock pins of each branch root
proc branch_means {roots} {
    set means {}
    foreach root $roots {
        set total 0.0
        set pins [branch_clock_pins [[root_output $root] getNet]]
        foreach pin $pins {
            set total [expr {$total + [get_property [sta::find_pin $pin] arrival_max_rise]}]
        }
        lappend means [expr {$total / [llength $pins]}]
    }
    return $means
}

# branch roots: every gate on the trunk, and the free trunk buffer
set roots {}
foreach inst [$block getInsts] {
    if {[string match clk_trunk_gates_* [$inst getName]]} {
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend roots [$iterm getInst]
            }
        }
    }
}
lappend roots [$block findInst clk_trunk_free]

set leaf_count 0
set removed_count 0
foreach root $roots {
    lassign [collapse $block [[root_output $root] getNet]] leaves removed
    incr leaf_count $leaves
    incr removed_count $removed
}
# The builder's dummy loads balanced its own levels, which are gone.
set dummies 0
foreach inst [$block getInsts] {
    if {[string match clkload* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr dummies
    }
}
puts "Clock branches collapsed: $removed_count buffers and $dummies dummy loads removed, $leaf_count leaf buffers on their gate or trunk buffer"

# branch buffers
set per_branch $::env(ZLS_CTS_BRANCH_LEAVES)
set branches 0
foreach root $roots {
    set net [[root_output $root] getNet]
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            lappend leaves [$iterm getInst]
        }
    }
    if {[llength $leaves] <= $per_branch} continue
    foreach group [location_groups $leaves [expr {int(ceil([llength $leaves] / double($per_branch)))}]] {
        incr branches
        set buffer [odb::dbInst_create $block $trunk_master "clkbuf_branch_$branches"]
        set branch_net [odb::dbNet_create $block "clknet_branch_$branches"]
        $branch_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch_net
        foreach leaf $group {
            set input [$leaf findITerm A]
            $input disconnect
            $input connect $branch_net
        }
        lassign [centroid $group] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
puts "Clock branches: $branches branch buffers of up to $per_branch leaves"

# store macros
# The macros hang on a trunk buffer of their own, halfway between their clock pins and fed from the root, and
# each clock pin on a repeater just outside the macro edge nearest it. No register leaf then carries a
# macro's wire, the pins see a short wire each, and the macros are matched like any other branch.
set repeater_master [$db findMaster $::env(ZLS_CTS_MEMORY_BUFFER)]
set root_net [[[$block findInst clk_trunk] findITerm Y] getNet]
lassign [macro_pin_centroid $block] x y
set memory_net [trunk_buffer $block $trunk_master clk_trunk_memory $root_net $x $y]
foreach memory $::zls_macro_clocks {
    lassign $memory name pin
    set repeater [memory_repeater $block $repeater_master [$block findInst $name] $pin $memory_net]
    lassign [$repeater getLocation] x y
    puts [format "Memory pin %s/%s clocked by %s at (%.1f, %.1f) um from clk_trunk_memory" $name $pin [$repeater getName] \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
lappend roots [$block findInst clk_trunk_memory]

# match the branches
# The target is the latest branch without a pad, read again after each round. A pad's input is lighter than a
# large gate's clock pin, so padding some gates speeds up the others on their trunk buffer, and a target kept
# from the first round would pad every branch up to a latency that no branch has any more. Pads are only ever
# added: removing the pads of a branch that overshoots made the trunk buffer slower again for the others on
# it, and the rounds went back and forth (run part_tree_8). A pad's delay is read off the pads already placed.
set pads [dict create]
set pad_count 0
proc add_pad {block pad_master root name} {
    set clock_pin [root_input $root]
    lassign [$root getLocation] x y
    set pad [odb::dbInst_create $block $pad_master $name]
    set pad_net [odb::dbNet_create $block "${name}_net"]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $pad_net
    [$pad findITerm Y] connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before [branch_means $roots]
set pad_delay 20.0
for {set round 0} {$round < 8} {incr round} {
    set arrivals [branch_means $roots]
    set unpadded {}
    foreach root $roots arrival $arrivals {
        if {![dict exists $pads [$root getName]]} {
            lappend unpadded $arrival
        }
    }
    set target [tcl::mathfunc::max {*}[expr {[llength $unpadded] ? $unpadded : $arrivals}]]
    set changed 0
    foreach root $roots arrival $arrivals {
        set name [$root getName]
        set early [expr {$target - $arrival}]
        if {$early <= $pad_delay / 2} continue
        for {set index 0} {$index < round($early / $pad_delay)} {incr index} {
            incr pad_count
            add_pad $block $pad_master $root "clkbuf_pad_$pad_count"
            dict lappend pads $name "clkbuf_pad_$pad_count"
            incr changed
        }
    }
    puts [format "Matching round %d: target %.1f ps, branch means %.1f to %.1f ps, %d pads added" $round $target \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $changed]
    if {!$changed} break
    estimate_parasitics -placement
    set delays {}
    dict for {name names} $pads {
        foreach pad $names {
            lappend delays [expr {[get_property [get_pins $pad/Y] arrival_max_rise] - [get_property [get_pins $pad/A] arrival_max_rise]}]
        }
    }
    if {[llength $delays]} {
        set pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
}
set arrivals [branch_means $roots]
set placed [tcl::mathop::+ {*}[lmap {name names} $pads {llength $names}]]
puts [format "Clock branches matched in %d rounds: %d pads of %.1f ps, branch means %.1f to %.1f ps before, %.1f to %.1f ps after" \
    $round $placed $pad_delay [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
