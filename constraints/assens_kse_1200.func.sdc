# Assens-KSE top, functional mode, 1.2 GHz grade

# Clocks
set clk_period 833
set ring_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Test controls
# Hold scan_en and scan_mode low: functional mode never shifts, and every reset comes from its synchronizer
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

# The input buffer macros have only a typical view, so they get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# Reference points at the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Ciphertext stream from the bootstrapping pipeline
set ciphertext_in [get_ports {s_ct_tdata[*] s_ct_tvalid s_ct_tlast}]
set_input_delay {*}$clk_outside -max 380 $ciphertext_in
set_input_delay {*}$clk_outside -min 0 $ciphertext_in
set_output_delay {*}$clk_outside -max 380 [get_ports s_ct_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_ct_tready]

# Key body stream from the memory fabric
set body_in [get_ports {s_body_tdata[*] s_body_tvalid s_body_tlast}]
set_input_delay {*}$clk_outside -max 515 $body_in
set_input_delay {*}$clk_outside -min 0 $body_in
set_output_delay {*}$clk_outside -max 515 [get_ports s_body_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_body_tready]

# Result stream
set result_out [get_ports {m_res_tdata[*] m_res_tvalid m_res_tlast m_res_tuser}]
set_output_delay {*}$clk_outside -max 425 $result_out
set_output_delay {*}$clk_outside -min 0 $result_out
set_input_delay {*}$clk_outside -max 425 [get_ports m_res_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_res_tready]

# Register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Scan ports, each on the clock of its chain
set ring_chains {9 10 20 21 31 32 42 43 49}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 50} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set clk_other [expr {0.4 * $clk_period}]
set ring_other [expr {0.4 * $ring_period}]
set core_test_in [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$clk_outside -max $clk_other $core_test_in
set_input_delay {*}$clk_outside -min 0 $core_test_in
set_output_delay {*}$clk_outside -max $clk_other [get_ports $core_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max $ring_other [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max $ring_other [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_out]

# Resets
# Bound the resets to one core period and drop their hold checks: both are asynchronous at their ports and are taken only by the first stage of a reset synchronizer
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# End both exceptions at the first stages, because a bound without an end also stops at the bypass input that scan_mode holds off
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [get_pins {u_core_reset_sync.stage[0]*/D u_ring_reset_sync.stage[0]*/D}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [get_pins {u_core_reset_sync.stage[0]*/D u_ring_reset_sync.stage[0]*/D}]

# Clock crossings
# Bound paths between the two clocks to one core period and drop their hold checks: each is a synchronizer input or a bus that a synchronized bit qualifies, so only the spread between its bits counts
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
