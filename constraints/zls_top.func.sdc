# zls_top, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# test pins
# Scan enable and test mode are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The payload register files have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# chains 0 to 15 shift on clk, 16 and 17 on pclk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# export
set_input_delay {*}$core -max 445 [get_ports {exp_valid exp_data*}]
set_input_delay {*}$core -min 0 [get_ports {exp_valid exp_data*}]
set_output_delay {*}$core -max 445 [get_ports exp_ready]
set_output_delay {*}$core -min 0 [get_ports exp_ready]

# allocation
set_input_delay {*}$core -max 555 [get_ports {alloc_valid alloc_tile* alloc_quad*}]
set_input_delay {*}$core -min 0 [get_ports {alloc_valid alloc_tile* alloc_quad*}]
set_output_delay {*}$core -max 555 [get_ports {alloc_ready alloc_index*}]
set_output_delay {*}$core -min 0 [get_ports {alloc_ready alloc_index*}]

# invalidation
set_output_delay {*}$core -max 555 [get_ports inv_*]
set_output_delay {*}$core -min 0 [get_ports inv_*]

# tile port
set_input_delay {*}$core -max 500 [get_ports {tile_in_valid tile_in_data* tile_out_ready}]
set_input_delay {*}$core -min 0 [get_ports {tile_in_valid tile_in_data* tile_out_ready}]
set_output_delay {*}$core -max 500 [get_ports {tile_in_ready tile_out_valid tile_out_data*}]
set_output_delay {*}$core -min 0 [get_ports {tile_out_valid tile_in_ready tile_out_data*}]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {prdata* pready pslverr}]

# scan ports
# In functional operation the tester holds the scan ports still, so they get 10% of the period outside. The
# rest covers the wire from the west edge to the far partition's chain input.
set_input_delay {*}$core -max 111 [get_ports $clk_scan_in]
set_input_delay {*}$core -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$core -max 111 [get_ports $clk_scan_out]
set_output_delay {*}$core -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16] scan_out[17]}]

# resets
# Both resets are asynchronous at the pins and reach only their synchronizers' first stages, so each is
# bounded to one period of its clock, and hold is left to the synchronizer.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# crossings between clk and pclk
# Commit requests, acknowledges and status pass two-flop synchronizers, and the context registers are
# stable while they are copied. Each crossing is bounded to one clk period so that the bits of a word
# arrive together, and its hold check is dropped.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
