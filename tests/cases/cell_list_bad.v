// Netlist with barred cells

module cell_list_bad (clk, a, b, c, y, s, co);
  input clk, a, b, c;
  output y, s, co;
  wire n1, n2, q;

  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI211x1_ASAP7_75t_R u_aoi (.A1(a), .A2(b), .B(c), .C(n1), .Y(n2));
  FAx1_ASAP7_75t_L u_adder (.A(a), .B(b), .CI(c), .SN(s), .CON(co));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
  INVx2_ASAP7_75t_R u_out (.A(q), .Y(y));
endmodule
