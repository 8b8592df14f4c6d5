// Reset check of the top in four states

`timescale 1ns/1ps

module reset_x_top_tb;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime RING_PERIOD = 10.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int RUN_RING_CYCLES = 300;
  localparam int READY_RING_CYCLES = 16;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [63:0]  s_ct_tdata = '0;
  logic         s_ct_tvalid = 1'b0;
  logic         s_ct_tlast = 1'b0;
  logic         s_ct_tready;
  logic [127:0] s_body_tdata = '0;
  logic         s_body_tvalid = 1'b0;
  logic         s_body_tlast = 1'b0;
  logic         s_body_tready;
  logic [63:0]  m_res_tdata;
  logic         m_res_tvalid;
  logic         m_res_tlast;
  logic         m_res_tuser;
  logic         m_res_tready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [49:0]  scan_in = '0;
  logic [49:0]  scan_out;

  logic [6:0]   controls;
  bit           released = 1'b0;
  int           errors = 0;
  int           samples = 0;

  assens_kse dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_ct_tdata     (s_ct_tdata),
    .s_ct_tvalid    (s_ct_tvalid),
    .s_ct_tlast     (s_ct_tlast),
    .s_ct_tready    (s_ct_tready),
    .s_body_tdata   (s_body_tdata),
    .s_body_tvalid  (s_body_tvalid),
    .s_body_tlast   (s_body_tlast),
    .s_body_tready  (s_body_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tlast    (m_res_tlast),
    .m_res_tuser    (m_res_tuser),
    .m_res_tready   (m_res_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  assign controls = {s_ct_tready, s_body_tready, m_res_tvalid, m_res_tlast, m_res_tuser,
                     ring_in_ready, ring_out_valid};

  function automatic string control_values();
    return $sformatf("s_ct_tready %b s_body_tready %b m_res_tvalid %b m_res_tlast %b m_res_tuser %b ring_in_ready %b ring_out_valid %b",
                     s_ct_tready, s_body_tready, m_res_tvalid, m_res_tlast, m_res_tuser, ring_in_ready,
                     ring_out_valid);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $error("reset x: %s at %0.3f ns: %s", text, $realtime, control_values());
    end
  endfunction

  // Sample the controls ahead of every edge of either clock once the resets are released
  always @(negedge clk or negedge ring_clk) begin
    if (released) begin
      samples++;
      if ($isunknown(controls)) begin
        fail("unknown control output");
      end
      if (m_res_tvalid !== 1'b0) begin
        fail("result offered with no ciphertext sent");
      end
      if (ring_out_valid !== 1'b0) begin
        fail("ring byte returned with none sent");
      end
    end
  end

  initial begin
    realtime ring_phase;
    int ready_cycle;

    // Start the ring clock at a random phase, so that it has a rising edge in each of its periods
    ring_phase = $urandom_range(500, 9500) / 1000.0;
    $display("reset x: top, first ring clock edge at %0.3f ns", ring_phase);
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

    // Hold both resets for exactly the specified minimum length
    #(RESET_RING_CYCLES * RING_PERIOD);
    $display("reset x: resets held for %0d ring clock periods: %s", RESET_RING_CYCLES, control_values());
    if ({s_ct_tready, s_body_tready, m_res_tvalid, ring_in_ready, ring_out_valid} !== 5'b0) begin
      fail("a handshake output is not low at the end of the reset");
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    $display("reset x: resets released at %0.3f ns", $realtime);

    // Run idle and wait for the ring to take bytes
    ready_cycle = -1;
    for (int cycle = 1; cycle <= RUN_RING_CYCLES; cycle++) begin
      @(posedge ring_clk);
      if (ready_cycle < 0 && ring_in_ready === 1'b1) begin
        ready_cycle = cycle;
        $display("reset x: ring_in_ready high %0d ring clock cycles after the release", cycle);
      end
      if (cycle % 100 == 0) begin
        $display("reset x: %0d of %0d ring clock cycles after the release: %s", cycle, RUN_RING_CYCLES,
                 control_values());
      end
    end
    if (ready_cycle < 0 || ready_cycle > READY_RING_CYCLES) begin
      fail($sformatf("ring_in_ready not high within %0d ring clock cycles", READY_RING_CYCLES));
    end

    if (errors == 0) begin
      $display("RESET X PASS: top, %0d samples of the 7 control outputs", samples);
    end else begin
      $display("RESET X FAIL: top, %0d errors", errors);
    end
    $finish;
  end

endmodule
