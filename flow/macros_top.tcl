# Partitions in a row and the payload register files in the center
#
# u_part0 and u_part1 are mirrored (MY), so every partition's upstream edge faces the center and the
# chain pins of neighbours meet across a straight channel.

source [file join [file dirname [info script]] top_layout.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set layout [top_layout]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "zls_part"} {
        lappend partitions [$inst getName]
    }
}
if {[lsort $partitions] ne {u_part0 u_part1 u_part2 u_part3}} {
    utl::error FLW 906 "Expected partitions u_part0 to u_part3, found: $partitions"
}
foreach name {u_part0 u_part1 u_part2 u_part3} x [dict get $layout x] orientation {MY MY R0 R0} {
    place_macro -macro_name $name -orientation $orientation -location [list $x [dict get $layout y]]
}

# The payload register files stand side by side under the north edge of the center, between the export
# pins and the dispatch registers, with their pins (all on the west side) toward a 6 um gap each.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend memories [$inst getName]
    }
}
set memories [lsort -dictionary $memories]
if {[llength $memories] != 3} {
    utl::error FLW 907 "Expected three fakeregfile_128x64 payload macros, found [llength $memories]"
}
set master [[$block findInst [lindex $memories 0]] getMaster]
set memory_width [expr {double([$master getWidth]) / $micron}]
set memory_height [expr {double([$master getHeight]) / $micron}]
lassign [dict get $layout center] center_left center_right
set gap 6.0
set row_width [expr {3 * $memory_width + 3 * $gap}]
if {$row_width > $center_right - $center_left} {
    utl::error FLW 908 "The center ([format %.1f [expr {$center_right - $center_left}]] um) is narrower than the register files' row ([format %.1f $row_width] um)"
}
set core_top [expr {double([[$block getCoreArea] yMax]) / $micron}]
set y [expr {floor(($core_top - $memory_height) / 0.048) * 0.048}]
set x [expr {($center_left + $center_right - $row_width) / 2 + $gap}]
foreach name $memories {
    place_macro -macro_name $name -orientation R0 -location [list [expr {round($x / 0.054) * 0.054}] $y]
    set x [expr {$x + $memory_width + $gap}]
}
