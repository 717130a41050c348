name,figure,value
zls_part,bench_store_latency_cycles,5
zls_part,cell_area_um2,4301.22
zls_part,core_area_um2,8988.74
zls_part,die_area_um2,9405.85
zls_part,excepted_endpoints,0
zls_part,exceptions,4
zls_part,hold_slack_ns,0.003616
zls_part,period_ns,1.111
zls_part,power_mw,15.7855
zls_part,setup_slack_ns,0.005704
zls_part,synth_cells,20997
zls_part,timed_endpoints,23774
zls_part,wire_length_um,160346
