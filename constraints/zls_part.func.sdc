# zls_part, functional mode (ps, fF)

# clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test pins
# Scan enable and test mode are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# chain ports
# Each crossing between partitions, or between a partition and the top, is one register-to-register
# hop through a channel of at most 10 um. Of the 1076 ps that setup uncertainty leaves, each side keeps
# 400 ps inside its partition, and the channel and the clock skew between the two trees get 276 ps.
# The outside of every chain port is therefore 1111 - 400 = 711 ps.
set chain_inputs [get_ports -filter "direction == input" {dispatch_in_* return_in_* return_out_*}]
set chain_outputs [get_ports -filter "direction == output" {dispatch_out_* return_in_* return_out_*}]
set_input_delay {*}$outside -max 711 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 711 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# reset and partition number
# rst_n is a registered copy of the synchronized core reset, and part_id is tied at the top.
set_input_delay {*}$outside -max 711 [get_ports {rst_n part_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n part_id*}]

# scan ports
set_input_delay {*}$outside -max 711 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
# A scan output feeds the top's lockup latch, which is open while clk is low, so the functional hop has half
# a period, not a whole one. The partition keeps 250 ps of it, from its mean clock arrival to the pin, and the
# top keeps the rest for its wire, the latch's setup and the uncertainty.
set_output_delay {*}$outside -max 861 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
