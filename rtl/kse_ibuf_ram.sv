// Input buffer macro wrapper

module kse_ibuf_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [38:0] write_data,
  input  logic        read_enable,
  input  logic [10:0] read_address,
  output logic [38:0] read_data
);

  // Share the single port; the ingress and the digit unit never own one buffer at once
  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (write_enable | read_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
