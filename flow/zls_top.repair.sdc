# zls_top, constraints for the flow's repair after the clock tree (ps, fF)

# Scan enable is left free here, unlike in the functional mode, so that the shift paths between
# neighbouring flops get hold repair too. Sign-off holds it in each mode.
source [file join [file dirname [info script]] .. constraints zls_top.func.sdc]
unset_case_analysis [get_ports scan_en]

# Hold margin on the clk inputs. Sign-off also times the shift mode, where test_mode changes which registers
# the mean clock arrival counts, and the inputs' reference register came 10 ps earlier at FF than in this mode
# (global route of run top_route_2: mean 442 against 452 ps, alloc_quad[4] to u_rob.allocated_position[4]
# 8.8 ps against 18.8 ps of hold slack). The repair therefore sees these inputs arrive 12 ps earlier.
set_input_delay {*}$core -min -12 [get_ports {exp_valid exp_data* alloc_valid alloc_tile* alloc_quad* tile_in_valid tile_in_data* tile_out_ready}]
set_input_delay {*}$core -min -12 [get_ports $clk_scan_in]
