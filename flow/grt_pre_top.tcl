# Before global routing at the top: a slew margin for the resizer's repair after global routing, then the
# legalization wrapper of flow/off_blocks_top.tcl
#
# The repair after global routing left nets 7 to 9% over the 320 ps limit at SS on global-route
# parasitics (the repeaters of the prdata outputs, 348 and 343 ps, in run top_place_2), and the routed top
# read 0.42 ns on such a net in run top_route_1. The margin applies to this stage's repair only: set for every
# stage, 20% margins buffered the partitions' reset as a chain of 30 buffers (run top_place_2).
set ::env(SLEW_MARGIN) 10
source [file join [file dirname [info script]] off_blocks_top.tcl]
