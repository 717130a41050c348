# Top pins by edge
#
# North, over the center: export, allocation and invalidation (M5 and M7).
# South, over the center: tile port (M5 and M7).
# West: APB, clocks, resets, test and scan (M4 and M6), in the lower half, next to the spine.

source [file join [file dirname [info script]] pin_util.tcl]
source [file join [file dirname [info script]] top_layout.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $micron}]
lassign [dict get [top_layout] center] center_left center_right

set north [pin_names {alloc_valid alloc_ready alloc_tile* alloc_quad* alloc_index* exp_valid exp_ready exp_data* inv_*}]
spread_pins $north north {M5 M7} [expr {$center_left + 1.0}] [expr {$center_right - 1.0}]

set south [pin_names {tile_in_valid tile_in_ready tile_in_data* tile_out_valid tile_out_ready tile_out_data*}]
spread_pins $south south {M5 M7} [expr {$center_left + 1.0}] [expr {$center_right - 1.0}]

set west [pin_names {clk rst_n test_mode scan_en scan_in* scan_out* pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
spread_pins $west west {M4 M6} 2.0 [expr {$die_height / 2}]
