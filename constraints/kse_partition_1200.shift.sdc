# Partition, scan shift mode, 1.2 GHz grade

# Clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

# Test controls
# Hold scan_en and scan_mode high: every register shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The accumulator banks have only a typical view, so they get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Reference points at the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Port budgets
# The top gives its own ports 4 ns in shift, and the scan path from its south
# edge to a partition adds up to about 250 ps, so every partition port takes
# 4.5 ns outside and keeps 5.47 ns.

# Ports on the core clock
set core_in [get_ports {grp_valid grp_first grp_last grp_load grp_digit[*] res_tready rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_out [get_ports {grp_ready res_tdata[*] res_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$clk_outside -max 4500 $core_in
set_input_delay {*}$clk_outside -min 0 $core_in
set_output_delay {*}$clk_outside -max 4500 $core_out
set_output_delay {*}$clk_outside -min 0 $core_out

# Ports on the ring clock
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[9] scan_in[10]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[9] scan_out[10]}]
set_input_delay {*}$ring_outside -max 4500 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4500 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Clock crossings
# Bound paths between the two clocks to one core period of the grade (833 ps, the bound that the specification holds every mode to) and drop their hold checks: no chain mixes the clocks, and the functional crossings are synchronizer inputs or qualified buses whose bits only need to stay close
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
