// Reset synchronizer

module kse_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage [STAGES];

  // Sample the port reset as data, because scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage[0] <= rst_in_n;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  // Take the port in test mode so that the tester controls every reset
  assign rst_out_n = scan_mode ? rst_in_n : stage[STAGES-1];

endmodule
