name,figure,value
zls_part,bench_store_latency_cycles,5
zls_part,cell_area_um2,3890.73
zls_part,core_area_um2,8988.74
zls_part,die_area_um2,9405.85
zls_part,excepted_endpoints,0
zls_part,exceptions,4
zls_part,hold_slack_ns,0.003957
zls_part,period_ns,1.111
zls_part,power_mw,15.5367
zls_part,setup_slack_ns,0.01554
zls_part,synth_cells,20997
zls_part,timed_endpoints,24020
zls_part,wire_length_um,171614
zls_top,bench_single_quads_per_kcycle,500
zls_top,bench_spread_quads_per_kcycle,1000
zls_top,cell_area_um2,3924.69
zls_top,core_area_um2,52348
zls_top,die_area_um2,53747.7
zls_top,excepted_endpoints,3932
zls_top,exceptions,16
zls_top,hold_slack_ns,0.001755
zls_top,max_delays_ns,11.111
zls_top,period_ns,1.111
zls_top,power_mw,87.2962
zls_top,setup_slack_ns,0.013592
zls_top,synth_cells,19625
zls_top,timed_endpoints,24744
zls_top,wire_length_um,218121
