#!/usr/bin/env tclsh
# Scan shift simulation of a scan-inserted gate netlist through every chain (Icarus)
# usage: scan_shift.tcl -top zls_part -netlist NETLIST -chains TSV -out DIR
#        scan_shift.tcl -top zls_top -netlist NETLIST -chains TSV [-segments TSV] -part_netlist NETLIST -part_chains TSV
#            -out DIR
#        options: -period NS (10), -timeout S (900), -jobs N (2), -kit DIR ($FLOW_HOME/platforms/asap7/verilog/stdcell)

set repository [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
array set option [list -top "" -netlist "" -chains "" -segments "" -part_netlist "" -part_chains "" -out "" -period 10 \
    -timeout 900 -jobs 2 -kit $flow_home/platforms/asap7/verilog/stdcell -part_module zls_part]
foreach {key value} $argv {
    if {![info exists option($key)]} {
        puts "FAIL scan_shift: unknown option $key"
        exit 2
    }
    set option($key) $value
}

proc fail {text} {
    puts "FAIL scan_shift $::option(-top): $text"
    exit 1
}

foreach key {-top -netlist -chains -out} {
    if {$option($key) eq ""} {
        fail "$key is required"
    }
}
set hierarchical [expr {$option(-part_chains) ne ""}]
if {$hierarchical != ($option(-part_netlist) ne "")} {
    fail "-part_chains and -part_netlist go together"
}
foreach key {-netlist -chains -segments -part_netlist -part_chains} {
    set path $option($key)
    if {$path ne "" && (![file isfile $path] || [file size $path] == 0)} {
        fail "$key $path is missing or empty"
    }
}
foreach tool {iverilog vvp timeout sh} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not on PATH"
    }
}
set start [clock seconds]

# Netlist reading
# Each module gets its ports (name and width) and its instances, keyed by the plain name with the master and the
# name as written in the netlist, which is a Verilog escaped identifier wherever the name has brackets or dots.
proc read_netlist {path} {
    global modules
    set channel [open $path r]
    set module ""
    set keywords {module endmodule input output inout wire assign reg supply0 supply1 tri}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+([^\s(;]+)} $line -> name]} {
            set module $name
            dict set modules $module ports {}
            dict set modules $module instances {}
            dict set modules $module file $path
            continue
        }
        if {$module eq ""} continue
        if {[regexp {^\s*endmodule} $line]} {
            set module ""
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^\s;,]+)\s*;} $line -> \
                direction high low port]} {
            set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
            dict set modules $module ports $port [list $direction $width]
            continue
        }
        if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master written]} {
            if {$master in $keywords} continue
            set plain [string trimleft $written "\\"]
            dict set modules $module instances $plain [list $master $written]
        }
    }
    close $channel
    if {$module ne ""} {
        fail "$path ends inside module $module"
    }
}

# Chain file reading: one row per scan element, by chain and position, extra columns ignored.
proc read_chains {path} {
    set channel [open $path r]
    set header [split [string trimright [gets $channel] "\r"] "\t"]
    set columns {}
    foreach column {chain position instance} {
        set index [lsearch -exact $header $column]
        if {$index < 0} {
            fail "$path has no column $column in its header ($header)"
        }
        lappend columns $index
    }
    set rows {}
    set number 1
    while {[gets $channel line] >= 0} {
        incr number
        if {[string trim $line] eq ""} continue
        set fields [split [string trimright $line "\r"] "\t"]
        lassign [lmap index $columns {lindex $fields $index}] chain position instance
        if {![string is integer -strict $chain] || ![string is integer -strict $position] || $instance eq ""} {
            fail "$path:$number: cannot read the row '$line'"
        }
        dict lappend rows $chain [list $position [regsub -all {\\(.)} $instance {\1}]]
    }
    close $channel
    if {[dict size $rows] == 0} {
        fail "$path has no chain rows"
    }
    dict for {chain list} $rows {
        set list [lsort -integer -index 0 $list]
        set expected 0
        foreach row $list {
            if {[lindex $row 0] != $expected} {
                fail "$path: chain $chain has position [lindex $row 0] where $expected was expected"
            }
            incr expected
        }
        dict set rows $chain [lmap row $list {lindex $row 1}]
    }
    return $rows
}

# The flops of one chain file in shift order, each as the path below the bench's dut and its written name.
# A scan flop of the module must be on exactly one chain.
proc module_chains {module path} {
    global modules
    if {![dict exists $modules $module]} {
        fail "no module $module in the netlists"
    }
    set chains {}
    set seen {}
    dict for {chain names} [read_chains $path] {
        set flops {}
        foreach name $names {
            if {![dict exists $modules $module instances $name]} {
                fail "$path: chain $chain names $name, which is not an instance of $module"
            }
            if {[dict exists $seen $name]} {
                fail "$path: $name is on chains [dict get $seen $name] and $chain"
            }
            dict set seen $name $chain
            lassign [dict get $modules $module instances $name] master written
            if {[string match SDF* $master]} {
                lappend flops $written
            } elseif {![regexp {^D[HL]Lx} $master]} {
                fail "$path: chain $chain element $name is a $master, neither a scan flop nor a latch"
            }
        }
        dict set chains $chain $flops
    }
    set missing {}
    dict for {name entry} [dict get $modules $module instances] {
        if {[string match SDF* [lindex $entry 0]] && ![dict exists $seen $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] scan flops of $module are on no chain in $path, first [lindex $missing 0]"
    }
    return $chains
}

set modules {}
read_netlist $option(-netlist)
if {$hierarchical} {
    read_netlist $option(-part_netlist)
}
if {![dict exists $modules $option(-top)]} {
    fail "$option(-netlist) has no module $option(-top)"
}
set ports [dict get $modules $option(-top) ports]
foreach port {scan_in scan_out scan_en} {
    if {![dict exists $ports $port]} {
        fail "$option(-top) has no port $port"
    }
}
set chain_count [lindex [dict get $ports scan_in] 1]
if {[lindex [dict get $ports scan_out] 1] != $chain_count} {
    fail "scan_in and scan_out differ in width"
}

# Chain files
set top_chains [module_chains $option(-top) $option(-chains)]
set part_chains {}
set partitions {}
if {$hierarchical} {
    set part_chains [module_chains $option(-part_module) $option(-part_chains)]
    dict for {name entry} [dict get $modules $option(-top) instances] {
        if {[lindex $entry 0] eq $option(-part_module)} {
            dict set partitions $name [lindex $entry 1]
        }
    }
    if {[dict size $partitions] == 0} {
        fail "$option(-top) has no instance of $option(-part_module)"
    }
}
set part_width [dict size $part_chains]

# Chain layout
# At the top, chain k passes chain k%4 of partition k/4 first, then a lockup latch and the top's own flops. A segment
# file from the stitching, where one is given, states each chain's layout instead and is held to the chain file.
set layout {}
if {$option(-segments) ne ""} {
    set channel [open $option(-segments) r]
    set header [split [string trimright [gets $channel] "\r"] "\t"]
    set columns [lmap column {chain segment name flops} {lsearch -exact $header $column}]
    if {-1 in $columns} {
        fail "$option(-segments) lacks one of the columns chain, segment, name, flops ($header)"
    }
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} continue
        set fields [split [string trimright $line "\r"] "\t"]
        lassign [lmap index $columns {lindex $fields $index}] chain kind name count
        switch -- $kind {
            partition {
                if {![regexp {^([^/]+)/scan_in\[(\d+)\]$} $name -> instance part_chain]} {
                    fail "$option(-segments): cannot read the partition segment '$name'"
                }
                dict lappend layout $chain [list partition $instance $part_chain]
            }
            lockup {
                set instance [regsub -all {\\(.)} $name {\1}]
                if {![dict exists $modules $option(-top) instances $instance] ||
                        ![regexp {^D[HL]Lx} [lindex [dict get $modules $option(-top) instances $instance] 0]]} {
                    fail "$option(-segments): chain $chain has no lockup latch $name in $option(-top)"
                }
            }
            flops {
                set listed [expr {[dict exists $top_chains $chain] ? [llength [dict get $top_chains $chain]] : 0}]
                if {$count != $listed} {
                    fail "$option(-segments): chain $chain has $count top flops, $option(-chains) lists $listed"
                }
                dict lappend layout $chain [list flops]
            }
            default {
                fail "$option(-segments): cannot read the row '$line'"
            }
        }
    }
    close $channel
} else {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {$hierarchical && $chain < $part_width * [dict size $partitions]} {
            dict lappend layout $chain [list partition u_part[expr {$chain / $part_width}] \
                [expr {$chain % $part_width}]]
        }
        dict lappend layout $chain [list flops]
    }
}

set chains {}
set segments {}
set used {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $layout $chain]} {
        fail "$option(-segments) has no chain $chain"
    }
    set flops {}
    set segment ""
    set own [expr {[dict exists $top_chains $chain] ? [llength [dict get $top_chains $chain]] : 0}]
    foreach part [dict get $layout $chain] {
        if {[lindex $part 0] eq "flops"} {
            if {$own} {
                lappend flops {*}[dict get $top_chains $chain]
                set own 0
            }
            continue
        }
        lassign $part -> instance part_chain
        if {![dict exists $partitions $instance] || ![dict exists $part_chains $part_chain]} {
            fail "chain $chain: no chain $part_chain of a partition $instance"
        }
        if {[dict exists $used $instance:$part_chain]} {
            fail "chain $chain: $instance chain $part_chain is on chain [dict get $used $instance:$part_chain] too"
        }
        dict set used $instance:$part_chain $chain
        set prefix "[dict get $partitions $instance]."
        lappend flops {*}[lmap flop [dict get $part_chains $part_chain] {string cat $prefix $flop}]
        append segment "$instance:$part_chain"
    }
    if {$own} {
        fail "$option(-segments) leaves out the $own flops that $option(-chains) lists on chain $chain"
    }
    if {[llength $flops] == 0} {
        fail "chain $chain has no scan flops"
    }
    dict set chains $chain $flops
    dict set segments $chain $segment
}
if {[dict size $used] != $part_width * [dict size $partitions]} {
    fail "[expr {$part_width * [dict size $partitions] - [dict size $used]}] partition chains are on no top chain"
}
dict for {chain flops} $top_chains {
    if {$chain < 0 || $chain >= $chain_count} {
        fail "$option(-chains) has chain $chain, but $option(-top) has $chain_count scan_in bits"
    }
}

# Cell models
# The library's combinational files and placeholders, this bench's sequential cells and the SRAM models. Only
# RVT has Verilog in the kit, so a cell of another threshold voltage is simulated as its RVT twin.
set kit_files [lsort [glob -nocomplain -directory $option(-kit) asap7sc7p5t_*_RVT_*.v]]
set kit_files [lsearch -all -inline -not -glob $kit_files *_SEQ_*]
if {[llength $kit_files] < 4 || ![file isfile $option(-kit)/empty.v]} {
    fail "the cell models are not in $option(-kit)"
}
set model_files [concat $kit_files [list $option(-kit)/empty.v $repository/tb/scan/scan_cells.v] \
    [lsort [glob -nocomplain -directory $repository/tb/macros *.sv]]]
set defined {}
set texts {}
foreach path $model_files {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    foreach {-> name} [regexp -all -inline -line {^\s*(?:module|primitive)\s+(\w+)} $text] {
        dict set defined $name $path
    }
    dict set texts $path $text
}
dict for {module entry} $modules {
    dict set defined $module [dict get $entry file]
}

file mkdir $option(-out)
set folder [file normalize $option(-out)]
set twins {}
set unknown {}
dict for {module entry} $modules {
    dict for {name instance} [dict get $entry instances] {
        set master [lindex $instance 0]
        if {[dict exists $defined $master]} continue
        if {[regexp {^(\w+_ASAP7_75t_)(L|SL)$} $master -> stem]} {
            set twin ${stem}R
            if {[dict exists $defined $twin]} {
                set text [dict get $texts [dict get $defined $twin]]
                if {[regexp -indices -line "^\\s*module\\s+$twin\\M" $text head]} {
                    set first [lindex $head 0]
                    set last [expr {[string first endmodule $text $first] + [string length endmodule] - 1}]
                    set body [string range $text $first $last]
                    append twins [regsub "module\\s+$twin\\M" $body "module $master"] "\n"
                    dict set defined $master $folder/vt_twins.v
                    continue
                }
            }
        }
        dict set unknown $master $name
    }
}
if {[dict size $unknown]} {
    fail "no model for [join [dict keys $unknown] {, }]"
}
set channel [open $folder/vt_twins.v w]
puts $channel "// RVT models renamed for the other threshold voltages, written by scripts/scan_shift.tcl"
puts -nonewline $channel $twins
close $channel

# Bench inputs
# Every chain shifts its own PRBS31 sequence, long enough that after the longest chain has flushed a sequence
# longer than that chain still comes out.
set longest [tcl::mathfunc::max {*}[lmap {chain flops} $chains {llength $flops}]]
set cycles [expr {2 * $longest + 64}]
set snapshots 24
set sent {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set register [expr {(0x2545F491 * ($chain + 1)) & 0x7FFFFFFF}]
    set bits ""
    for {set cycle 0} {$cycle < $cycles} {incr cycle} {
        set bit [expr {(($register >> 30) ^ ($register >> 27)) & 1}]
        set register [expr {(($register << 1) | $bit) & 0x7FFFFFFF}]
        append bits $bit
    }
    dict set sent $chain $bits
}

# The chains are shared out among the simulator runs. A run shifts zeros into the chains that it does not check, so
# that their flops stay still and the logic behind them costs little.
set groups [expr {max(1, min($option(-jobs), $chain_count))}]
for {set group 0} {$group < $groups} {incr group} {
    set channel [open $folder/stimulus_$group.mem w]
    for {set cycle 0} {$cycle < $cycles} {incr cycle} {
        set word ""
        for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
            if {$chain % $groups == $group} {
                append word [string index [dict get $sent $chain] $cycle]
            } else {
                append word 0
            }
        }
        puts $channel $word
    }
    close $channel
}

# design instance: clocks in phase, resets released, test mode and shift on, other inputs low
set channel [open $folder/scan_dut.svh w]
puts $channel "// written by scripts/scan_shift.tcl"
set connections {}
dict for {port entry} $ports {
    lassign $entry direction width
    switch -glob -- $direction,$port {
        input,clk - input,pclk { set signal clk }
        input,rst_n - input,presetn { set signal "1'b1" }
        input,test_mode { set signal test_mode }
        input,scan_en { set signal scan_en }
        input,scan_in { set signal scan_in }
        output,scan_out { set signal scan_out }
        input,* { set signal "${width}'d0" }
        default { set signal "" }
    }
    lappend connections "    .$port\($signal\)"
}
puts $channel "  $option(-top) dut (\n[join $connections ",\n"]\n  );"
close $channel

set channel [open $folder/scan_state.svh w]
puts $channel "// written by scripts/scan_shift.tcl"
dict for {chain flops} $chains {
    set index 0
    foreach flop $flops {
        puts $channel "    \$fdisplay(state, \"%0d $chain $index %b\", cycle, dut.$flop .QN);"
        incr index
    }
}
close $channel

# Compile and run
set compile_log $folder/compile.log
set command [list iverilog -g2012 -o $folder/scan_shift.vvp -s scan_shift_tb -I $folder \
    -Pscan_shift_tb.CHAINS=$chain_count -Pscan_shift_tb.CYCLES=$cycles \
    -Pscan_shift_tb.SNAPSHOTS=$snapshots -Pscan_shift_tb.PERIOD=$option(-period) \
    $repository/tb/scan/scan_shift_tb.sv $folder/vt_twins.v {*}$model_files $option(-netlist)]
if {$hierarchical} {
    lappend command $option(-part_netlist)
}
if {[catch {exec {*}$command > $compile_log 2>@1}]} {
    puts [exec tail -20 $compile_log]
    fail "iverilog failed, see $compile_log"
}
set runs ""
for {set group 0} {$group < $groups} {incr group} {
    file delete $folder/response_$group.txt $folder/state_$group.txt $folder/status_$group
    append runs "(timeout $option(-timeout) vvp -n $folder/scan_shift.vvp +stimulus=$folder/stimulus_$group.mem\
        +response=$folder/response_$group.txt +state=$folder/state_$group.txt > $folder/run_$group.log 2>&1;\
        echo \$? > $folder/status_$group) &\n"
}
append runs "wait\n"
exec sh -c $runs
for {set group 0} {$group < $groups} {incr group} {
    set run_log $folder/run_$group.log
    set status [expr {[file isfile $folder/status_$group] ? [string trim [exec cat $folder/status_$group]] : "none"}]
    if {$status ne "0"} {
        puts [exec tail -20 $run_log]
        fail "vvp exited with status $status (124 is a time-out after $option(-timeout) s), see $run_log"
    }
    if {![regexp {scan_shift_tb: \d+ cycles on \d+ chains done} [exec cat $run_log]]} {
        fail "the bench did not finish, see $run_log"
    }
}

# Response
# After a chain of N flops has flushed, scan_out in cycle t is scan_in of cycle t - N, inverted when N is odd.
set received {}
for {set group 0} {$group < $groups} {incr group} {
    set channel [open $folder/response_$group.txt r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[llength $lines] != $cycles} {
        fail "$folder/response_$group.txt has [llength $lines] lines, $cycles expected"
    }
    foreach line $lines {
        if {[string length $line] != $chain_count} {
            fail "$folder/response_$group.txt: cannot read '$line'"
        }
        for {set chain $group} {$chain < $chain_count} {incr chain $groups} {
            dict append received $chain [string index $line end-$chain]
        }
    }
}

proc invert {bits} {
    return [string map {0 1 1 0} $bits]
}

# The first delay and polarity at which scan_out follows scan_in to the end of the run, over at least 64 cycles.
proc measure {in out} {
    set cycles [string length $out]
    for {set delay 0} {$delay <= $cycles - 64} {incr delay} {
        set tail [string range $out $delay end]
        if {![regexp {^[01]+$} $tail]} continue
        set head [string range $in 0 end-$delay]
        if {$tail eq $head} {
            return [list $delay 0]
        }
        if {$tail eq [invert $head]} {
            return [list $delay 1]
        }
    }
    return {}
}

set report {}
dict for {chain flops} $chains {
    set length [llength $flops]
    set inverted [expr {$length % 2}]
    set in [dict get $sent $chain]
    set out [dict get $received $chain]
    set tail [string range $out $length end]
    set head [string range $in 0 end-$length]
    set expected $head
    set polarity "not inverted"
    if {$inverted} {
        set expected [invert $head]
        set polarity inverted
    }
    set result ok
    if {[regexp -indices {[^01]} $tail position]} {
        set cycle [expr {[lindex $position 0] + $length}]
        puts "FAIL chain $chain: scan_out is [string index $out $cycle] in cycle $cycle, after $length flops have flushed"
        set result fail
    } elseif {$tail ne $expected} {
        set first [lsearch -exact [lmap a [split $tail ""] b [split $expected ""] {expr {$a ne $b}}] 1]
        puts "FAIL chain $chain: scan_out differs from scan_in $length cycles earlier ($polarity) from cycle [expr {$first + $length}]"
        set result fail
    } elseif {![string match *0* $tail] || ![string match *1* $tail]} {
        puts "FAIL chain $chain: scan_out never takes both values"
        set result fail
    }
    if {$result eq "fail"} {
        set measured [measure $in $out]
        if {[llength $measured]} {
            lassign $measured delay flipped
            puts "FAIL chain $chain: measured [expr {$flipped ? "inverted" : "not inverted"}] after $delay cycles,\
                the chain file gives $length flops ($polarity)"
        } else {
            puts "FAIL chain $chain: scan_out follows scan_in at no delay"
        }
    }
    dict set report $chain [list $length $polarity [string length $tail] $result]
}

# Flop states: after the edge of cycle k, flop i holds scan_in of cycle k - i, inverted i + 1 times. A flop out of
# its place in the chain file holds another sequence in most of the last cycles.
set total [tcl::mathop::+ 0 {*}[lmap {chain flops} $chains {llength $flops}]]
set wrong {}
for {set group 0} {$group < $groups} {incr group} {
    set channel [open $folder/state_$group.txt r]
    set state_lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[llength $state_lines] != $total * $snapshots} {
        fail "$folder/state_$group.txt has [llength $state_lines] flop states, [expr {$total * $snapshots}] expected"
    }
    foreach line $state_lines {
        if {![regexp {^(\d+) (\d+) (\d+) (\S)$} $line -> cycle chain index value]} {
            fail "$folder/state_$group.txt: cannot read '$line'"
        }
        if {$chain % $groups != $group} continue
        set bit [string index [dict get $sent $chain] [expr {$cycle - $index}]]
        if {$index % 2 == 0} {
            set bit [expr {1 - $bit}]
        }
        if {$value ne $bit} {
            dict set wrong $chain $index 1
        }
    }
}
dict for {chain indices} $wrong {
    set positions [lsort -integer [dict keys $indices]]
    set first [lindex $positions 0]
    puts "FAIL chain $chain: [llength $positions] of [llength [dict get $chains $chain]] flops are not where the\
        chain file places them, first position $first ([lindex [dict get $chains $chain] $first])"
    dict set report $chain [lreplace [dict get $report $chain] end end fail]
}

# Summary
puts [format "%-6s %-12s %7s %-13s %9s %s" chain partition flops scan_out compared result]
dict for {chain entry} $report {
    lassign $entry length polarity compared result
    set segment [dict get $segments $chain]
    puts [format "%-6s %-12s %7d %-13s %9d %s" $chain [expr {$segment eq "" ? "-" : $segment}] $length $polarity \
        $compared $result]
}
set elapsed [expr {[clock seconds] - $start}]
set failed [llength [lmap {chain entry} $report {expr {[lindex $entry end] eq "fail" ? 1 : [continue]}}]]
if {$failed} {
    puts "FAIL scan_shift $option(-top): $failed of $chain_count chains failed, $cycles cycles, $elapsed s"
    exit 1
}
puts "PASS scan_shift $option(-top): $chain_count chains, $total flops, $cycles cycles at $option(-period) ns\
    in $groups runs, $elapsed s"
