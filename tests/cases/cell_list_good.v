// Netlist of approved cells

module cell_list_stage (clk, d, q);
  input clk, d;
  output q;
  wire n1, qn;

  INVx1_ASAP7_75t_R u_inv (.A(d), .Y(n1));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .SE(1'b0), .SI(1'b0), .QN(qn));
  BUFx2_ASAP7_75t_L u_buf (.A(qn), .Y(q));
endmodule

module cell_list_good (clk, a, b, y, z);
  input clk, a, b;
  output y, z;
  wire n1, n2, gated;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  AO21x1_ASAP7_75t_R u_ao (.A1(a), .A2(b), .B(n1), .Y(n2));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(a), .SE(1'b0), .GCLK(gated));
  cell_list_stage u_first (.clk(gated), .d(n2), .q(y));
  cell_list_stage u_second (.clk(gated), .d(n1), .q(z));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
  fakeregfile_128x64 u_bank (.clk(clk));
endmodule
