# After global routing at the top: a second hold repair on the final global routes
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
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
