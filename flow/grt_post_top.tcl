# After global routing at the top: a second hold repair, a setup repair and clock-pin slew on the final global routes
#
# The flow's repair after global routing is followed by legalization of its buffers and an incremental global
# route of the nets that they moved. In run top_route_3's first global route, 19 endpoints came out of that
# under the 15 ps hold margin, down to +8.0 ps (u_state_regs.u_core.g_context[5].state[102]/SI at FF), where
# the repair had left none. A second hold repair on those routes, with the same margins, brought all of them
# to the margin with 19 buffers (own session on that global-route database). The routes of the nets that this
# changes are brought up to date before the database is written, so detailed routing follows them.
estimate_parasitics -global_routing

repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Setup once more on the final routes. In run top_route_5 the flow's repair left setup at +20.4 ps (margin
# 20 ps); after its hold repair (720 buffers), their legalization, the incremental routes and the second hold
# repair, the flow read -9.0 ps (u_tile_port.u_write_fifo.ready, captured on the free registers' tree, whose
# branch nets have the slowest slews of the center). Buffers stay: most on such paths are hold buffers.
repair_timing_helper -setup -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Clock-pin slew: the tree stage sizes its leaf buffers on placement parasitics. In run top_route_3 the
# slowest register clock pin read 63.7 ps at SS here and 51.1 ps at TT at sign-off (limit 60 ps at TT); the
# next placement's tree read 79.0 ps at SS here, on 15 pins of one BUFx8 leaf of a pclk context register
# tree. Each driver of a register clock pin over 60 ps at SS on these parasitics becomes a BUFx16f (a first
# version went one size up at a time, and 4 of its 8 drivers needed a second step). The new cells are
# legalized and their nets routed again. This comes after the repairs: the resizer stopped on inconsistent
# parasitics (EST-0104) when it ran after the swap.
# The cost is hold: in run top_route_4 the swap took the worst hold at FF on these parasitics from +15.0 to
# +5.3 ps (scan inputs of u_state_regs.u_core's context registers, whose leaves were among those made stronger),
# and setup at SS from +18.6 to +10.1 ps (the register file u_payload1, whose clock buffer was one of them).
# Swapping through the database instead of the timer (swapMaster) gave the same EST-0104 in a trial session.
source [file join [file dirname [info script]] clock_pin_drivers.tcl]
set clock_slew_limit 60.0
set drivers [zls_slow_clock_pin_drivers $clock_slew_limit]
global_route -start_incremental
set upsized 0
dict for {name cell} $drivers {
    if {[get_property $cell ref_name] ne "BUFx16f_ASAP7_75t_R"} {
        replace_cell $cell BUFx16f_ASAP7_75t_R
        incr upsized
    }
}
detailed_placement
global_route -end_incremental
utl::info FLW 963 "Clock drivers of pins over $clock_slew_limit ps at SS: [dict size $drivers], $upsized made BUFx16f"
estimate_parasitics -global_routing

# A leaf whose wire makes the slew is cut in two halves (flow/clock_leaf_halves.tcl). Its limit lies 5 ps under
# the one above: on such a wire TT reads about as much as SS (73.4 against 77.9 ps on run record_1_0_preview's
# worst pin), so the SS figure here is all the margin there is against sign-off's 60 ps at TT. On that
# layout's global route twelve leaves had pins over 55 ps at SS, the worst at 77.4 ps.
source [file join [file dirname [info script]] clock_leaf_halves.tcl]
zls_halve_slow_leaves 55.0

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
