# Holds a placed database and the flow's settings to the floorplan and scan targets
# usage: ZLS_LEVEL=zls_part|zls_top ZLS_ODB=path openroad -exit -no_init scripts/check_floorplan.tcl

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc setting {file name} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*=\\s*\"?(\[^\"\\s\]+)" $text -> value]} {
        puts "FAIL no $name in $file"
        exit 1
    }
    return $value
}

foreach name {ZLS_LEVEL ZLS_ODB} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set level $::env(ZLS_LEVEL)
if {![file isfile $::env(ZLS_ODB)]} {
    puts "FAIL no database $::env(ZLS_ODB)"
    exit 1
}
read_db $::env(ZLS_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::micron}] }
set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers: the flow's top layer is the specification's, and no pin lies above it
set top_layer [setting signoff/$level.limits.toml top_layer]
set flow_layer [setting flow/$level.mk MAX_ROUTING_LAYER]
if {$flow_layer ne $top_layer} {
    fault "MAX_ROUTING_LAYER is $flow_layer, the limit is $top_layer"
}
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fault "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_layer"
            }
        }
    }
}

# starting utilization, as the floorplan recorded it
set planned [setting flow/$level.mk ZLS_UTILIZATION]
set property [odb::dbDoubleProperty_find $block zls_start_utilization]
if {$property eq "NULL"} {
    fault "the floorplan recorded no starting utilization"
} elseif {abs([$property getValue] - $planned) > 1.0} {
    fault [format "starting utilization %.1f%%, planned %s%%" [$property getValue] $planned]
} else {
    puts [format "ok   starting utilization %.1f%% (planned %s%%)" [$property getValue] $planned]
}

# pins by edge
proc edge_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
if {$level eq "zls_part"} {
    set sides {dispatch_in_* west return_out_* west dispatch_out_* east return_in_* east
               clk south rst_n south test_mode south scan_en south scan_in* south scan_out* south part_id* south}
    set scan_ports 4
} else {
    set sides {exp_* north alloc_* north inv_* north tile_* south
               p* west clk west rst_n west test_mode west scan_en west scan_in* west scan_out* west}
    set scan_ports 18
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        fault "pin $name has no planned edge"
    } elseif {[$bterm getFirstPinPlacementStatus] eq "NONE" || [edge_of $bterm] ne $wanted} {
        if {$misplaced < 10} {
            fault "pin $name is on the [edge_of $bterm] edge, planned $wanted"
        }
        incr misplaced
    }
}
puts "ok   pin edges checked, $misplaced misplaced"

# macros: orientation, place and keep-out
set halo [expr {round(2.0 * $micron)}]
proc grown {box amount} {
    return [list [expr {[$box xMin] - $amount}] [expr {[$box yMin] - $amount}] [expr {[$box xMax] + $amount}] [expr {[$box yMax] + $amount}]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
foreach {name inst} $macros {
    set keepout [grown [$inst getBBox] [expr {$halo - 1}]]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[overlaps $keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            fault "row [$row getName] reaches into the keep-out of $name"
            break
        }
    }
}
proc expect_orientation {macros name orientation} {
    if {![dict exists $macros $name]} {
        fault "no macro $name"
        return
    }
    set actual [[dict get $macros $name] getOrient]
    if {$actual ne $orientation} {
        fault "$name is $actual, planned $orientation"
    }
}

if {$level eq "zls_part"} {
    set stores [lsort -dictionary [dict keys $macros]]
    if {[llength $stores] != 2} {
        fault "[llength $stores] store macros, planned 2"
    } else {
        lassign $stores west east
        expect_orientation $macros $west MY
        expect_orientation $macros $east R0
        set west_box [[dict get $macros $west] getBBox]
        set east_box [[dict get $macros $east] getBBox]
        foreach box [list $west_box $east_box] name $stores {
            if {[$core yMax] - [$box yMax] > $micron} {
                fault "$name is not along the north edge"
            }
        }
        set west_gap [expr {[$west_box xMin] - [$core xMin]}]
        set east_gap [expr {[$core xMax] - [$east_box xMax]}]
        if {abs($west_gap - $east_gap) > 0.1 * $micron || [$west_box yMin] != [$east_box yMin]} {
            fault "the store macros are not placed mirror-symmetric, so their read paths differ"
        }
        if {[$west_box xMax] > [$east_box xMin]} {
            fault "the store macros overlap or cross, so their pins face away from each other"
        }

        # store macros at the core's west and east ends
        foreach gap [list $west_gap $east_gap] name $stores side {west east} {
            if {$gap > 0.1 * $micron} {
                fault [format "%s is %.2f um from the core's %s end, planned against it" $name [um $gap] $side]
            }
        }
        set store_bottom [um [expr {min([$west_box yMin], [$east_box yMin])}]]
        puts [format "ok   store macros %.2f um apart, lower edges at %.3f um" \
            [um [expr {[$east_box xMin] - [$west_box xMax]}]] $store_bottom]
    }

    # chain pin band, layers and spacing
    set pitches {M4 0.048 M6 0.064}
    set band_bottom 1.0
    set store_height 0.0
    foreach {name inst} $macros {
        set store_height [expr {max($store_height, [um [[$inst getMaster] getHeight]])}]
    }
    set band_top [expr {[um [$die yMax]] - $store_height - 4.0}]
    set heights {}
    set outside 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(dispatch_|return_)} $name]} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {![dict exists $pitches $layer]} {
            fault "chain pin $name is on $layer, planned M4 or M6"
            continue
        }
        set center [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set margin [expr {[dict get $pitches $layer] / 2}]
        if {$center < $band_bottom - $margin || $center > $band_top + $margin} {
            if {$outside < 5} {
                fault [format "chain pin %s at %.3f um lies outside the band from %.1f to %.1f um" \
                    $name $center $band_bottom $band_top]
            }
            incr outside
        }
        dict lappend heights "[edge_of $bterm] $layer" $center
    }
    foreach key [lsort [dict keys $heights]] {
        lassign $key edge layer
        set sorted [lsort -real [dict get $heights $key]]
        set closest 1e9
        foreach low [lrange $sorted 0 end-1] high [lrange $sorted 1 end] {
            set closest [expr {min($closest, $high - $low)}]
        }
        if {$closest < 2 * [dict get $pitches $layer] - 0.001} {
            fault [format "chain pins on %s on the %s edge only %.3f um apart, planned two tracks" $layer $edge $closest]
        }
        puts [format "ok   %d chain pins on %s on the %s edge, at least %.3f um apart" [llength $sorted] $layer $edge $closest]
    }

    # south pins on M5
    foreach bterm [$block getBTerms] {
        if {[edge_of $bterm] ne "south"} continue
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        if {$layer ne "M5"} {
            fault "pin [$bterm getName] on the south edge is on $layer, planned M5"
        }
    }

    # chain pins at equal heights on both edges
    set unequal 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(dispatch_in_|return_out_)} $name]} continue
        set partner [$block findBTerm [string map {dispatch_in_ dispatch_out_ return_out_ return_in_} $name]]
        if {$partner eq "NULL"} {
            fault "pin $name has no downstream partner"
            continue
        }
        if {[[[lindex [$bterm getBPins] 0] getBBox] yMin] != [[[lindex [$partner getBPins] 0] getBBox] yMin]} {
            incr unequal
            if {$unequal <= 5} {
                puts "     $name is not at the height of [$partner getName]"
            }
        }
    }
    if {$unequal} {
        fault "$unequal chain pins are not at the height of their partner"
    }
} else {
    foreach name {u_part0 u_part1 u_part2 u_part3} orientation {MY MY R0 R0} {
        expect_orientation $macros $name $orientation
    }
    if {[llength [dict keys $macros u_part*]] == 4} {
        set boxes {}
        foreach name {u_part0 u_part1 u_part2 u_part3} {
            lappend boxes [[dict get $macros $name] getBBox]
        }
        lassign $boxes part0 part1 part2 part3
        foreach left [list $part0 $part2] right [list $part1 $part3] {
            set width [um [expr {[$right xMin] - [$left xMax]}]]
            if {$width < 0 || $width > 10.0} {
                fault [format "channel of %.2f um between partitions, planned at most 10 um" $width]
            }
        }
        foreach box $boxes {
            if {[um [expr {[$box yMin] - [$die yMin]}]] > 10.0} {
                fault "the spine under a partition is wider than 10 um"
            }
        }
        foreach {name inst} $macros {
            if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
            set box [$inst getBBox]
            if {[$box xMin] < [$part1 xMax] || [$box xMax] > [$part2 xMin]} {
                fault "$name lies outside the center"
            }
        }

        # west pins in the lower half
        set west_top [expr {[um [$die yMax]] / 2}]
        set low 1e9
        set high 0
        foreach bterm [$block getBTerms] {
            if {[edge_of $bterm] ne "west"} continue
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set layer [[$box getTechLayer] getName]
            set center [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set low [expr {min($low, $center)}]
            set high [expr {max($high, $center)}]
            if {$layer ni {M4 M6}} {
                fault "west pin [$bterm getName] is on $layer, planned M4 or M6"
            }
            if {$center < 2.0 || $center > $west_top} {
                fault [format "west pin %s at %.3f um lies outside 2.0 to %.1f um" [$bterm getName] $center $west_top]
            }
        }
        puts [format "ok   west pins from %.3f to %.3f um" $low $high]

        foreach bterm [$block getBTerms] {
            if {[edge_of $bterm] ni {north south}} continue
            set box [[lindex [$bterm getBPins] 0] getBBox]
            if {[$box xMin] < [$part1 xMax] || [$box xMax] > [$part2 xMin]} {
                fault "pin [$bterm getName] is not over the center"
            }
        }
    }
}

# scan: planned chain ports, scan flops everywhere but the reset synchronizers' first stages
set scan_in [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set scan_out [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_out*]]
if {$scan_in != $scan_ports || $scan_out != $scan_ports} {
    fault "$scan_in scan inputs and $scan_out scan outputs, planned $scan_ports chains"
}
# Shift-mode hold repair strings long buffer chains on the enable, so the trace follows buffers to any depth and
# stops only at a net that it has seen before.
proc driven_by_scan_enable {net} {
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan
        if {![driven_by_scan_enable [[$inst findITerm SE] getNet]]} {
            incr loose
        }
    } elseif {[regexp {^(DFF|ASYNC)} $master]} {
        if {![string match *reset_sync*stage1* [$inst getName]]} {
            incr plain
            if {$plain <= 5} {
                fault "[$inst getName] ($master) is not a scan flop"
            }
        }
    }
}
if {$loose} {
    fault "$loose scan flops have SE off scan_en"
}
puts "ok   $scan scan flops, $plain other plain flops"

if {[llength $faults]} {
    puts "FAIL check_floorplan $level: [llength $faults] fault(s)"
    exit 1
}
puts "PASS check_floorplan $level"
