# Store macros along the partition's north edge
#
# The two rows of the store sit in the north corners with their pins (all on one side) facing each
# other across the test logic. The placement is mirror-symmetric, so both read paths have the same
# length to the compare in the middle.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set stores {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend stores [$inst getName]
    }
}
set stores [lsort -dictionary $stores]
if {[llength $stores] != 2} {
    utl::error FLW 903 "Expected two fakeram_256x64 store macros, found [llength $stores]"
}

# The M4 pins land on track when the macro's origin is a multiple of 48 nm.
set master [[$block findInst [lindex $stores 0]] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set y [expr {(([$core yMax] - $height) / 48) * 48}]

# pins on the east side
place_macro -macro_name [lindex $stores 0] -orientation MY \
    -location [list [expr {double([$core xMin]) / $micron}] [expr {double($y) / $micron}]]

# pins on the west side
place_macro -macro_name [lindex $stores 1] -orientation R0 \
    -location [list [expr {double([$core xMax] - $width) / $micron}] [expr {double($y) / $micron}]]
