# Flat timing of the routed top and partition netlists, one mode and one corner a session

source [file join [file dirname [info script]] timing_setup.tcl]

set started [clock seconds]
set mode [input ZLS_MODE]
set corner [input ZLS_CORNER]
set reports [input ZLS_REPORTS]
file mkdir $reports
foreach report [glob -nocomplain -directory $reports *.rpt] {
    file delete $report
}
puts "flat timing, mode $mode, corner $corner"

# design. The top's port budgets count from the registers that sign-off's session picks for
# at_mean_arrival (scripts/reference_registers.tcl), not from a register of the flat design's own mean,
# which counts the partitions' registers too: on the release run's layout that put alloc_valid's budget
# 54 ps later than sign-off's and read -1.7 ps at u_rob.port_count[7] (run release_1_0_try2).
set references [input ZLS_REFERENCES]
set chosen [read_references $references]
read_libraries
read_flat_design
read_referenced_constraints [input_file ZLS_SDC] $chosen $references $reports/constraints.sdc
set scopes [dict create top $env(ZLS_TOP_SPEF)]
foreach partition $partitions {
    dict set scopes $partition $env(ZLS_PART_SPEF)
}
check_annotation $reports/annotation.rpt $scopes

foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        fail "clock [get_name $clock] is not propagated"
    }
}

# whole design
set setup [ps [sta::worst_slack_cmd max]]
set setup_total [ps [sta::total_negative_slack_cmd max]]
set setup_failing [sta::endpoint_violation_count max]
set hold [ps [sta::worst_slack_cmd min]]
set hold_total [ps [sta::total_negative_slack_cmd min]]
set hold_failing [sta::endpoint_violation_count min]
foreach {side report} {max setup.rpt min hold.rpt} {
    keep_report $reports/$report {^Endpoint} {
        report_checks -path_delay $side -group_path_count 20 -format end -digits 1
    }
    keep_report $reports/$report {slack \((MET|VIOLATED)\)} {
        report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap input_pin fanout} -digits 1
    }
}
keep_report $reports/clocks.rpt {latency$} {
    report_clock_latency -digits 1
}

# chain hops
# The west chain runs from the top through u_part1 to u_part0 and the east chain from the top
# through u_part2 to u_part3. Each row is one neighbour pair, upstream first, and the hop crosses the
# downstream partition's upstream edge: its inputs there carry the hop downstream (operations and the
# ready of each return lane), its outputs carry it back upstream.
set neighbours {
    top     u_part1
    u_part1 u_part0
    top     u_part2
    u_part2 u_part3
}
set hops {}
foreach {upstream downstream} $neighbours {
    set edge [list $downstream/dispatch_in_* $downstream/return_out_*]
    lappend hops $upstream $downstream [get_pins -quiet -filter "direction == input" $edge]
    lappend hops $downstream $upstream [get_pins -quiet -filter "direction == output" $edge]
}

# Each partition registers the top's copy of the reset at its port, and in shift mode its chains
# end in the top's flops.
foreach partition $partitions {
    lappend hops top $partition [get_pins -quiet $partition/rst_n]
    if {$mode eq "shift"} {
        lappend hops $partition top [get_pins -quiet $partition/scan_out*]
    }
}

proc worst_across {pins side} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    return [lindex $ends 0]
}

set hop_setup ""
set hop_hold ""
set hop_faults 0
puts [format "%-18s %5s %10s %10s %10s  %s" hop pins "setup ps" "hold ps" "skew ps" "worst setup path"]
foreach {sender receiver pins} $hops {
    if {![llength $pins]} {
        fail "hop $sender to $receiver: no partition pin found"
    }
    set figures {}
    foreach side {max min} {
        set end [worst_across $pins $side]
        if {$end eq ""} {
            fail "hop $sender to $receiver: no $side path"
        }
        set start [get_full_name [[[$end path] start_path] pin]]
        set finish [get_full_name [$end pin]]
        if {[scope_of $start] ne $sender || [scope_of $finish] ne $receiver} {
            puts "FAIL hop $sender to $receiver: the worst $side path runs from $start to $finish"
            incr hop_faults
        }
        lappend figures [ps [$end slack]] [ps [$end clk_skew]] $start $finish
        keep_report $reports/hops.rpt {slack \((MET|VIOLATED)\)} [list report_checks -through $pins \
            -path_delay $side -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1]
    }
    lassign $figures setup_slack setup_skew setup_start setup_end hold_slack
    set hop_setup [expr {$hop_setup eq "" ? $setup_slack : min($hop_setup, $setup_slack)}]
    set hop_hold [expr {$hop_hold eq "" ? $hold_slack : min($hop_hold, $hold_slack)}]
    puts [format "%-18s %5d %10.1f %10.1f %10.1f  %s -> %s" "$sender > $receiver" [llength $pins] \
        $setup_slack $hold_slack $setup_skew $setup_start $setup_end]
}

# verdict
set faults $hop_faults
if {$setup < 0} {
    puts [format "FAIL setup: worst slack %.1f ps, %d failing endpoints" $setup $setup_failing]
    incr faults
}
if {$hold < 0} {
    puts [format "FAIL hold: worst slack %.1f ps, %d failing endpoints" $hold $hold_failing]
    incr faults
}
set verdict [expr {$faults ? "FAIL" : "PASS"}]
puts [format "%s flat %s %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps (hold TNS %.1f ps), hops setup %.1f ps, hold %.1f ps, %d cells, %d s" \
    $verdict $mode $corner $setup $setup_total $hold $hold_total $hop_setup $hop_hold $cell_count [expr {[clock seconds] - $started}]]
exit [expr {$faults ? 1 : 0}]
