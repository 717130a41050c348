# Before global routing at the top: slew and hold margins for the resizer's repair after global routing,
# then the legalization wrapper of flow/off_blocks_top.tcl
#
# The repair after global routing left nets 7 to 9% over the 320 ps limit at SS on global-route
# parasitics (the repeaters of the prdata outputs, 348 and 343 ps, in run top_place_2), and the routed top
# read 0.42 ns on such a net in run top_route_1. The margin applies to this stage's repair only: set for every
# stage, 20% margins buffered the partitions' reset as a chain of 30 buffers (run top_place_2).
#
# A 10% margin was not enough (run top_route_2): the eight inner nets over the limit at sign-off had read 245
# to 306 ps here and read 320 to 421 ps on the routed wires, 1.13 to 1.72 times as much. They run along the
# spine beside many parallel nets, and the extraction gave, for the worst (net2511, 183 um to place3141/A),
# 39 fF of coupling against 9.8 fF to ground, more than the layer capacitance that this stage reads. A 25%
# margin repairs every net above 240 ps here, which takes in all eight.
set ::env(SLEW_MARGIN) 25

# Hold margin of this stage's repair: the routed top read hold 11 ps worse than global route on scan inputs
# (+8.5 ps against a 10 ps margin here, -2.3 ps at FF at sign-off, run top_route_2), as the registers' clock
# arrivals moved between global-route and routed parasitics (the free registers' tree by 7 ps against the
# gated registers' trees). A 20 ps margin, tried before run top_route_2's routing, was
# stopped at 2,225 buffers, most on scan paths.
set ::env(HOLD_SLACK_MARGIN) 15
source [file join [file dirname [info script]] off_blocks_top.tcl]

# Long wires get a repeater at least every 100 um before global routing, legalized at once. The margins above
# did not reach all of the spine's long nets: in run top_route_3 six pins read 329 to 413 ps at sign-off at
# SS, each at the end of a net 123 to 210 um long (repeaters of nets from the west pins along the spine, the
# scan input buffers that drive a partition's chain input, and a port buffer left on a former scan feed).
# Routed, such nets read 1.3 to 1.7 times the slew that global route had estimated (run top_route_2), so the
# repair is bounded by length here rather than by the estimate; 100 um is four fifths of the shortest of them.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length 100 -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
