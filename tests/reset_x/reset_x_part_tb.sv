// Reset check of the partition in four states

`timescale 1ns/1ps

module reset_x_part_tb;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime RING_PERIOD = 10.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int RUN_RING_CYCLES = 300;
  localparam int ROWS = kse_pkg::GROUP_ROWS;
  localparam int CHAINS = kse_pkg::PART_SCAN_CHAINS;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              ring_rst_n = 1'b0;

  logic              grp_valid = 1'b0;
  logic              grp_first = 1'b0;
  logic              grp_last = 1'b0;
  logic [4*ROWS-1:0] grp_digit = '0;
  logic              grp_load = 1'b0;
  logic              grp_ready;
  logic [63:0]       res_tdata;
  logic              res_tvalid;
  logic              res_tready = 1'b1;
  logic              ring_in_valid = 1'b0;
  logic [7:0]        ring_in_data = '0;
  logic              ring_out_valid;
  logic [7:0]        ring_out_data;
  logic              scan_en = 1'b0;
  logic              scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit                core_released = 1'b0;
  bit                ring_released = 1'b0;
  int                errors = 0;
  int                samples = 0;

  kse_partition dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .grp_valid      (grp_valid),
    .grp_first      (grp_first),
    .grp_last       (grp_last),
    .grp_digit      (grp_digit),
    .grp_load       (grp_load),
    .grp_ready      (grp_ready),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  function automatic string control_values();
    return $sformatf("grp_ready %b res_tvalid %b ring_out_valid %b", grp_ready, res_tvalid, ring_out_valid);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $error("reset x: %s at %0.3f ns: %s", text, $realtime, control_values());
    end
  endfunction

  // Sample each domain's controls ahead of every edge of either clock once its reset is released
  always @(negedge clk or negedge ring_clk) begin
    if (core_released) begin
      samples++;
      if ($isunknown({grp_ready, res_tvalid})) begin
        fail("unknown core control output");
      end
      if (res_tvalid !== 1'b0) begin
        fail("drained word offered with no key switch run");
      end
      if (grp_ready !== 1'b0) begin
        fail("ready with no key loaded");
      end
    end
    if (ring_released) begin
      samples++;
      if ($isunknown(ring_out_valid)) begin
        fail("unknown ring control output");
      end
      if (ring_out_valid !== 1'b0) begin
        fail("ring byte passed on with none sent");
      end
    end
  end

  initial begin
    realtime ring_phase;

    // Start the ring clock at a random phase, so that it has a rising edge in each of its periods
    ring_phase = $urandom_range(500, 9500) / 1000.0;
    $display("reset x: partition, first ring clock edge at %0.3f ns", ring_phase);
    fork
      forever #(CLK_PERIOD / 2) clk = ~clk;
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2);
        end
      end
    join_none

    // Hold both resets for the specified minimum length, then release each at a falling edge of its
    // clock, since the top distributes them synchronized
    #(RESET_RING_CYCLES * RING_PERIOD);
    fork
      begin
        @(negedge clk);
        $display("reset x: core reset released at %0.3f ns: %s", $realtime, control_values());
        if (res_tvalid !== 1'b0) begin
          fail("res_tvalid is not low at the end of the core reset");
        end
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        @(negedge ring_clk);
        $display("reset x: ring reset released at %0.3f ns: %s", $realtime, control_values());
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid is not low at the end of the ring reset");
        end
        ring_rst_n = 1'b1;
        ring_released = 1'b1;
      end
    join

    // Run idle
    for (int cycle = 1; cycle <= RUN_RING_CYCLES; cycle++) begin
      @(posedge ring_clk);
      if (cycle % 100 == 0) begin
        $display("reset x: %0d of %0d ring clock cycles after the release: %s", cycle, RUN_RING_CYCLES,
                 control_values());
      end
    end

    if (errors == 0) begin
      $display("RESET X PASS: partition, %0d samples of grp_ready, res_tvalid and ring_out_valid", samples);
    end else begin
      $display("RESET X FAIL: partition, %0d errors", errors);
    end
    $finish;
  end

endmodule
