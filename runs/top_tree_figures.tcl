# Figures of a top clock-tree trial on its own global-route database, one corner per session (openroad)
#
# The partitions are macros of their timing views, so a partition's registers are taken at its clock pin's
# arrival plus the mean of the shortest and longest clock paths in the view of the same corner.
#   ZLS_ODB=.../5_1_grt.odb ZLS_CORNER=slow ZLS_LIBERTY='cells, register file, zls_part_slow.lib'
#   ZLS_SDC=constraints/zls_top.func.sdc ZLS_SET_RC=build/platform/asap7/setRC.tcl ZLS_PART_REGISTERS=5066
#   openroad -exit -no_init -threads 1 runs/top_tree_figures.tcl

source [file join [file dirname [info script]] .. scripts timing_setup.tcl]

set corner [input ZLS_CORNER]
set database [input ZLS_ODB]
foreach file [concat $database [input ZLS_LIBERTY] [input ZLS_SDC] [input ZLS_SET_RC]] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}
set part_registers [input ZLS_PART_REGISTERS]

# design and global-route parasitics
set part_view ""
foreach file [input ZLS_LIBERTY] {
    read_liberty $file
    if {[string match *zls_part_* [file tail $file]]} {
        set part_view $file
    }
}
if {$part_view eq ""} {
    fail "no partition view among ZLS_LIBERTY"
}
read_db $database
set ::clock_tree_built 1
read_sdc [input ZLS_SDC]
set_propagated_clock [all_clocks]
source [input ZLS_SET_RC]
if {![grt::have_routes]} {
    fail "$database holds no global routes"
}
estimate_parasitics -global_routing

# partition insertion delay from the view of this corner
set view [open $part_view]
set text [read $view]
close $view
foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
        fail "no ${kind}_clock_tree_path in $part_view"
    }
    set insertion($kind) $value
}
set part_latency [expr {($insertion(min) + $insertion(max)) / 2.0}]

# A clock pin's arrival is taken midway between its early and late arrivals, as make clock-skew does.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc stats {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / double($count)}]
    return [list $count [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The clock has no source latency, so its arrival at the port is 0.
set root 0.0

# the top's own registers and macros on clk
set top [dict create]
set register_slew {0.0 none}
set macro_slew {0.0 none}
set macro_times {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "zls_part"} continue
    if {[string match fakeregfile* $master]} {
        lappend macro_times [expr {[arrival $pin] - $root}]
        foreach clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] {
            if {[slew $clock_pin] > [lindex $macro_slew 0]} {
                set macro_slew [list [slew $clock_pin] [get_full_name $clock_pin]]
            }
        }
        continue
    }
    if {[slew $pin] > [lindex $register_slew 0]} {
        set register_slew [list [slew $pin] [get_full_name $pin]]
    }
    dict set top [get_full_name $cell] [expr {[arrival $pin] - $root}]
}
foreach pin [all_registers -clock [get_clocks pclk] -clock_pins] {
    if {[slew $pin] > [lindex $register_slew 0]} {
        set register_slew [list [slew $pin] [get_full_name $pin]]
    }
}

lassign [stats [dict values $top]] count low mean high
puts [format "figure %s top_registers %d min %.1f mean %.1f max %.1f ps from the clk pin" $corner $count $low $mean $high]
set top_mean $mean
set top_count $count
lassign [stats $macro_times] count low macro_mean high
puts [format "figure %s register_file_clock_pins %d min %.1f mean %.1f max %.1f ps" $corner $count $low $macro_mean $high]

# partition clock pins and their registers
set pins [dict create]
foreach partition {u_part0 u_part1 u_part2 u_part3} {
    dict set pins $partition [expr {[arrival [get_pins $partition/clk]] - $root}]
}
set pin_times [dict values $pins]
set part_mean [expr {[tcl::mathop::+ {*}$pin_times] / 4.0 + $part_latency}]
puts [format "figure %s partition_pins %s spread %.1f ps" $corner \
    [join [lmap {name time} $pins {format "%s %.1f" $name $time}] ", "] \
    [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]]
puts [format "figure %s partition_registers mean %.1f ps (view %.1f to %.1f ps from the pin)" $corner $part_mean \
    $insertion(min) $insertion(max)]
set all_mean [expr {($top_mean * $top_count + $part_mean * 4 * $part_registers) / ($top_count + 4.0 * $part_registers)}]
puts [format "figure %s all_registers mean %.1f ps (%d top, 4 x %d partition), top against partitions %+.1f ps" $corner \
    $all_mean $top_count $part_registers [expr {$top_mean - $part_mean}]]

# The top's registers on port paths: its own ports and both ends of every hop into or out of a partition.
# Paths bounded only by set_max_delay (the asynchronous resets) are left out. get_fanin and get_fanout
# stop on the partitions' pins, so the registers are taken from the paths themselves.
proc path_cells {side args} {
    set cells {}
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 100000] {
        if {[$path is_path_delay]} continue
        lappend cells [get_full_name [get_cells -of_objects [get_property $path $side]]]
    }
    return $cells
}
set part_inputs {}
set part_outputs {}
foreach partition {u_part0 u_part1 u_part2 u_part3} {
    lappend part_outputs {*}[get_pins -filter "direction == output" $partition/*]
    foreach pin [get_pins -filter "direction == input" $partition/*] {
        if {[get_name $pin] ne "clk"} {
            lappend part_inputs $pin
        }
    }
}
set ends [concat [path_cells endpoint -from [all_inputs -no_clocks]] [path_cells endpoint -through $part_outputs] \
    [path_cells startpoint -to [all_outputs]] [path_cells startpoint -to $part_inputs]]
set offs {}
foreach name [lsort -unique $ends] {
    if {[dict exists $top $name]} {
        lappend offs [list $name [expr {[dict get $top $name] - $top_mean}]]
    }
}
set offs [lsort -unique -index 0 $offs]
set worst [lindex [lsort -real -decreasing -index 1 [lmap entry $offs {list [lindex $entry 0] [expr {abs([lindex $entry 1])}]}]] 0]
set values [lmap entry $offs {lindex $entry 1}]
puts [format "figure %s port_registers %d from %+.1f to %+.1f ps off the top's mean, worst %s" $corner [llength $offs] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [lindex $worst 0]]

# slews and slack
puts [format "figure %s register_clock_slew %.1f ps at %s" $corner {*}$register_slew]
puts [format "figure %s register_file_clock_slew %.1f ps at %s" $corner {*}$macro_slew]
puts [format "figure %s setup %.1f ps, hold %.1f ps (func)" $corner [worst_slack -max] [worst_slack -min]]
foreach check {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $check -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    puts [format "figure %s worst_%s %.1f ps, %s to %s" $corner $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# clock cells below the central driver that are not SLVT
set walk [list [get_nets -of_objects [get_pins clk_central_driver/Y]]]
set cells 0
set other {}
while {[llength $walk]} {
    set net [lindex $walk 0]
    set walk [lrange $walk 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![string match BUF* $master] && ![string match ICG* $master]} continue
        incr cells
        if {![string match *_SL $master]} {
            lappend other "[get_full_name $cell] ($master)"
        }
        lappend walk {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
}
puts [format "figure %s clock_cells_below_central_driver %d, not SLVT %d %s" $corner $cells [llength $other] [lrange $other 0 4]]
