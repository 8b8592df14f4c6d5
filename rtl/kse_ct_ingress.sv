// Ciphertext ingress

module kse_ct_ingress
  import kse_secded_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_ct_tdata,
  input  logic        s_ct_tvalid,
  input  logic        s_ct_tlast,
  output logic        s_ct_tready,

  input  logic        run,
  input  logic [11:0] coeff_count,
  input  logic [1:0]  ecc_test,

  output logic [1:0]  write_enable,
  output logic [10:0] write_address,
  output logic [38:0] write_data,

  output logic [1:0]  buffer_full,
  output logic [1:0]  buffer_error,
  output logic [38:0] b_word0,
  output logic [38:0] b_word1,
  input  logic [1:0]  buffer_release,

  output logic        ct_arriving,
  output logic        ct_taken,
  output logic        ct_frame_error
);

  // Port registers
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_valid;
  logic        ready;

  // Packet state
  logic        in_packet;
  logic        discarding;
  logic [10:0] beat_index;
  logic        target;

  // Second word of a beat
  logic        second_valid;
  logic [10:0] second_index;
  logic        second_target;
  logic        second_ends;
  logic        second_error;

  // Beat decode
  logic        take_new;
  logic [10:0] index;
  logic        at_end;
  logic        frame_early;
  logic        frame_missing;
  logic        packet_ends;
  logic        beat_used;

  // Next packet state
  logic        in_packet_next;
  logic        discarding_next;
  logic        target_next;
  logic        ready_next;

  // Word write
  logic        word_valid;
  logic [31:0] word;
  logic [11:0] word_index;
  logic        word_target;
  logic [38:0] word_code;
  logic        b_write;
  logic        b0_clk;
  logic        b1_clk;

  assign s_ct_tready = ready;

  // Take the port every cycle that ready is high
  always_ff @(posedge clk) begin
    if (ready) begin
      beat_data <= s_ct_tdata;
      beat_last <= s_ct_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_ct_tvalid & ready;
    end
  end

  // Check the framing of each beat
  assign take_new = !in_packet && !discarding;
  assign index = take_new ? 11'd0 : beat_index;
  assign at_end = (index == coeff_count[11:1]);
  assign beat_used = beat_valid && !discarding;
  assign frame_early = beat_used && beat_last && !at_end;
  assign frame_missing = beat_used && !beat_last && at_end;
  assign packet_ends = beat_used && (beat_last || at_end);

  always_comb begin
    in_packet_next = in_packet;
    discarding_next = discarding;
    target_next = target;
    if (beat_valid && discarding) begin
      discarding_next = !beat_last;
    end else if (packet_ends) begin
      in_packet_next = 1'b0;
      discarding_next = frame_missing;
      target_next = !target;
    end else if (beat_used) begin
      in_packet_next = 1'b1;
    end
  end

  // Offer ready at most every other cycle, because each beat takes two buffer writes
  assign ready_next = !ready
                      && (discarding_next || in_packet_next || (run && !buffer_full[target_next]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      in_packet <= 1'b0;
      discarding <= 1'b0;
      target <= 1'b0;
      beat_index <= '0;
    end else begin
      ready <= ready_next;
      in_packet <= in_packet_next;
      discarding <= discarding_next;
      target <= target_next;
      if (packet_ends) begin
        beat_index <= '0;
      end else if (beat_used) begin
        beat_index <= index + 11'd1;
      end
    end
  end

  // Flag a first beat that may be taken at the next edge or has been taken and is not yet counted
  assign ct_arriving = (ready && take_new) || (beat_valid && take_new) || ct_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ct_taken <= 1'b0;
      ct_frame_error <= 1'b0;
    end else begin
      ct_taken <= beat_used && take_new;
      ct_frame_error <= frame_early || frame_missing;
    end
  end

  // Hold the beat's second word for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= beat_used;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_used) begin
      second_index <= index;
      second_target <= target;
      second_ends <= packet_ends;
      second_error <= frame_early || frame_missing;
    end
  end

  // Encode one word a cycle, low word first
  assign word_valid = beat_used || second_valid;
  assign word = second_valid ? beat_data[63:32] : beat_data[31:0];
  assign word_index = second_valid ? {second_index, 1'b1} : {index, 1'b0};
  assign word_target = second_valid ? second_target : target;

  // Invert data bits after encoding so that a test pattern reads back as an error
  assign word_code = {check_bits(word), word[31:2], word[1:0] ^ ecc_test};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= word_valid && (word_index < coeff_count) && !word_target;
      write_enable[1] <= word_valid && (word_index < coeff_count) && word_target;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      write_address <= word_index[10:0];
      write_data <= word_code;
    end
  end

  // Keep b beside its buffer, since at n = 2,048 the buffer has no word left
  assign b_write = word_valid && (word_index == coeff_count);

  kse_clock_gate u_b0_gate (
    .clk       (clk),
    .enable    (b_write && !word_target),
    .scan_en   (scan_en),
    .gated_clk (b0_clk)
  );

  kse_clock_gate u_b1_gate (
    .clk       (clk),
    .enable    (b_write && word_target),
    .scan_en   (scan_en),
    .gated_clk (b1_clk)
  );

  always_ff @(posedge b0_clk) begin
    b_word0 <= word_code;
  end

  always_ff @(posedge b1_clk) begin
    b_word1 <= word_code;
  end

  // Hand a buffer over once its last write has been issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= '0;
      buffer_error <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_release[buffer]) begin
          buffer_full[buffer] <= 1'b0;
        end else if (second_valid && second_ends && (second_target == buffer[0])) begin
          buffer_full[buffer] <= 1'b1;
          buffer_error[buffer] <= second_error;
        end
      end
    end
  end

endmodule
