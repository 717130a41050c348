# After the tree: the trunk's central driver, and matched branches to the partitions and the center's trees

# The tree builder gave the center its own trees, with the trunk from the clk port to their root buffers. A
# central driver on the spine now takes the trunk, and drives those roots and one buffered branch along the
# spine to each partition's clock pin. A partition's registers are clocked its own insertion delay after its
# pin. Every load of the driver is then padded until all registers see about the same mean arrival.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set driver_master [$db findMaster BUFx12_ASAP7_75t_R]
set branch_master [$db findMaster BUFx8_ASAP7_75t_R]
set branch_step [expr {round(60.0 * $micron)}]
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
set center_net [branch_buffer $block $driver_master clk_central_driver [[$root findITerm A] getNet] $center_x $spine_y]

# one branch per partition, a buffer every 60 um along the spine and one under the pin
set branch_nets {}
foreach entry $::zls_block_clocks {
    lassign $entry name pin
    set clock_pin [[$block findInst $name] findITerm $pin]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

    set start [odb::dbNet_create $block "clk_branch_${name}"]
    $start setSigType CLOCK
    set tail $start
    set direction [expr {$pin_x > $center_x ? 1 : -1}]
    set x $center_x
    set index 0
    while {abs($pin_x - $x) > $branch_step / 2} {
        set x [expr {$x + $direction * min($branch_step, abs($pin_x - $x))}]
        set buffer [odb::dbInst_create $block $branch_master "clk_branch_${name}_$index"]
        set next [odb::dbNet_create $block "clk_branch_${name}_${index}_net"]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $tail
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $spine_y
        $buffer setPlacementStatus PLACED
        set tail $next
        incr index
    }
    $clock_pin connect $tail
    set buffer [odb::dbInst_create $block $branch_master "clk_branch_${name}_root"]
    [$buffer findITerm A] connect $center_net
    [$buffer findITerm Y] connect $start
    $buffer setLocation $center_x $spine_y
    $buffer setPlacementStatus PLACED
    lappend branch_nets [list $name $pin $start $index]
}

# Every load of the central driver is matched: each partition by its pin's arrival plus its insertion delay,
# and each tree that the builder rooted there (the clock gates' tree and the free registers' tree) by the mean
# arrival of the registers below it. The latest sets the target, and each other is padded at its root with
# small buffers until it is no more than the tolerance early.
set driver_net [[[$block findInst clk_central_driver] findITerm Y] getNet]
set items {}
foreach iterm [$driver_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend items [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# the item that a register's clock comes through, found by walking up buffers and clock gates
set item_names [lmap item $items {lindex $item 0}]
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
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} continue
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

set_propagated_clock [all_clocks]
set pads [dict create]
set pad_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set round 0} {$round < 80} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach item $items {
        dict set arrivals [lindex $item 0] [item_arrival $item $registers $part_latency]
    }
    # The target is the latest load of the first round. A pad can overshoot it, and a target that followed the
    # latest load would then climb round after round.
    if {$round == 0} {
        set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set report [join [lmap {name arrival} $arrivals {format "%s %.1f" $name [expr {$arrival - $target}]}] ", "]
    puts [format "Round %d: target %.1f ps, loads against it: %s" $round $target $report]

    set changed 0
    foreach item $items {
        lassign $item name pin
        if {[dict get $arrivals $name] >= $target - $tolerance} continue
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
if {$round == 80} {
    utl::error FLW 952 "The loads of the central driver did not match in 80 rounds"
}
puts "Clock branches matched within $tolerance ps: pads $pads"
