# Assens-KSE top, scan shift mode, 1.2 GHz grade

# Clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

# Test controls
# Hold scan_en and scan_mode high: every register shifts, every clock gate is open and every reset comes from its port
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

# The input buffer macros have only a typical view, so they get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# Reference points at the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Ports on the core clock
set ring_chains {9 10 20 21 31 32 42 43 49}
set core_in {s_ct_tdata[*] s_ct_tvalid s_ct_tlast s_body_tdata[*] s_body_tvalid s_body_tlast m_res_tready rst_n scan_en scan_mode}
set core_out {s_ct_tready s_body_tready m_res_tdata[*] m_res_tvalid m_res_tlast m_res_tuser}
set ring_in {ring_in_valid ring_in_data[*] ring_rst_n}
set ring_out {ring_in_ready ring_out_valid ring_out_data[*]}
for {set chain 0} {$chain < 50} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_in "scan_in\[$chain\]"
    lappend ring_out "scan_out\[$chain\]"
  } else {
    lappend core_in "scan_in\[$chain\]"
    lappend core_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$clk_outside -max 4000 [get_ports $core_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $core_in]
set_output_delay {*}$clk_outside -max 4000 [get_ports $core_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $core_out]

# Ports on the ring clock
set_input_delay {*}$ring_outside -max 4000 [get_ports $ring_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_in]
set_output_delay {*}$ring_outside -max 4000 [get_ports $ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_out]

# Clock crossings
# Bound paths between the two clocks to one core period of the grade (833 ps, the bound that the specification holds every mode to) and drop their hold checks: no chain mixes the clocks, and the functional crossings are synchronizer inputs or qualified buses whose bits only need to stay close
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
