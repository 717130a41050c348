# After the tree: the spine from the clk port, its central driver, and matched branches to the partitions and the center

# The spine is built from the clk port: a buffer at the port, a chain to a central driver on the spine under
# the center, a feed buffer from there to the center's trunk (flow/cts_trunk_top.tcl), and one chain along
# the spine to each partition's clock pin. A partition's registers are clocked its own insertion delay after
# its pin. The center's clock gates, free-register buffers and register files are then matched to the
# partitions.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] cts_util.tcl]
# The spine's buffers, the central driver among them, are SLVT BUFx16f. A stage's own buffer delay is most
# of its delay on the spine: a stage driving 100 um of M6 at SS takes 39 ps with this cell and 54 ps with
# the RVT one. The SLVT BUFx12f is 2 ps faster there but drives less, so the slew limit would cut its spans.
set spine_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set spine_y [expr {round($::env(ZLS_SPINE) / 2.0 * $micron)}]

# insertion delay of the partition from its slow timing view, the mean of its shortest and longest path
set view [open $::env(ZLS_PART_SLOW_LIB)]
set text [read $view]
close $view
foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
        utl::error FLW 950 "No ${kind}_clock_tree_path in $::env(ZLS_PART_SLOW_LIB)"
    }
    set insertion($kind) $value
}
set part_latency [expr {($insertion(min) + $insertion(max)) / 2.0}]
puts [format "Partition insertion delay %.1f to %.1f ps, matched at %.1f ps" $insertion(min) $insertion(max) $part_latency]

# a buffer that takes over a net's loads: the net then drives only the buffer
proc branch_buffer {block master name net x y {output_name ""}} {
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block [expr {$output_name eq "" ? "${name}_out" : $output_name}]]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# the central driver, at the middle of the center on the spine
source [file join [file dirname [info script]] top_layout.tcl]
set layout [top_layout]
lassign [dict get $layout center] center_left center_right
set center_x [expr {round(($center_left + $center_right) / 2.0 * $micron)}]
set root [$block findInst clk_center_root]
if {$root eq "NULL"} {
    utl::error FLW 953 "No root buffer clk_center_root of the center's trunk"
}
set center_net [branch_buffer $block $spine_master clk_central_driver [[$root findITerm A] getNet] $center_x $spine_y]

# Spine repeaters
# Non-leaf clock nets go on M6 and M7, so the spine's east-west runs are on M6 (11.9 ohm/um, against 20.3 on
# M4, where the router had put them). Since the buffer's own delay is most of a stage's, a chain wants few
# and long spans. Each chain gets the fewest evenly spaced repeaters for which every repeater input and the
# chain's end stay within spine_slew_limit, judged on the wire's R and C.
set_routing_layers -clock M6-M7
set_wire_rc -clock -layer M6
set spine_slew_limit 55.0

# repeaters named PREFIX_0, PREFIX_1 and on, evenly spaced from start_x to end_x, each span on a net of its own
proc chain_build {block master prefix start_net start_x end_x y count} {
    set tail $start_net
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$start_x + ($index + 1) * ($end_x - $start_x) / ($count + 1)}]
        set tail [trunk_buffer $block $master "${prefix}_$index" $tail $x $y]
    }
    return $tail
}

proc chain_clear {block prefix count} {
    for {set index 0} {$index < $count} {incr index} {
        odb::dbInst_destroy [$block findInst "${prefix}_$index"]
        odb::dbNet_destroy [$block findNet "${prefix}_${index}_net"]
    }
}

proc chain_slew {prefix count end_pin} {
    set pins [list $end_pin]
    for {set index 0} {$index < $count} {incr index} {
        lappend pins [get_pins "${prefix}_$index/A"]
    }
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}

# The trunk from the clk port to the central driver: the placement's repeaters give way to a BUFx16f at the
# port and a chain to the driver. The port's own driver had taken 99 um of wire (88 ps of slew at SS on
# the global route of the first trial).
set port_net [[$block findBTerm clk] getNet]
set trunk_cells {}
set trunk_nets {}
set net [[[$block findInst clk_central_driver] findITerm A] getNet]
while {$net ne $port_net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || [llength $driver] != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::error FLW 969 "The trunk from the clk port to clk_central_driver is not a plain buffer chain at [$net getName]"
    }
    lappend trunk_cells $driver
    lappend trunk_nets $net
    set net [[$driver findITerm A] getNet]
}
[[$block findInst clk_central_driver] findITerm A] disconnect
foreach cell $trunk_cells {
    odb::dbInst_destroy $cell
}
foreach net $trunk_nets {
    odb::dbNet_destroy $net
}
$port_net setSigType CLOCK
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[$port_box xMax] + round(1.0 * $micron)}]
set port_out [trunk_buffer $block $spine_master clk_trunk_port $port_net $port_x $spine_y]

# The center's trees hang on a feed buffer of their own, so that the driver's net stays on the spine.
set feed_net [branch_buffer $block $spine_master clk_center_feed $center_net $center_x $spine_y clk_center_feed_net]

# Each branch: a root beside the central driver, a chain along the spine, and a repeater under the
# partition's clock pin, so that the chain's last span carries no partition pin load.
set chains [dict create trunk [list clk_trunk $port_out $port_x $center_x [get_pins clk_central_driver/A]]]
foreach entry $::zls_block_clocks {
    lassign $entry name pin
    set clock_pin [[$block findInst $name] findITerm $pin]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

    set start [odb::dbNet_create $block "clk_branch_${name}"]
    $start setSigType CLOCK
    set buffer [odb::dbInst_create $block $spine_master "clk_branch_${name}_root"]
    [$buffer findITerm A] connect $center_net
    [$buffer findITerm Y] connect $start
    $buffer setLocation $center_x $spine_y
    $buffer setPlacementStatus PLACED

    set end [odb::dbInst_create $block $spine_master "clk_branch_${name}_pin"]
    set end_net [odb::dbNet_create $block "clk_branch_${name}_pin_net"]
    $end_net setSigType CLOCK
    [$end findITerm Y] connect $end_net
    $clock_pin connect $end_net
    $end setLocation $pin_x $spine_y
    $end setPlacementStatus PLACED
    dict set chains $name [list clk_branch_$name $start $center_x $pin_x [get_pins clk_branch_${name}_pin/A]]
}

set repeaters [dict create]
dict for {chain entry} $chains {
    lassign $entry prefix start_net start_x end_x end_pin
    set tail [chain_build $block $spine_master $prefix $start_net $start_x $end_x $spine_y 0]
    [sta::sta_to_db_pin $end_pin] connect $tail
    dict set repeaters $chain 0
}
set_propagated_clock [all_clocks]
for {set attempt 0} {$attempt < 10} {incr attempt} {
    estimate_parasitics -placement
    set added 0
    dict for {chain entry} $chains {
        lassign $entry prefix start_net start_x end_x end_pin
        set count [dict get $repeaters $chain]
        if {[chain_slew $prefix $count $end_pin] <= $spine_slew_limit} continue
        [sta::sta_to_db_pin $end_pin] disconnect
        chain_clear $block $prefix $count
        dict incr repeaters $chain
        set tail [chain_build $block $spine_master $prefix $start_net $start_x $end_x $spine_y [dict get $repeaters $chain]]
        [sta::sta_to_db_pin $end_pin] connect $tail
        set added 1
    }
    if {!$added} break
}

# Every branch gets as many repeaters as the longest needs, so that the four are the same chain of SLVT
# stages and stay matched at every corner; the inner ones just have shorter spans.
set branch_repeaters [tcl::mathfunc::max {*}[lmap chain [dict keys $chains] {
    expr {$chain eq "trunk" ? 0 : [dict get $repeaters $chain]}}]]
dict for {chain entry} $chains {
    if {$chain eq "trunk" || [dict get $repeaters $chain] == $branch_repeaters} continue
    lassign $entry prefix start_net start_x end_x end_pin
    [sta::sta_to_db_pin $end_pin] disconnect
    chain_clear $block $prefix [dict get $repeaters $chain]
    dict set repeaters $chain $branch_repeaters
    [sta::sta_to_db_pin $end_pin] connect [chain_build $block $spine_master $prefix $start_net $start_x $end_x $spine_y $branch_repeaters]
}
estimate_parasitics -placement
dict for {chain entry} $chains {
    lassign $entry prefix start_net start_x end_x end_pin
    set count [dict get $repeaters $chain]
    set slew [chain_slew $prefix $count $end_pin]
    set span [expr {abs($end_x - $start_x) / double($micron) / ($count + 1)}]
    if {$slew > $spine_slew_limit} {
        utl::error FLW 967 [format "Spine chain %s at %.1f ps of slew with %d repeaters" $prefix $slew $count]
    }
    utl::info FLW 968 [format "Spine chain %s: %d repeaters, spans of %.1f um, worst slew %.1f ps at SS" \
        $prefix $count $span $slew]
}


# Center delay and matching
# A partition's registers are reached at its pin's arrival plus its insertion delay, the center's through the
# feed, clk_center_root, a quarter buffer, a clock gate and the builder's tree below it, which is the shorter
# path. A chain of SLVT
# buffers between the feed and clk_center_root (clk_center_delay_*) takes up the difference, sized from the
# delay of one of its stages as measured here. What is left is matched item by item with SLVT BUFx2 pads at
# each item's input: every partition branch, every large clk gate, each quarter buffer of the small gates and
# of the free registers, and the register files' buffer. The partitions set the target.
set delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
set pad_master [$db findMaster BUFx2_ASAP7_75t_SL]

set items {}
foreach iterm [$center_net getITerms] {
    if {[$iterm isInputSignal] && [string match clk_branch_* [[$iterm getInst] getName]]} {
        lappend items [list [[$iterm getInst] getName] A]
    }
}
set part_items [lmap item $items {lindex $item 0}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_center_(free|small)_[0-9]+$} $name] || $name eq "clk_center_memory"} {
        lappend items [list $name A]
    } elseif {[string match ICG* [[$inst getMaster] getName]] \
        && [string match clk_center_gates_* [[[$inst findITerm CLK] getNet] getName]]} {
        lappend items [list $name CLK]
    }
}

# the item that a register's clock comes through, found by walking up buffers and clock gates
set item_names [lmap item $items {lindex $item 0}]
set item_pins [dict create {*}[concat {*}$items]]
set item_of_net [dict create]
proc clock_item {net item_names item_of_net_name} {
    upvar $item_of_net_name item_of_net
    set walked {}
    set found ""
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        if {[dict exists $item_of_net [$net getName]]} {
            set found [dict get $item_of_net [$net getName]]
            break
        }
        lappend walked [$net getName]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        if {[$driver getName] in $item_names} {
            set found [$driver getName]
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    foreach name $walked {
        dict set item_of_net $name $found
    }
    return $found
}

set registers [dict create]
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk]] -filter "direction == input && is_clock == 1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "zls_part"} continue
    # The database escapes the brackets of bus-bit names, so the pin is looked up by object, not by name;
    # a lookup by name had left out every register with a bracket in its name (all but 65 of 4,240).
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 956 "No database pin for [get_full_name $pin]"
    }
    set item [clock_item [$iterm getNet] $item_names item_of_net]
    if {$item eq ""} {
        utl::error FLW 954 "The clock of [get_full_name $pin] does not come from the central driver"
    }
    dict lappend registers $item $pin
}

# A clock pin's arrival is taken midway between its early and late arrivals at SS, as make clock-skew takes it.
# This session holds both corners, so the early arrival is FF's; the midpoint at SS is the late arrival over
# the constraints' late derate of 1.05, which every clock cell and net carries. On the late arrivals alone the
# center, whose registers carry the whole derate, was matched 13 ps early at SS against the partitions'
# undrated insertion delay (run top_tree_7), and on the midpoint of FF's early and SS's late arrivals 69 ps
# late (run top_tree_8).
proc pin_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return [expr {$late / 1.05}]
}

proc item_arrival {item registers part_latency} {
    lassign $item name pin
    if {[dict exists $registers $name]} {
        set total 0.0
        set count 0
        foreach register_pin [dict get $registers $name] {
            set arrival [pin_arrival $register_pin]
            if {$arrival eq ""} continue
            set total [expr {$total + $arrival}]
            incr count
        }
        if {$count} {
            return [expr {$total / $count}]
        }
    }
    if {[string match clk_branch_* $name]} {
        set partition [regsub {^clk_branch_(.*)_root$} $name {\1}]
        return [expr {[pin_arrival [get_pins $partition/clk]] + $part_latency}]
    }
    utl::error FLW 955 "No register arrival below $name"
}

# Arrivals of every item, on placement or on global-route parasitics. Run top_route_2 matched on placement
# parasitics alone; global routing then read the free registers' tree 59 ps before the gated registers'
# trees at SS, and the routed top 66 ps. The global route is therefore the judge, and the placement
# estimate, corrected by each item's offset to it, only steers the padding between two global routes.
proc load_arrivals {items registers part_latency parasitics} {
    estimate_parasitics -$parasitics
    set arrivals [dict create]
    foreach item $items {
        dict set arrivals [lindex $item 0] [item_arrival $item $registers $part_latency]
    }
    return $arrivals
}

proc latest {arrivals names} {
    return [tcl::mathfunc::max {*}[lmap name $names {dict get $arrivals $name}]]
}

# The chain's stages stand evenly spaced between the feed and clk_center_root.
proc center_delay {block master feed_net count} {
    set root [$block findInst clk_center_root]
    set root_input [$root findITerm A]
    $root_input disconnect
    for {set index 0} {[set inst [$block findInst clk_center_delay_$index]] ne "NULL"} {incr index} {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    lassign [[$block findInst clk_center_feed] getLocation] start_x start_y
    lassign [$root getLocation] end_x end_y
    set tail $feed_net
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$start_x + ($index + 1) * ($end_x - $start_x) / ($count + 1)}]
        set y [expr {$start_y + ($index + 1) * ($end_y - $start_y) / ($count + 1)}]
        set tail [trunk_buffer $block $master clk_center_delay_$index $tail $x $y]
    }
    $root_input connect $tail
}

set_propagated_clock [all_clocks]
set center_items [lmap item $item_names {expr {$item in $part_items ? [continue] : $item}}]
set before [load_arrivals $items $registers $part_latency placement]
set root_before [pin_arrival [get_pins clk_center_root/A]]
center_delay $block $delay_master $feed_net 2
estimate_parasitics -placement
set stage_delay [expr {([pin_arrival [get_pins clk_center_root/A]] - $root_before) / 2.0}]
set shortfall [expr {[latest $before $part_items] - [latest $before $center_items]}]
set delay_stages [expr {max(0, int(floor($shortfall / $stage_delay)))}]
center_delay $block $delay_master $feed_net $delay_stages
utl::info FLW 1006 [format "Center delay: partitions %.1f ps after the center's latest item, %d stages of %.1f ps (%s)" \
    $shortfall $delay_stages $stage_delay [$delay_master getName]]

# Each item is padded until it is no more than the tolerance before the target. A pad is a stage of the delay
# chain while the item is more than one such stage early, and an SLVT BUFx2 (about 13 ps at SS) after that.
# The global route then accepts every item within the judge's tolerance on either side, and a padded item
# that ends more than the tolerance late loses its last pad in the next calibration, if that brings it
# closer. A center item that stays late with no pad left shortens the center's delay chain instead.
set tolerance 8.0
set judge_tolerance 12.0

# pads are named after their item, without the escaped brackets of a gate's name
proc pad_label {name} {
    return [regsub -all {[^A-Za-z0-9_]+} $name _]
}
set pads [dict create]
set offsets [dict create]
foreach item $items {
    dict set offsets [lindex $item 0] 0.0
}
set pads_to_remove {}
set delay_change 0
set round 0
set target ""

# Leaves are judged on the first four global routes, and a leaf's fix is made in the next calibration, where
# the items are matched again. A leaf buffer with a register clock pin over leaf_slew_limit at SS becomes an SLVT
# BUFx16f, and a leaf that is already one has its registers cut in two halves (flow/clock_leaf_halves.tcl),
# since then the wire makes the slew. In run record_1_0_preview a BUFx16f leaf of 16 registers over 14 by
# 31 um, routed from one register to the next on M2 and M3, read 77.4 ps at SS on the global route and 73.4 ps
# at TT on the routed wire; at that length the slew hardly depends on the corner, so the limit lies 5 ps under
# sign-off's 60 ps at TT.
source [file join [file dirname [info script]] clock_pin_drivers.tcl]
source [file join [file dirname [info script]] clock_leaf_halves.tcl]
set leaf_slew_limit 55.0
set strong_master BUFx16f_ASAP7_75t_SL
# A leaf more than halve_margin over the limit is made strong and halved in the same calibration: in run
# top_tree_7 ten pclk leaves of BUFx8 read up to 94 ps at SS, and with only two rounds of one fix each,
# 34 register clock pins were left over the limit.
set halve_margin 10.0
set leaf_drivers {}
set leaf_halves {}
set matched 0
for {set calibration 0} {$calibration < 6} {incr calibration} {
    foreach cell $leaf_drivers {
        replace_cell $cell $strong_master
    }
    foreach net $leaf_halves {
        zls_halve_leaf $block $net
    }
    if {[llength $leaf_drivers] || [llength $leaf_halves]} {
        utl::info FLW 964 "Leaves over $leaf_slew_limit ps at SS: [llength $leaf_drivers] made $strong_master, [llength $leaf_halves] halved"
    }
    set leaf_drivers {}
    set leaf_halves {}
    foreach name $pads_to_remove {
        set count [dict get $pads $name]
        set pad [$block findInst "clk_pad_[pad_label $name]_$count"]
        set pad_net [[$pad findITerm Y] getNet]
        set feed [[$pad findITerm A] getNet]
        set root_input [[$block findInst $name] findITerm [dict get $item_pins $name]]
        $root_input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        $root_input connect $feed
        dict incr pads $name -1
        utl::info FLW 970 "Pad clk_pad_[pad_label $name]_$count removed"
    }
    set pads_to_remove {}
    if {$delay_change} {
        incr delay_stages $delay_change
        center_delay $block $delay_master $feed_net $delay_stages
        utl::info FLW 1007 "Center delay now $delay_stages stages"
        set delay_change 0
    }

    set pad_target $target
    for {set step 0} {$step < 40} {incr step} {
        set estimate [load_arrivals $items $registers $part_latency placement]
        set arrivals [dict create]
        dict for {name arrival} $estimate {
            dict set arrivals $name [expr {$arrival + [dict get $offsets $name]}]
        }
        # The target stays fixed between two global routes: a padded partition would otherwise raise it,
        # and every other item would be padded after it.
        if {$pad_target eq ""} {
            set pad_target [latest $arrivals $part_items]
        }
        set early [llength [lmap name $item_names {expr {[dict get $arrivals $name] < $pad_target - $tolerance ? 1 : [continue]}}]]
        puts [format "Round %d: target %.1f ps, %d items early, center %.1f to %.1f ps against it" $round $pad_target $early \
            [expr {[tcl::mathfunc::min {*}[lmap name $center_items {dict get $arrivals $name}]] - $pad_target}] \
            [expr {[latest $arrivals $center_items] - $pad_target}]]
        incr round

        set changed 0
        foreach item $items {
            lassign $item name pin
            set early_by [expr {$pad_target - [dict get $arrivals $name]}]
            if {$early_by <= $tolerance} continue
            dict incr pads $name
            set root_input [[$block findInst $name] findITerm $pin]
            set master [expr {$early_by > $stage_delay + $tolerance ? $delay_master : $pad_master}]
            set pad [odb::dbInst_create $block $master "clk_pad_[pad_label $name]_[dict get $pads $name]"]
            set pad_net [odb::dbNet_create $block "clk_pad_[pad_label $name]_[dict get $pads $name]_net"]
            $pad_net setSigType CLOCK
            set feed [$root_input getNet]
            $root_input disconnect
            [$pad findITerm A] connect $feed
            [$pad findITerm Y] connect $pad_net
            $root_input connect $pad_net
            lassign [[$block findInst $name] getLocation] root_x root_y
            $pad setLocation $root_x $root_y
            $pad setPlacementStatus PLACED
            set changed 1
        }
        if {!$changed} break
    }

    # The judge: global-route parasitics. Each calibration routes the whole design again with few congestion
    # iterations, since the route only judges the clock nets. An incremental route after such a first route
    # spent over 15 minutes ripping up nets around the congestion that it had left (first attempt of run
    # top_tree_7), where a whole route takes about two.
    global_route -allow_congestion -congestion_iterations 3
    set routed [load_arrivals $items $registers $part_latency global_routing]
    set unpadded [lmap name $part_items {expr {[dict exists $pads $name] && [dict get $pads $name] ? [continue] : $name}}]
    set target [latest $routed [expr {[llength $unpadded] ? $unpadded : $part_items}]]
    set matched 1
    set late_unpadded {}
    dict for {name arrival} $routed {
        dict set offsets $name [expr {$arrival - [dict get $estimate $name]}]
        set late [expr {$arrival - $target}]
        set padded [expr {[dict exists $pads $name] && [dict get $pads $name] > 0}]
        if {$late > $judge_tolerance && !$padded} {
            lappend late_unpadded $late
            continue
        }
        if {abs($late) > $judge_tolerance} {
            set matched 0
        }
        if {$late <= $tolerance || !$padded} continue
        set last_pad "clk_pad_[pad_label $name]_[dict get $pads $name]"
        set pad_delay [expr {[pin_arrival [get_pins $last_pad/Y]] - [pin_arrival [get_pins $last_pad/A]]}]
        if {abs($late - $pad_delay) < $late} {
            lappend pads_to_remove $name
            set matched 0
        }
    }
    set part_times [lmap name $part_items {expr {[dict get $routed $name] - $target}}]
    set center_times [lmap name $center_items {expr {[dict get $routed $name] - $target}}]
    puts [format "Calibration %d at global route: target %.1f ps, partitions %.1f to %.1f ps, %d center items %.1f to %.1f ps against it, %d pads, %d delay stages" \
        $calibration $target [tcl::mathfunc::min {*}$part_times] [tcl::mathfunc::max {*}$part_times] \
        [llength $center_times] [tcl::mathfunc::min {*}$center_times] [tcl::mathfunc::max {*}$center_times] \
        [tcl::mathop::+ 0 {*}[dict values $pads]] $delay_stages]
    if {[llength $late_unpadded] && $delay_stages > 0} {
        set latest_late [tcl::mathfunc::max {*}$late_unpadded]
        set delay_change [expr {-min($delay_stages, int(ceil(($latest_late - $tolerance) / $stage_delay)))}]
        set matched 0
    }

    if {$calibration < 4} {
        foreach pair [zls_slow_clock_pins $leaf_slew_limit] {
            lassign $pair pin cell
            if {![string match BUF* [get_property $cell ref_name]]} continue
            set strong [expr {[get_property $cell ref_name] eq $strong_master}]
            if {!$strong && $cell ni $leaf_drivers} {
                lappend leaf_drivers $cell
            }
            if {$strong || [get_property $pin slew_max_rise] > $leaf_slew_limit + $halve_margin} {
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net ni $leaf_halves} {
                    lappend leaf_halves $net
                }
            }
        }
        puts [format "Leaves at global route %d: %d drivers to make %s, %d leaves to halve" \
            [expr {$calibration + 1}] [llength $leaf_drivers] $strong_master [llength $leaf_halves]]
        if {[llength $leaf_drivers] || [llength $leaf_halves]} {
            set matched 0
        }
    }
    if {$matched} break
}
# The global route only judged the tree; the flow's own global routing comes after placement is legal.
grt::clear_route_guides
foreach pair [zls_slow_clock_pins $leaf_slew_limit] {
    lassign $pair pin cell
    utl::warn FLW 990 [format "Register clock pin %s keeps %.1f ps at SS, over %.1f ps" [get_full_name $pin] \
        [get_property $pin slew_max_rise] $leaf_slew_limit]
}
if {!$matched} {
    utl::warn FLW 957 "The clock items were not all matched within $judge_tolerance ps at global route after $calibration calibrations"
}
set pad_counts [lmap name $item_names {expr {[dict exists $pads $name] && [dict get $pads $name] ? [dict get $pads $name] : [continue]}}]
utl::info FLW 1008 [format "Clock items matched: %d pads on %d of %d items, %d center delay stages, %d leaf halves" \
    [tcl::mathop::+ 0 {*}$pad_counts] [llength $pad_counts] [llength $items] $delay_stages $::zls_leaf_halves]
