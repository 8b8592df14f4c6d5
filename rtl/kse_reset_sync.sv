// Reset synchronizer

module kse_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage;

  // Sample the port reset as data, because scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_in_n};
  end

  // Take the port in test mode so that the tester controls every reset
  assign rst_out_n = scan_mode ? rst_in_n : stage[STAGES-1];

endmodule
