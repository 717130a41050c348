# Damages a stitched partition for scan_shift.tcl to reject: on chain 1 the flop in the middle is skipped, chain 2 is
# cut open in the middle, and two neighbours on chain 3 trade places in the chain file only. Chain 0 stays intact.
# usage: ZLS_ODB=good.odb ZLS_CHAINS=good.tsv ZLS_BAD_NETLIST=bad.v ZLS_BAD_CHAINS=bad.tsv \
#        openroad -exit -no_init tests/cases/scan_damage.tcl

read_db $::env(ZLS_ODB)
set block [ord::get_db_block]

set channel [open $::env(ZLS_CHAINS) r]
set header [gets $channel]
set rows {}
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] chain position instance
    dict lappend rows $chain $line
    dict set names $chain $position $instance
}
close $channel
foreach chain {1 2 3} {
    if {![dict exists $rows $chain] || [llength [dict get $rows $chain]] < 4} {
        puts "FAIL scan_damage: chain $chain is missing or too short in $::env(ZLS_CHAINS)"
        exit 1
    }
}
proc scan_input {chain position} {
    set inst [$::block findInst [dict get $::names $chain $position]]
    if {$inst eq "NULL"} {
        puts "FAIL scan_damage: no instance [dict get $::names $chain $position]"
        exit 1
    }
    return [$inst findITerm SI]
}

# chain 1: the flop after the middle one takes the middle one's scan input
set middle [expr {[llength [dict get $rows 1]] / 2}]
set skipped_net [[scan_input 1 $middle] getNet]
set next [scan_input 1 [expr {$middle + 1}]]
$next disconnect
$next connect $skipped_net
puts "scan_damage: chain 1 skips position $middle ([dict get $names 1 $middle])"

# chain 2: the middle flop's scan input left undriven
set middle [expr {[llength [dict get $rows 2]] / 2}]
set cut [scan_input 2 $middle]
$cut disconnect
$cut connect [odb::dbNet_create $block scan_damage_open]
puts "scan_damage: chain 2 is open at position $middle ([dict get $names 2 $middle])"

# chain 3: two neighbours swapped in the chain file
set middle [expr {[llength [dict get $rows 3]] / 2}]
set lines [dict get $rows 3]
set first [lindex $lines $middle]
set second [lindex $lines [expr {$middle + 1}]]
set first_fields [split $first "\t"]
set second_fields [split $second "\t"]
lset lines $middle [join [lreplace $first_fields 2 2 [lindex $second_fields 2]] "\t"]
lset lines [expr {$middle + 1}] [join [lreplace $second_fields 2 2 [lindex $first_fields 2]] "\t"]
dict set rows 3 $lines
puts "scan_damage: chain 3 lists positions $middle and [expr {$middle + 1}] swapped"

set channel [open $::env(ZLS_BAD_CHAINS) w]
puts $channel $header
dict for {chain lines} $rows {
    puts $channel [join $lines "\n"]
}
close $channel
file mkdir [file dirname $::env(ZLS_BAD_NETLIST)]
write_verilog $::env(ZLS_BAD_NETLIST)
