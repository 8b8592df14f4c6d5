// Input buffer macro model

module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] mem [2048];

  // Test error walk
  int unsigned writes = 0;
  int unsigned single_moves = 0;
  int unsigned double_moves = 0;

  // Repeat the check-bit columns of the design's (39,32) code here, since a
  // netlist run has no RTL package to take them from
  function automatic logic [6:0] syndrome_of(input logic [38:0] word);
    localparam logic [6:0] COLUMN [32] = '{
      7'h0D, 7'h0E, 7'h13, 7'h15, 7'h16, 7'h19, 7'h1A, 7'h1C,
      7'h23, 7'h25, 7'h26, 7'h29, 7'h2A, 7'h2C, 7'h31, 7'h32,
      7'h34, 7'h38, 7'h43, 7'h45, 7'h46, 7'h49, 7'h4A, 7'h4C,
      7'h51, 7'h52, 7'h54, 7'h58, 7'h61, 7'h62, 7'h64, 7'h68
    };
    logic [6:0] syndrome;
    syndrome = word[38:32];
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (word[bit_index]) begin
        syndrome = syndrome ^ COLUMN[bit_index];
      end
    end
    return syndrome;
  endfunction

  // With +ecc_test_walk, move the ECC_TEST error of a word from data bit 0 or 1
  // to bit (moves mod 39), and a double one to two other bits, so that the
  // decoder sees every data and check bit in error. The number of bits in
  // error, and with it every count and flag, stays as written.
  function automatic logic [38:0] stored_word(input logic [38:0] word);
    logic [6:0] syndrome;
    int unsigned first;
    int unsigned second;
    if (!$test$plusargs("ecc_test_walk")) begin
      return word;
    end
    writes++;
    syndrome = syndrome_of(word);
    if (syndrome == 7'h00) begin
      return word;
    end
    if (syndrome == syndrome_of(39'h1) || syndrome == syndrome_of(39'h2)) begin
      first = single_moves % 39;
      single_moves++;
      if (single_moves == 1) begin
        $display("%m: moving the ECC_TEST errors over every bit of the stored words");
      end
      if (single_moves == 39) begin
        $display("%m: single errors have covered all 39 bits");
      end
      return word ^ (syndrome == syndrome_of(39'h1) ? 39'h1 : 39'h2) ^ (39'h1 << first);
    end
    if (syndrome == syndrome_of(39'h3)) begin
      first = double_moves % 39;
      second = (first + 1 + (double_moves / 39) % 38) % 39;
      double_moves++;
      if (double_moves == 39) begin
        $display("%m: double errors have covered all 39 bits");
      end
      return word ^ 39'h3 ^ (39'h1 << first) ^ (39'h1 << second);
    end

    // Judge from the ninth write on, because a netlist run from a random
    // start can write noise in the edges before its reset acts
    if (writes > 8) begin
      $error("%m: word %010h written to %0d has syndrome %02h, which is neither clean nor an ECC_TEST pattern",
             word, addr_in, syndrome);
    end
    return word;
  endfunction

  // Write or read one word per enabled edge; a write leaves the read data unchanged
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= stored_word(wd_in);
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
