// Body path and body MAC

module kse_body_mac #(
  parameter int GROUP_ROWS = kse_pkg::GROUP_ROWS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [127:0]            s_body_tdata,
  input  logic                    s_body_tvalid,
  input  logic                    s_body_tlast,
  output logic                    s_body_tready,

  input  logic                    stopped_idle,
  input  logic                    realign,
  input  logic [10:0]             body_last_beat,
  input  logic [12:0]             rows_last,

  input  logic                    grp_valid,
  input  logic [4*GROUP_ROWS-1:0] grp_digit,
  output logic                    digit_room,
  output logic                    mac_free,

  input  logic                    b_valid,
  input  logic [31:0]             b_value,
  input  logic                    b_flag,
  output logic                    b_take,

  output logic                    rows_done,
  output logic                    body_frame_error,

  output logic                    result_valid,
  output logic [31:0]             result_value,
  output logic                    result_flag,
  input  logic                    result_take
);

  localparam int BODY_DEPTH = 2;
  localparam int DIGIT_DEPTH = 2;
  localparam int LANE_BITS = (GROUP_ROWS > 1) ? $clog2(GROUP_ROWS) : 1;

  // Port registers
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_valid;
  logic         ready;

  // Receiver
  logic         discarding;
  logic         last_seen;
  logic [10:0]  beat_index;
  logic         beat_keep;
  logic         beat_at_end;
  logic         frame_early;
  logic         frame_missing;

  // Body FIFO, each entry {truncated, error, data}
  logic [129:0] body_store [BODY_DEPTH];
  logic         body_write;
  logic         body_read;
  logic [1:0]   body_count;
  logic         body_push;
  logic         body_pop;
  logic [129:0] body_head;

  // Digit FIFO
  logic [4*GROUP_ROWS-1:0] digit_store [DIGIT_DEPTH];
  logic                    digit_write;
  logic                    digit_read;
  logic [1:0]              digit_count;
  logic                    digit_pop;
  logic [4*GROUP_ROWS-1:0] digit_head;

  // Row sequencer
  logic                  finishing;
  logic                  active;
  logic [12:0]           row;
  logic [LANE_BITS-1:0]  lane;
  logic                  zero_bodies;
  logic                  body_error;
  logic                  step;
  logic                  row_final;

  // Multiply and accumulate
  logic        select_valid;
  logic [31:0] select_body;
  logic [3:0]  select_digit;
  logic [2:0]  code_low;
  logic [2:0]  code_high;
  logic [29:0] multiple_high;
  logic        term_valid;
  logic        term_clk;
  logic [31:0] term_low;
  logic [31:0] term_high;
  logic        carry_low;
  logic        carry_high;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [31:0] next_sum;
  logic [31:0] next_carry;
  logic [31:0] sum_vector;
  logic [31:0] carry_vector;
  logic        add_b;
  logic        b_added;
  logic        ks_flag;
  logic        resolve_low;
  logic        low_done;
  logic        low_carry;
  logic        finish;

  // One Booth multiple, inverted when negative; the carry-in is added by the caller
  function automatic logic [31:0] booth_term(input logic [31:0] value, input logic [2:0] code);
    case (code)
      3'b001, 3'b010: return value;
      3'b011:         return {value[30:0], 1'b0};
      3'b100:         return ~{value[30:0], 1'b0};
      3'b101, 3'b110: return ~value;
      default:        return 32'd0;
    endcase
  endfunction

  function automatic logic booth_negative(input logic [2:0] code);
    return code[2] && !(&code);
  endfunction

  // Carries of a 3:2 row, the top one dropped
  function automatic logic [30:0] majority(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  assign s_body_tready = ready;

  // Take the port every cycle that ready is high
  always_ff @(posedge clk) begin
    if (ready) begin
      beat_data <= s_body_tdata;
      beat_last <= s_body_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_body_tvalid & ready;
    end
  end

  // Check the framing and drop what belongs to no key switch
  assign beat_keep = beat_valid && !stopped_idle && !discarding && !realign;
  assign beat_at_end = (beat_index == body_last_beat);
  assign frame_early = beat_keep && beat_last && !beat_at_end;
  assign frame_missing = beat_keep && !beat_last && beat_at_end;
  assign body_push = beat_keep;

  // Note whether the last beat taken ended a packet, so that a capture at a packet boundary discards nothing
  // The position is unknown after a core reset, so the first capture then discards up to the next last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seen <= 1'b0;
    end else if (beat_valid) begin
      last_seen <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      beat_index <= '0;
    end else if (realign) begin
      discarding <= beat_valid ? !beat_last : !last_seen;
      beat_index <= '0;
    end else if (beat_valid && !stopped_idle && discarding) begin
      discarding <= !beat_last;
    end else if (beat_keep) begin
      if (beat_last || beat_at_end) begin
        discarding <= frame_missing;
        beat_index <= '0;
      end else begin
        beat_index <= beat_index + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_frame_error <= 1'b0;
    end else begin
      body_frame_error <= frame_early || frame_missing;
    end
  end

  // Offer ready only with room for every beat that may be in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= stopped_idle
               || ((3'(body_count) + 3'(beat_valid) + 3'(ready)) < 3'(BODY_DEPTH));
    end
  end

  // Store bodies on gated clocks, one gate per entry
  for (genvar entry = 0; entry < BODY_DEPTH; entry++) begin : g_body_entry
    logic entry_clk;
    logic [129:0] entry_data;

    kse_clock_gate u_gate (
      .clk       (clk),
      .enable    (body_push && (body_write == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {frame_early, frame_early || frame_missing, beat_data};
    end

    assign body_store[entry] = entry_data;
  end

  assign body_head = body_store[body_read];

  // Empty the store while stopped and idle, so that a beat taken then without room never lands on a held entry
  always_ff @(posedge clk) begin
    if (!rst_n || stopped_idle) begin
      body_write <= '0;
      body_read <= '0;
      body_count <= '0;
    end else begin
      if (body_push) begin
        body_write <= !body_write;
      end
      if (body_pop) begin
        body_read <= !body_read;
      end
      body_count <= body_count + 2'(body_push) - 2'(body_pop);
    end
  end

  // Queue the digits of each group issued
  always_ff @(posedge clk) begin
    if (grp_valid) begin
      digit_store[digit_write] <= grp_digit;
    end
  end

  assign digit_head = digit_store[digit_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      digit_write <= 1'b0;
      digit_read <= 1'b0;
      digit_count <= '0;
    end else begin
      if (grp_valid) begin
        digit_write <= !digit_write;
      end
      if (digit_pop) begin
        digit_read <= !digit_read;
      end
      digit_count <= digit_count + 2'(grp_valid) - 2'(digit_pop);
    end
  end

  // Groups are at least 96 cycles apart, so the counts seen here are never stale
  assign digit_room = (digit_count != 2'(DIGIT_DEPTH));
  assign mac_free = !active && (digit_count == '0) && !grp_valid;

  // Step one row a cycle; rows after an early body tlast use body 0
  assign step = !finishing && (digit_count != '0) && (zero_bodies || (body_count != '0));
  assign row_final = (row == rows_last);
  assign body_pop = step && !zero_bodies && ((row[1:0] == 2'd3) || row_final);
  assign digit_pop = step && ((lane == LANE_BITS'(GROUP_ROWS - 1)) || row_final);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      active <= 1'b0;
      row <= '0;
      lane <= '0;
      zero_bodies <= 1'b0;
      body_error <= 1'b0;
      b_added <= 1'b0;
      ks_flag <= 1'b0;
      rows_done <= 1'b0;
    end else begin
      rows_done <= step && row_final;
      if (finish) begin
        finishing <= 1'b0;
        active <= 1'b0;
        zero_bodies <= 1'b0;
        body_error <= 1'b0;
        b_added <= 1'b0;
      end else if (add_b) begin
        b_added <= 1'b1;
        ks_flag <= b_flag || body_error;
      end else if (step) begin
        active <= 1'b1;
        if (body_pop) begin
          zero_bodies <= body_head[129];
          body_error <= body_error || body_head[128];
        end
        if (row_final) begin
          finishing <= 1'b1;
          row <= '0;
          lane <= '0;
        end else begin
          row <= row + 13'd1;
          lane <= (lane == LANE_BITS'(GROUP_ROWS - 1)) ? '0 : lane + 1'b1;
        end
      end
    end
  end

  // Add b after the last row as one more row with digit -1, since every product is negated
  assign add_b = finishing && !b_added && b_valid;
  assign b_take = add_b;

  // Select the row's body and digit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= step || add_b;
    end
  end

  // Load these every cycle to keep the step signal's fan-out small; only a stepped row is used
  always_ff @(posedge clk) begin
    if (finishing) begin
      select_body <= b_value;
      select_digit <= 4'hF;
    end else begin
      select_body <= zero_bodies ? 32'd0 : body_head[32*row[1:0] +: 32];
      select_digit <= digit_head[4*lane +: 4];
    end
  end

  // Split the digit into two radix-4 Booth digits, negated by inverting their codes,
  // and select their multiples
  assign code_low = ~{select_digit[1:0], 1'b0};
  assign code_high = ~select_digit[3:1];
  assign multiple_high = 30'(booth_term(select_body, code_high));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= select_valid;
    end
  end

  // Fill the shifted-in bits of an inverted high multiple with ones, so that its +4 becomes a +1
  kse_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_low <= booth_term(select_body, code_low);
    term_high <= {multiple_high, {2{booth_negative(code_high)}}};
    carry_low <= booth_negative(code_low);
    carry_high <= booth_negative(code_high);
  end

  // Accumulate in carry-save form, the inversion carries going into the free low bits
  // of the carry vectors, so that no row needs a carry-propagate add
  assign partial_sum = sum_vector ^ carry_vector ^ term_low;
  assign partial_carry = {majority(sum_vector[30:0], carry_vector[30:0], term_low[30:0]), carry_low};
  assign next_sum = partial_sum ^ partial_carry ^ term_high;
  assign next_carry = {majority(partial_sum[30:0], partial_carry[30:0], term_high[30:0]), carry_high};

  always_ff @(posedge clk) begin
    if (!rst_n || finish) begin
      sum_vector <= '0;
      carry_vector <= '0;
    end else if (term_valid) begin
      sum_vector <= next_sum;
      carry_vector <= next_carry;
    end
  end

  // Resolve the sum in two halves once b is in and the result register is free,
  // since the result is needed only once a key switch
  assign resolve_low = b_added && !low_done && !select_valid && !term_valid && !result_valid;
  assign finish = low_done;

  always_ff @(posedge clk) begin
    if (!rst_n || finish) begin
      low_done <= 1'b0;
    end else if (resolve_low) begin
      low_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (finish) begin
      result_valid <= 1'b1;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_low) begin
      {low_carry, result_value[15:0]} <= 17'(sum_vector[15:0]) + 17'(carry_vector[15:0]);
    end
    if (finish) begin
      result_value[31:16] <= sum_vector[31:16] + carry_vector[31:16] + 16'(low_carry);
      result_flag <= ks_flag;
    end
  end

endmodule
