// Input buffer macro wrapper

module kse_ibuf_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [38:0] write_data,
  input  logic        read_enable,
  input  logic [10:0] read_address,
  output logic [38:0] read_data
);

  logic access;
  logic gated_clk;

  // Clock the macro only in a cycle that accesses it
  // The macro's view charges its internal power at every clock edge, whatever its chip enable.
  assign access = write_enable | read_enable;

  kse_clock_gate u_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Share the single port; the ingress and the digit unit never own one buffer at once
  fakeram7_2048x39 u_macro (
    .clk     (gated_clk),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
