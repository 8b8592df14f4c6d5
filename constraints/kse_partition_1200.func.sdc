# Partition, functional mode, 1.2 GHz grade

# Clocks
set clk_period 833
set ring_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Test controls
# Hold scan_en and scan_mode low: functional mode never shifts, and the resets come from the top's synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Port budgets from the top's floorplan
#
# Every port is registered on both sides. The top drives grp_* from one
# register stage in the centre column, 60 to 100 um from the partition's
# spine-facing pins, on M6 over the input buffers, and drives res_tready,
# rst_n and the ring from registers beside the spine. Figures are ASAP7 RVT
# at SS, with 100 um of M6 at 11.9 ohm and 0.176 fF per um.
#
#   input, top side:  SDFHx4 clock to QN 77, BUFx6f into 100 um of M6 51,
#                     wire 12, OCV 7, register skew 30           about 177 ps
#   input, own side:  input buffer 49, setup 42, OCV 5            about  96 ps
#   output, own side: clock to QN 77, output buffer 51, OCV 6     about 134 ps
#   output, top side: wire 12, buffer 49, result mux 85, setup 42,
#                     OCV 9, register skew 30                     about 227 ps
#
# At the 1.06 GHz grade's 943 ps, with 30 ps of uncertainty, inputs leave
# 640 ps and outputs 552 ps of the period spare. Half of it goes to each side,
# which puts the outside share at 497 and 503 ps: 500 ps on every core port.
# The outside share is the top's delay and does not scale with the period, so
# at 833 ps the partition keeps 303 ps, against about 96 ps needed on inputs
# and 134 ps on outputs. The scan ports pass straight through the top to its south edge,
# up to 220 um and about 250 ps away, so they take the top's own budget plus
# that: at 943 ps 377 + 250 ps, rounded up to 650 ps. The top's share is 40%
# of the period, so at 833 ps it is 333 + 250 ps, rounded up to 600 ps, which
# leaves 203 ps inside, on the core chains, and 4.25 ns,
# rounded up to 4.5 ns, on the ring chains. The ring ports take the top's
# 4 ns, which leaves both sides over 5 ns.

# Group broadcast and result drain
set core_in [get_ports {grp_valid grp_first grp_last grp_load grp_digit[*] res_tready rst_n}]
set core_out [get_ports {grp_ready res_tdata[*] res_tvalid}]
set_input_delay {*}$clk_outside -max 500 $core_in
set_input_delay {*}$clk_outside -min 0 $core_in
set_output_delay {*}$clk_outside -max 500 $core_out
set_output_delay {*}$clk_outside -min 0 $core_out

# Register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Scan ports, chains 0 to 8 on clk and 9 and 10 on ring_clk
set core_test_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$clk_outside -max 600 $core_test_in
set_input_delay {*}$clk_outside -min 0 $core_test_in
set_output_delay {*}$clk_outside -max 600 $core_test_out
set_output_delay {*}$clk_outside -min 0 $core_test_out
set_input_delay {*}$ring_outside -max 4500 [get_ports {scan_in[9] scan_in[10]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[9] scan_in[10]}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {scan_out[9] scan_out[10]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[9] scan_out[10]}]

# Clock crossings
# Bound paths between the two clocks to one core period and drop their hold checks: each is a synchronizer input or a bus that a synchronized bit qualifies, so only the spread between its bits counts
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
