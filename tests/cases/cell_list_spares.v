// Netlist with spare cells in the top and in a submodule

module cell_list_spare_stage (clk, d, q);
  input clk, d;
  output q;
  wire n1, qn, low;

  INVx1_ASAP7_75t_R u_inv (.A(d), .Y(n1));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .SE(1'b0), .SI(1'b0), .QN(qn));
  BUFx2_ASAP7_75t_R u_buf (.A(qn), .Y(q));
  TIELOx1_ASAP7_75t_L spare_g01_tielo (.L(low));
  NAND2x1_ASAP7_75t_L spare_g01_nand2 (.A(low), .B(low), .Y());
endmodule

module cell_list_spares (clk, a, b, y, z);
  input clk, a, b;
  output y, z;
  wire n1, high;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  cell_list_spare_stage u_first (.clk(clk), .d(n1), .q(y));
  cell_list_spare_stage u_second (.clk(clk), .d(a), .q(z));
  TIEHIx1_ASAP7_75t_L spare_g00_tiehi (.H(high));
  SDFHx1_ASAP7_75t_L spare_g00_sdfh0 (.CLK(1'b0), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN());
  XOR2x1_ASAP7_75t_L spare_g00_xor2 (.A(high), .B(high), .Y());
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
