// Digit unit

module kse_digit_unit
  import kse_secded_pkg::*;
#(
  parameter int GROUP_ROWS = kse_pkg::GROUP_ROWS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [10:0]             coeff_last,
  input  logic [2:0]              levels,

  input  logic [1:0]              buffer_full,
  input  logic [1:0]              buffer_error,
  input  logic [38:0]             b_word0,
  input  logic [38:0]             b_word1,
  output logic [1:0]              buffer_release,

  output logic [1:0]              read_enable,
  output logic [10:0]             read_address,
  input  logic [38:0]             read_data0,
  input  logic [38:0]             read_data1,

  output logic                    group_valid,
  output logic [4*GROUP_ROWS-1:0] group_digits,
  output logic                    group_first,
  output logic                    group_last,
  input  logic                    group_take,

  output logic                    b_valid,
  output logic [31:0]             b_value,
  output logic                    b_flag,
  input  logic                    b_take,

  output logic                    ecc_corrected,
  output logic                    ecc_uncorrectable
);

  localparam int LANE_BITS = (GROUP_ROWS > 1) ? $clog2(GROUP_ROWS) : 1;

  typedef enum logic [1:0] {
    WAIT_BUFFER,
    READ_COEFF,
    READ_B
  } state_t;

  // Sequencer
  state_t      state;
  logic        source;
  logic [10:0] coeff;
  logic        frame_error;
  logic        ecc_error;
  logic        token_busy;
  logic        issue_coeff;
  logic        issue_b;

  // Word pipeline, one word in flight
  logic        macro_valid;
  logic        macro_last;
  logic        raw_valid;
  logic        raw_is_b;
  logic        raw_last;
  logic [38:0] raw_word;
  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        error_single;
  logic        error_double;
  logic        fixed_valid;
  logic        fixed_is_b;
  logic        fixed_last;
  logic [31:0] fixed_word;
  logic [31:15] round_constant;
  logic [15:0] rounded;
  logic        digits_valid;
  logic        digits_last;
  logic [15:0] digits;
  logic [1:0]  levels_left;

  // Group assembly
  logic [3:0]            digit;
  logic                  digit_final;
  logic                  digit_closes;
  logic                  digit_stall;
  logic [LANE_BITS-1:0]  lane;
  logic [3:0]            lane_digit [GROUP_ROWS];
  logic                  next_first;

  // Process one word at a time, which keeps well ahead of one group every 96 cycles
  assign token_busy = (|read_enable) || macro_valid || raw_valid || fixed_valid || digits_valid;
  assign issue_coeff = (state == READ_COEFF) && !token_busy;
  assign issue_b = (state == READ_B) && !token_busy && !b_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_BUFFER;
      source <= 1'b0;
      coeff <= '0;
      frame_error <= 1'b0;
    end else begin
      case (state)
        WAIT_BUFFER: begin
          if (buffer_full[source] && !token_busy) begin
            state <= READ_COEFF;
            coeff <= '0;
            frame_error <= buffer_error[source];
          end
        end
        READ_COEFF: begin
          if (issue_coeff) begin
            coeff <= coeff + 11'd1;
            if (coeff == coeff_last) begin
              state <= READ_B;
            end
          end
        end
        READ_B: begin
          if (issue_b) begin
            state <= WAIT_BUFFER;
            source <= !source;
          end
        end
        default: begin
          state <= WAIT_BUFFER;
        end
      endcase
    end
  end

  // Read the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      macro_valid <= 1'b0;
      buffer_release <= '0;
    end else begin
      read_enable[0] <= issue_coeff && !source;
      read_enable[1] <= issue_coeff && source;
      macro_valid <= |read_enable;
      buffer_release[0] <= issue_b && !source;
      buffer_release[1] <= issue_b && source;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_coeff) begin
      read_address <= coeff;
      macro_last <= (coeff == coeff_last);
    end
  end

  // Register the macro output at once, since its clock-to-output takes a quarter of the period
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= macro_valid || issue_b;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_valid) begin
      raw_word <= source ? read_data1 : read_data0;
      raw_is_b <= 1'b0;
      raw_last <= macro_last;
    end else if (issue_b) begin
      raw_word <= source ? b_word1 : b_word0;
      raw_is_b <= 1'b1;
      raw_last <= 1'b0;
    end
  end

  // Correct one bit and detect two; a ciphertext with a framing error counts nothing,
  // since words that never arrived are read as they were left
  assign syndrome = raw_word[38:32] ^ check_bits(raw_word[31:0]);
  assign flip = error_bits(syndrome);
  assign error_single = (|flip) || ((syndrome != '0) && ((syndrome & (syndrome - 7'd1)) == '0));
  assign error_double = (syndrome != '0) && !error_single;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      fixed_valid <= raw_valid;
      ecc_corrected <= raw_valid && error_single && !frame_error;
      ecc_uncorrectable <= raw_valid && error_double && !frame_error;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      fixed_word <= raw_word[31:0] ^ flip;
      fixed_is_b <= raw_is_b;
      fixed_last <= raw_last;
    end
  end

  // Collect the ciphertext's flags for its b record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_error <= 1'b0;
    end else if ((state == WAIT_BUFFER) && buffer_full[source] && !token_busy) begin
      ecc_error <= 1'b0;
    end else if (raw_valid && error_double) begin
      ecc_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (fixed_valid && fixed_is_b) begin
      b_valid <= 1'b1;
    end else if (b_take) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fixed_valid && fixed_is_b) begin
      b_value <= fixed_word;
      b_flag <= frame_error || ecc_error;
    end
  end

  // Round to 4l bits and offset every digit by 8, so that each digit is its nibble with the top bit inverted
  always_comb begin
    case (levels)
      3'd1:    round_constant = 17'(32'h8800_0000 >> 15);
      3'd2:    round_constant = 17'(32'h8880_0000 >> 15);
      3'd3:    round_constant = 17'(32'h8888_0000 >> 15);
      default: round_constant = 17'(32'h8888_8000 >> 15);
    endcase
  end

  assign rounded = fixed_word[31:16] + round_constant[31:16] + 16'(fixed_word[15] & round_constant[15]);

  // Shift the digits out level 0 first, counting down the levels left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      digits_valid <= 1'b0;
    end else if (fixed_valid && !fixed_is_b) begin
      digits_valid <= 1'b1;
    end else if (digits_valid && !digit_stall && (levels_left == '0)) begin
      digits_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fixed_valid && !fixed_is_b) begin
      digits <= rounded;
      digits_last <= fixed_last;
      levels_left <= 2'(levels - 3'd1);
    end else if (digits_valid && !digit_stall) begin
      digits <= {digits[11:0], 4'h0};
      levels_left <= levels_left - 2'd1;
    end
  end

  // Place digits into the group in row order
  assign digit = digits[15:12] ^ 4'h8;
  assign digit_final = digits_last && (levels_left == '0);
  assign digit_closes = (lane == LANE_BITS'(GROUP_ROWS - 1)) || digit_final;
  assign digit_stall = digit_closes && group_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= '0;
      next_first <= 1'b1;
    end else if (digits_valid && !digit_stall) begin
      if (digit_closes) begin
        lane <= '0;
        next_first <= digit_final;
      end else begin
        lane <= lane + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (digits_valid && !digit_stall) begin
      lane_digit[lane] <= digit;
    end
  end

  // Close a group when it is full or holds the last row, padding with zero digits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (digits_valid && digit_closes && !group_valid) begin
      group_valid <= 1'b1;
    end else if (group_take) begin
      group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (digits_valid && digit_closes && !group_valid) begin
      for (int row = 0; row < GROUP_ROWS; row++) begin
        if (row == int'(lane)) begin
          group_digits[4*row +: 4] <= digit;
        end else if (row < int'(lane)) begin
          group_digits[4*row +: 4] <= lane_digit[row];
        end else begin
          group_digits[4*row +: 4] <= 4'h0;
        end
      end
      group_first <= next_first;
      group_last <= digit_final;
    end
  end

endmodule
