# After global routing at the top: a second hold repair and a setup repair on the final global routes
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
