// Core control and status

module kse_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_enable,
  input  logic [11:0] ring_coeff_count,
  input  logic [2:0]  ring_levels,
  input  logic [1:0]  ring_ecc_test,
  input  logic        ring_status_ack,
  output logic        status_request,
  output logic [42:0] status_bus,
  output logic        status_valid,

  input  logic        ct_arriving,
  input  logic        ct_taken,
  input  logic        rows_done,
  input  logic        result_sent,
  input  logic        ct_frame_error,
  input  logic        ecc_corrected,
  input  logic        ecc_uncorrectable,
  input  logic        body_frame_error,

  output logic        run,
  output logic        stopped_idle,
  output logic        load,
  output logic        realign,
  output logic [11:0] coeff_count,
  output logic [10:0] coeff_last,
  output logic [2:0]  levels,
  output logic [1:0]  ecc_test,
  output logic [12:0] rows_last,
  output logic [10:0] body_last_beat
);

  // Crossings from the ring
  logic enable;
  logic status_ack;

  // Configuration capture
  logic        enable_seen;
  logic        capture_pending;
  logic        capture;
  logic        config_good;
  logic        captured_good;
  logic [1:0]  capture_delay;
  logic        config_error;
  logic [2:0]  outstanding;
  logic [3:0]  busy_count;
  logic [13:0] row_count;

  // Counters
  logic [7:0]  ct_frame_count;
  logic [7:0]  corrected_count;
  logic [7:0]  uncorrectable_count;
  logic [7:0]  body_frame_count;
  logic [7:0]  result_count;
  logic [42:0] status_live;

  kse_sync u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_enable),
    .q     (enable)
  );

  // Leave the acknowledge synchronizer running through a core reset so that it shows the ring's real state
  kse_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_status_ack),
    .q     (status_ack)
  );

  // Count ciphertexts taken and not finished, and those whose result has not left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      busy_count <= '0;
    end else begin
      outstanding <= outstanding + 3'(ct_taken) - 3'(rows_done);
      busy_count <= busy_count + 4'(ct_taken) - 4'(result_sent);
    end
  end

  // Capture on a rising enable once nothing taken is unfinished; a core reset makes a held enable rise again
  assign capture = capture_pending && (outstanding == '0) && (capture_delay == '0);
  assign config_good = (ring_coeff_count != '0) && (ring_coeff_count <= 12'd2048)
                       && (ring_levels != '0) && (ring_levels <= 3'd4);

  // Start two cycles after the capture, once the row counts below are registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      capture_pending <= 1'b0;
      capture_delay <= '0;
      run <= 1'b0;
      config_error <= 1'b0;
      load <= 1'b0;
      realign <= 1'b0;
    end else begin
      enable_seen <= enable;
      capture_delay <= {capture_delay[0], capture};
      load <= capture_delay[1] && enable && captured_good;
      realign <= capture_delay[1] && enable && captured_good;
      if (!enable) begin
        capture_pending <= 1'b0;
        run <= 1'b0;
      end else if (!enable_seen) begin
        capture_pending <= 1'b1;
      end else if (capture) begin
        capture_pending <= 1'b0;
      end else if (capture_delay[1]) begin
        run <= captured_good;
        config_error <= !captured_good;
      end
    end
  end

  // Hold the configuration; the ring refuses writes while EN is set, so the bus is stable here
  always_ff @(posedge clk) begin
    if (capture) begin
      coeff_count <= ring_coeff_count;
      levels <= ring_levels;
      ecc_test <= ring_ecc_test;
      captured_good <= config_good;
    end
  end

  always_ff @(posedge clk) begin
    case (levels)
      3'd1:    row_count <= 14'(coeff_count);
      3'd2:    row_count <= 14'(coeff_count) << 1;
      3'd3:    row_count <= 14'(coeff_count) + (14'(coeff_count) << 1);
      default: row_count <= 14'(coeff_count) << 2;
    endcase
    coeff_last <= 11'(coeff_count - 12'd1);
    rows_last <= 13'(row_count - 14'd1);
    body_last_beat <= 11'((row_count - 14'd1) >> 2);
  end

  // Count as idle only once no first beat can still be taken or is still on its way to the count
  assign stopped_idle = !run && (outstanding == '0) && !ct_arriving;

  // Count errors, saturating, and results modulo 256
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ct_frame_count <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
      body_frame_count <= '0;
      result_count <= '0;
    end else begin
      if (ct_frame_error && (ct_frame_count != 8'hFF)) begin
        ct_frame_count <= ct_frame_count + 8'd1;
      end
      if (ecc_corrected && (corrected_count != 8'hFF)) begin
        corrected_count <= corrected_count + 8'd1;
      end
      if (ecc_uncorrectable && (uncorrectable_count != 8'hFF)) begin
        uncorrectable_count <= uncorrectable_count + 8'd1;
      end
      if (body_frame_error && (body_frame_count != 8'hFF)) begin
        body_frame_count <= body_frame_count + 8'd1;
      end
      if (result_sent) begin
        result_count <= result_count + 8'd1;
      end
    end
  end

  assign status_live = {result_count, body_frame_count, uncorrectable_count, corrected_count,
                        ct_frame_count, (busy_count != '0), config_error, run};

  // Tell the ring that the core is out of reset, so that its copy reads 0 during a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= 1'b1;
    end
  end

  // Send the status round and round by four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack) begin
      status_request <= 1'b0;
    end
  end

  // Keep the held bus through a core reset, because the ring may still be sampling it
  always_ff @(posedge clk) begin
    if (rst_n && !status_request && !status_ack) begin
      status_bus <= status_live;
    end
  end

endmodule
