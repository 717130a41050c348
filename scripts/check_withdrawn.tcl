#!/usr/bin/env tclsh
# Fails when a netlist names a withdrawn memory shape
# usage: check_withdrawn.tcl SHAPE NETLIST...

if {[llength $argv] < 2} {
    puts stderr "usage: check_withdrawn.tcl SHAPE NETLIST..."
    exit 2
}
set shape [lindex $argv 0]
set failed 0
foreach path [lrange $argv 1 end] {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "FAIL $path: missing or empty"
        set failed 1
        continue
    }
    set channel [open $path r]
    set number 0
    set hits 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp "\\m${shape}\\M" $line]} {
            if {$hits < 5} {
                puts "FAIL $path:$number: [string trim $line]"
            }
            incr hits
        }
    }
    close $channel
    if {$hits} {
        puts "FAIL $path: $hits line(s) name $shape"
        set failed 1
    } else {
        puts "ok   $path: $number lines, no $shape"
    }
}
exit $failed
