# The partition's database for its views: the routed database with the setup ECO's threshold-voltage swaps
# usage: ZLS_IN=6_final.odb ZLS_SWAPS=swaps.tsv ZLS_OUT=6_views.odb openroad -exit -no_init views_swaps.tcl
#
# A swap keeps the cell's footprint and pins, so the routed wiring and its extracted parasitics stand as they
# are. The ECO's own database is read back from its DEF, and the fast view written from it differed from the
# routed database's in 3,019 lines, against 610 with the swaps made here (run part_eco_3), so the swaps are
# made here instead.
foreach name {ZLS_IN ZLS_SWAPS ZLS_OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL views_swaps: $name is not set"
        exit 1
    }
}
if {![file isfile $::env(ZLS_SWAPS)]} {
    puts "FAIL views_swaps: no file $::env(ZLS_SWAPS)"
    exit 1
}
set file [open $::env(ZLS_SWAPS)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

# count line, then one swap a line
if {![regexp {^# swaps ([0-9]+)$} [lindex $lines 0] -> expected]} {
    puts "FAIL views_swaps: $::env(ZLS_SWAPS) does not begin with its count line"
    exit 1
}
set swaps [lrange $lines 1 end]
if {[llength $swaps] != $expected} {
    puts "FAIL views_swaps: $::env(ZLS_SWAPS) counts $expected swaps and holds [llength $swaps] lines"
    exit 1
}

read_db $::env(ZLS_IN)
set block [ord::get_db_block]
foreach line $swaps {
    set fields [split $line "\t"]
    if {[llength $fields] != 3} {
        puts "FAIL views_swaps: unparsed line \"$line\" in $::env(ZLS_SWAPS)"
        exit 1
    }
    lassign $fields name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL views_swaps: no instance $name"
        exit 1
    }
    if {[[$inst getMaster] getName] ne $from} {
        puts "FAIL views_swaps: $name is [[$inst getMaster] getName], not $from"
        exit 1
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} {
        puts "FAIL views_swaps: no cell $to"
        exit 1
    }
    $inst swapMaster $master
}

# With no swap the routed database is written as it was read.
write_db $::env(ZLS_OUT)
puts "views_swaps: [llength $swaps] swaps made"
