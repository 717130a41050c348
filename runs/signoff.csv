name,figure,value
zls_part,bench_store_latency_cycles,5
zls_part,cell_area_um2,3859.44
zls_part,core_area_um2,8988.74
zls_part,die_area_um2,9405.85
zls_part,excepted_endpoints,0
zls_part,exceptions,4
zls_part,hold_slack_ns,0.002068
zls_part,period_ns,1.111
zls_part,power_mw,15.9515
zls_part,setup_slack_ns,0.00308
zls_part,synth_cells,20997
zls_part,timed_endpoints,23870
zls_part,wire_length_um,169380
zls_top,bench_single_quads_per_kcycle,500
zls_top,bench_spread_quads_per_kcycle,1000
zls_top,cell_area_um2,3997.72
zls_top,core_area_um2,52348
zls_top,die_area_um2,53747.7
zls_top,excepted_endpoints,3932
zls_top,exceptions,16
zls_top,hold_slack_ns,0.009003
zls_top,max_delays_ns,11.111
zls_top,period_ns,1.111
zls_top,power_mw,89.7157
zls_top,setup_slack_ns,0.035245
zls_top,synth_cells,19625
zls_top,timed_endpoints,24744
zls_top,wire_length_um,233630
