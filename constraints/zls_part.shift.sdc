# zls_part, scan shift mode (ps, fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test pins
# The chains shift with test mode on, so every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The store macros have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports
# The tester drives and samples the chains 4 ns away from the shift clock's edge.
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset and partition number
set_input_delay {*}$outside -max 711 [get_ports {rst_n part_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n part_id*}]

# chain ports
set chain_inputs [get_ports -filter "direction == input" {dispatch_in_* return_in_* return_out_*}]
set chain_outputs [get_ports -filter "direction == output" {dispatch_out_* return_in_* return_out_*}]
set_input_delay {*}$outside -max 711 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 711 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs
