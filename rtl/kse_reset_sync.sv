// Reset synchronizer

module kse_reset_sync #(
  parameter int STAGES = 4
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage [STAGES];
  logic scan_mode_n;

  // Sample the port reset as data, because scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage[0] <= rst_in_n;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  // Take the port in test mode so that the tester controls every reset
  // The bypass is made of kit cells, so that synthesis cannot fold the port into the synchronized path,
  // where holding scan_mode low would no longer cut it.
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_scan_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_in_n),
    .B1 (scan_mode_n),
    .B2 (stage[STAGES-1]),
    .Y  (rst_out_n)
  );

endmodule
