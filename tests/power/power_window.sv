// Workload bench with the power window marked

`timescale 1ns/1ps

module power_window;

  int results = 0;
  int last_result = 0;

  assens_kse_tb bench ();

  initial begin
    void'($value$plusargs("window_last=%d", last_result));
  end

  // Mark the end of every result, and stop at the last one of the window
  always @(posedge bench.dut.clk) begin
    if (bench.dut.m_res_tvalid && bench.dut.m_res_tready && bench.dut.m_res_tlast) begin
      results++;
      $display("power window: result %0d ends at %0d ps", results, longint'($realtime * 1000.0));
      if (results == last_result) begin
        $finish;
      end
    end
  end

endmodule
