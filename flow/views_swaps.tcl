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
read_db $::env(ZLS_IN)
set block [ord::get_db_block]
set count 0
set file [open $::env(ZLS_SWAPS)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign [split $line "\t"] name from to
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
    incr count
}
close $file
if {$count == 0} {
    puts "FAIL views_swaps: no swap in $::env(ZLS_SWAPS)"
    exit 1
}
write_db $::env(ZLS_OUT)
puts "views_swaps: $count swaps made"
