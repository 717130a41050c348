# After the tree: the spine from the clk port, its central driver, and matched branches to the partitions and the center's trees

# The tree builder gave the center its own trees. The spine is rebuilt from the clk port: a buffer at the port,
# a chain to a central driver on the spine under the center, a feed buffer from there to the center's tree
# roots, and one chain along the spine to each partition's clock pin. A partition's registers are clocked its
# own insertion delay after its pin. Every load of the driver is then padded until all registers see about
# the same mean arrival.

# First, each register that the builder hung on a branch net gets a leaf buffer of its own.
source [file join [file dirname [info script]] cts_lone_sinks.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
# The spine's buffers, the central driver among them, are SLVT BUFx16f. A stage's own buffer delay is most
# of its delay on the spine: a stage driving 100 um of M6 at SS takes 39 ps with this cell and 54 ps with
# the RVT one. The SLVT BUFx12f is 2 ps faster there but drives less, so the slew limit would cut its spans.
set spine_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set spine_y [expr {round($::env(ZLS_SPINE) / 2.0 * $micron)}]
set tolerance 12.0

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
proc branch_buffer {block master name net x y} {
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_out"]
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
set root [$block findInst clkbuf_0_clk]
if {$root eq "NULL"} {
    utl::error FLW 953 "No root buffer clkbuf_0_clk of the center's tree"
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
        set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
        set next [odb::dbNet_create $block "${prefix}_${index}_net"]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $tail
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set tail $next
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
set port_buffer [odb::dbInst_create $block $spine_master clk_trunk_port]
set port_out [odb::dbNet_create $block clk_trunk_port_net]
$port_out setSigType CLOCK
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $port_out
$port_buffer setLocation $port_x $spine_y
$port_buffer setPlacementStatus PLACED

# The center's trees hang on a feed buffer of their own, so that the driver's net stays on the spine.
set feed [odb::dbInst_create $block $spine_master clk_center_feed]
set feed_net [odb::dbNet_create $block clk_center_feed_net]
$feed_net setSigType CLOCK
foreach iterm [$center_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $feed_net
    }
}
[$feed findITerm A] connect $center_net
[$feed findITerm Y] connect $feed_net
$feed setLocation $center_x $spine_y
$feed setPlacementStatus PLACED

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

# Every load of the central driver is matched: each partition by its pin's arrival plus its insertion delay,
# and each tree that the builder rooted there (the clock gates' tree and the free registers' tree) by the mean
# arrival of the registers below it. The latest sets the target, and each other is padded at its root with
# small buffers until it is no more than the tolerance early.
set items {}
foreach iterm [concat [$center_net getITerms] [$feed_net getITerms]] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clk_center_feed"} continue
    lappend items [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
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

proc item_arrival {item registers part_latency} {
    lassign $item name pin
    if {[dict exists $registers $name]} {
        set total 0.0
        set count 0
        foreach register_pin [dict get $registers $name] {
            set arrival [get_property $register_pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            set total [expr {$total + $arrival}]
            incr count
        }
        if {$count} {
            return [expr {$total / $count}]
        }
    }
    if {[string match clk_branch_* $name]} {
        set partition [regsub {^clk_branch_(.*)_root$} $name {\1}]
        return [expr {[get_property [get_pins $partition/clk] arrival_max_rise] + $part_latency}]
    }
    utl::error FLW 955 "No register arrival below $name"
}

# Arrivals of every load of the central driver, on placement or on global-route parasitics. Run top_route_2
# matched the loads on placement parasitics alone; global routing then read the free registers' tree 59 ps
# before the gated registers' trees at SS, and the routed top 66 ps, and the sign-off's port-register skew
# failed on it. The global route is therefore the judge, and the placement estimate,
# corrected by each load's offset to it, only steers the padding between two global routes.
proc load_arrivals {items registers part_latency parasitics} {
    estimate_parasitics -$parasitics
    set arrivals [dict create]
    foreach item $items {
        dict set arrivals [lindex $item 0] [item_arrival $item $registers $part_latency]
    }
    return $arrivals
}

set_propagated_clock [all_clocks]
set pads [dict create]
set pad_master [$db findMaster BUFx2_ASAP7_75t_R]
set offsets [dict create]
foreach item $items {
    dict set offsets [lindex $item 0] 0.0
}
# Pads are about 24 ps each at SS, so a padded load can end up to 12 ps after the target. The estimate pads
# a load to within the tolerance of the target; the global route then accepts every load within the wider
# judge_tolerance on either side of it. The target is the latest load that carries no pad, and a padded load
# that ends more than the tolerance after it loses its last pad in the next calibration, if that brings it
# closer. A target that followed the latest load moved up with each overshooting pad and padded the others
# after it, four calibrations in a row. In this layout's second trial the placement estimate had padded the
# center's trees past the partitions, whose branches were then padded after them, and in the third u_part2
# ended 12.9 ps late with one pad more than u_part1, 22.7 ps after it at SS.
set judge_tolerance 20.0
set target ""
set pads_to_remove {}
set matched 0
set round 0
# Clock-pin slew: the tree builder sizes its leaf buffers on placement parasitics. Run top_route_4's tree had
# one pclk leaf at 79.0 ps at SS on the global-route parasitics of the next stage (15 pins of one BUFx8; limit
# 60 ps at TT at sign-off, about 0.8 of the SS figure in run top_route_3). There each driver over 60 ps became a
# BUFx16f after the hold repair, which cost 9.7 ps of hold at FF that nothing repaired. Here the first global
# route judges the leaves: each driver of a register clock pin over the limit below, at SS, becomes a BUFx16f
# inside the next calibration's incremental route, so the branches are matched and the flow's repairs run
# with the stronger leaves. The limit lies 5 ps under the one of the global-route stage, which stays as a
# backstop. In run top_route_5 this made 24 drivers BUFx16f, and one register that the builder had hung on a
# branch net 73 um from its BUFx16f driver still read 85 ps at SS: a register over split_slew_limit behind a
# BUFx16f gets a buffer of its own beside it. The leaves are judged on the first two global routes, so that a
# driver made stronger on the first is seen again.
source [file join [file dirname [info script]] clock_pin_drivers.tcl]
set leaf_slew_limit 55.0
set split_slew_limit 65.0
set split_master [$db findMaster BUFx8_ASAP7_75t_R]
set leaf_drivers {}
set splits 0
# Every register-file clock pin gets a buffer of its own beside the pin before the first global route. The
# memory's buffer stands beside a leaf of the tree, up to 34 um from the pin, and in the first trial of this
# layout u_payload0/rclk read 75.6 ps at SS at the flow's global route, where the calibration had not
# seen it over split_slew_limit.
set split_pins [lmap memory $::zls_macro_clocks {get_pins [lindex $memory 0]/[lindex $memory 1]}]
set leaves_judged 0
for {set calibration 0} {$calibration < 6} {incr calibration} {
    # After the first global route, the router follows the pads and routes only the nets that they change.
    if {$calibration > 0} {
        global_route -start_incremental
    }
    set upsized 0
    foreach cell $leaf_drivers {
        if {[get_property $cell ref_name] ne "BUFx16f_ASAP7_75t_R"} {
            replace_cell $cell BUFx16f_ASAP7_75t_R
            incr upsized
        }
    }
    foreach name $pads_to_remove {
        set count [dict get $pads $name]
        set pad [$block findInst "clk_pad_${name}_$count"]
        set pad_net [[$pad findITerm Y] getNet]
        set feed [[$pad findITerm A] getNet]
        set root_input [[$block findInst $name] findITerm [dict get $item_pins $name]]
        $root_input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        $root_input connect $feed
        dict incr pads $name -1
        utl::info FLW 970 "Pad clk_pad_${name}_$count removed"
    }
    set pads_to_remove {}
    if {[llength $leaf_drivers]} {
        utl::info FLW 964 "Clock drivers of pins over $leaf_slew_limit ps at SS: [llength $leaf_drivers], $upsized made BUFx16f"
        set leaf_drivers {}
    }
    foreach pin $split_pins {
        set iterm [sta::sta_to_db_pin $pin]
        set register [$iterm getInst]
        set feed [$iterm getNet]
        incr splits
        set buffer [odb::dbInst_create $block $split_master "clkbuf_split_$splits"]
        set split_net [odb::dbNet_create $block "clknet_split_$splits"]
        $split_net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $split_net
        $iterm connect $split_net
        lassign [$register getLocation] buffer_x buffer_y
        # A macro's clock pin can lie far from its origin (a register file's read clock is 32 um up its
        # west edge), so the buffer goes just outside the macro's edge nearest the pin's own shape.
        if {[[$register getMaster] getType] eq "BLOCK"} {
            set pin_box [$iterm getBBox]
            set macro_box [$register getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set clearance [expr {round(1.0 * $micron)}]
            set edges [list \
                west [expr {$pin_x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $pin_x}] \
                south [expr {$pin_y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $pin_y}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
            set buffer_x $pin_x
            set buffer_y $pin_y
            switch $edge {
                west { set buffer_x [expr {[$macro_box xMin] - $clearance - [$split_master getWidth]}] }
                east { set buffer_x [expr {[$macro_box xMax] + $clearance}] }
                south { set buffer_y [expr {[$macro_box yMin] - $clearance - [$split_master getHeight]}] }
                north { set buffer_y [expr {[$macro_box yMax] + $clearance}] }
            }
        }
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        utl::info FLW 966 [format "Clock pin %s split from %s by clkbuf_split_%d at (%.1f, %.1f) um" [get_full_name $pin] \
            [$feed getName] $splits [expr {$buffer_x / double($micron)}] [expr {$buffer_y / double($micron)}]]
    }
    set split_pins {}
    set pad_target $target
    for {set step 0} {$step < 40} {incr step} {
        set estimate [load_arrivals $items $registers $part_latency placement]
        set arrivals [dict create]
        dict for {name arrival} $estimate {
            dict set arrivals $name [expr {$arrival + [dict get $offsets $name]}]
        }
        # Before the first global route, the latest load of the first round. It stays fixed: a pad can
        # overshoot it, and a target that followed the latest load would then climb round after round.
        if {$pad_target eq ""} {
            set pad_target [tcl::mathfunc::max {*}[dict values $arrivals]]
        }
        set report [join [lmap {name arrival} $arrivals {format "%s %.1f" $name [expr {$arrival - $pad_target}]}] ", "]
        puts [format "Round %d: target %.1f ps, loads against it: %s" $round $pad_target $report]
        incr round

        set changed 0
        foreach item $items {
            lassign $item name pin
            if {[dict get $arrivals $name] >= $pad_target - $tolerance} continue
            dict incr pads $name
            set root_input [[$block findInst $name] findITerm $pin]
            set pad [odb::dbInst_create $block $pad_master "clk_pad_${name}_[dict get $pads $name]"]
            set pad_net [odb::dbNet_create $block "clk_pad_${name}_[dict get $pads $name]_net"]
            $pad_net setSigType CLOCK
            set feed [$root_input getNet]
            $root_input disconnect
            [$pad findITerm A] connect $feed
            [$pad findITerm Y] connect $pad_net
            $root_input connect $pad_net
            # beside the root, so that the driver's strong output, not the pad, takes any long wire
            lassign [[$block findInst $name] getLocation] root_x root_y
            $pad setLocation $root_x $root_y
            $pad setPlacementStatus PLACED
            set changed 1
        }
        if {!$changed} break
    }
    if {$step == 40} {
        utl::error FLW 952 "The loads of the central driver did not match in 40 rounds"
    }

    # the judge: global-route parasitics
    if {$calibration > 0} {
        global_route -end_incremental
    } else {
        global_route -allow_congestion
    }
    set routed [load_arrivals $items $registers $part_latency global_routing]
    set unpadded [dict filter $routed script {name arrival} {
        expr {![dict exists $pads $name] || [dict get $pads $name] == 0}
    }]
    if {![dict size $unpadded]} {
        set unpadded $routed
    }
    set target [tcl::mathfunc::max {*}[dict values $unpadded]]
    set report [join [lmap {name arrival} $routed {format "%s %.1f" $name [expr {$arrival - $target}]}] ", "]
    puts [format "Calibration %d at global route: target %.1f ps, loads against it: %s" $calibration $target $report]
    set matched 1
    dict for {name arrival} $routed {
        dict set offsets $name [expr {$arrival - [dict get $estimate $name]}]
        if {abs($arrival - $target) > $judge_tolerance} {
            set matched 0
        }
        set late [expr {$arrival - $target}]
        if {$late <= $tolerance || ![dict exists $pads $name] || [dict get $pads $name] == 0} continue
        set last_pad "clk_pad_${name}_[dict get $pads $name]"
        set pad_delay [expr {[get_property [get_pins $last_pad/Y] arrival_max_rise] \
            - [get_property [get_pins $last_pad/A] arrival_max_rise]}]
        if {abs($late - $pad_delay) < $late} {
            lappend pads_to_remove $name
            set matched 0
        }
    }
    # the leaves, judged on the first two global routes; any change is matched again in a further calibration
    if {$leaves_judged < 2} {
        incr leaves_judged
        set split_pins [zls_slow_clock_pins_behind_strong_drivers $split_slew_limit]
        set leaf_drivers {}
        dict for {name cell} [zls_slow_clock_pin_drivers $leaf_slew_limit] {
            if {[get_property $cell ref_name] ne "BUFx16f_ASAP7_75t_R"} {
                lappend leaf_drivers $cell
            }
        }
        puts [format "Leaves at global route %d: %d drivers to make BUFx16f, %d register clock pins to split" \
            $leaves_judged [llength $leaf_drivers] [llength $split_pins]]
        if {[llength $leaf_drivers] || [llength $split_pins]} {
            set matched 0
        }
    }
    if {$matched} break
}
# The global route only judged the tree; the flow's own global routing comes after placement is legal.
grt::clear_route_guides
if {!$matched} {
    utl::error FLW 957 "The loads of the central driver did not match at global route after 6 calibrations"
}
puts "Clock branches matched within $judge_tolerance ps at global route: pads $pads"
