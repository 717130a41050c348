# After the tree: the trunk's central driver, matched branches to the partitions, and the center's delay

# The tree builder gave the center its own tree, with the trunk from the clk port to its root buffer. A
# central driver on the spine now takes the trunk, and drives both the center's tree and one buffered branch
# along the spine to each partition's clock pin. A partition's registers are clocked the partition's own insertion delay after its
# pin, so each branch and the center's root are padded until the partitions' registers and the center's
# registers see the same mean arrival.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set driver_master [$db findMaster BUFx12_ASAP7_75t_R]
set branch_master [$db findMaster BUFx8_ASAP7_75t_R]
set pad_master [$db findMaster BUFx4_ASAP7_75t_R]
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
        set next [odb::dbNet_create $block "clk_branch_${name}_$index"]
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

# mean arrival at the center's registers, and the arrival at each partition's pin
proc center_mean_arrival {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk]] -filter "direction == input && is_clock == 1"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "zls_part"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 951 "No clocked register of the center has an arrival"
    }
    return [expr {$total / $count}]
}

proc pin_arrival {name pin} {
    return [get_property [get_pins $name/$pin] arrival_max_rise]
}

set_propagated_clock [all_clocks]
set center_pads 0
set branch_pads [dict create]
for {set round 0} {$round < 60} {incr round} {
    estimate_parasitics -placement
    set center [center_mean_arrival]
    set changed 0
    set report {}
    foreach entry $branch_nets {
        lassign $entry name pin start
        set arrival [expr {[pin_arrival $name $pin] + $part_latency}]
        lappend report [format "%s %.1f" $name [expr {$arrival - $center}]]
        if {$arrival < $center - $tolerance} {
            # the branch is early: one more pad at its root
            dict incr branch_pads $name
            set pad_net [branch_buffer $block $pad_master "clk_pad_${name}_[dict get $branch_pads $name]" $start \
                $center_x $spine_y]
            set changed 1
        }
    }
    puts [format "Round %d: center mean %.1f ps, partitions against it: %s" $round $center [join $report {, }]]
    if {$changed} continue

    # every branch is late or matched: a late one delays the whole center by one pad
    set late 0
    foreach entry $branch_nets {
        lassign $entry name pin
        if {[pin_arrival $name $pin] + $part_latency > $center + $tolerance} {
            set late 1
        }
    }
    if {!$late} break
    incr center_pads
    set center_net [branch_buffer $block $pad_master "clk_pad_center_$center_pads" $center_net $center_x $spine_y]
    # the branches' roots stay on the driver's net, ahead of the new pad
    foreach entry $branch_nets {
        lassign $entry name
        set root [[$block findInst "clk_branch_${name}_root"] findITerm A]
        $root disconnect
        $root connect [[[$block findInst clk_central_driver] findITerm Y] getNet]
    }
}
if {$round == 60} {
    utl::error FLW 952 "The partition branches did not match the center in 60 rounds"
}
puts "Clock branches matched: $center_pads pads on the center, [dict size $branch_pads] branches padded ($branch_pads)"
