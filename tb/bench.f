rtl/kse_pkg.sv
rtl/kse_secded_pkg.sv
rtl/assens_kse.sv
rtl/kse_acc_ctrl.sv
rtl/kse_acc_ram.sv
rtl/kse_body_mac.sv
rtl/kse_clock_gate.sv
rtl/kse_coeff_adder.sv
rtl/kse_control.sv
rtl/kse_ct_ingress.sv
rtl/kse_digit_unit.sv
rtl/kse_expander.sv
rtl/kse_group_issue.sv
rtl/kse_ibuf_ram.sv
rtl/kse_mac_lane.sv
rtl/kse_partition.sv
rtl/kse_reset_sync.sv
rtl/kse_result_mux.sv
rtl/kse_ring_part.sv
rtl/kse_ring_top.sv
rtl/kse_sync.sv
sim/fakeram7_2048x39.sv
sim/fakeregfile_128x64.sv
sim/ICGx1_ASAP7_75t_R.sv
tb/assens_kse_tb.sv
sim/INVx1_ASAP7_75t_R.sv
sim/AO22x1_ASAP7_75t_R.sv
