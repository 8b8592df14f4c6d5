// Booth multiplier lane

module kse_mac_lane (
  input  logic        clk,
  input  logic        digit_load,
  input  logic [3:0]  digit,
  input  logic [31:0] mask,
  output logic [31:0] partial_low,
  output logic [31:0] partial_high,
  output logic        correct_low,
  output logic        correct_high
);

  logic one_low;
  logic two_low;
  logic negative_low;
  logic one_high;
  logic two_high;
  logic negative_high;
  logic [31:0] magnitude_low;
  logic [29:0] magnitude_high;

  // Recode the negated digit, -d = (2*d1 - d0) + 4*(2*d3 - d2 - d1), so that
  // the lanes sum to -d*mask and no adder negates the sum. The digit holds
  // for a whole group, so the recoded selects are registered at its start.
  always_ff @(posedge clk) begin
    if (digit_load) begin
      one_low <= digit[0];
      two_low <= digit[1] & !digit[0];
      negative_low <= !digit[1] & digit[0];
      one_high <= digit[2] ^ digit[1];
      two_high <= (digit[3] & !digit[2] & !digit[1]) | (!digit[3] & digit[2] & digit[1]);
      negative_high <= !digit[3] & (digit[2] | digit[1]);
    end
  end

  // Select the multiples
  assign magnitude_low = ({32{one_low}} & mask) | ({32{two_low}} & {mask[30:0], 1'b0});
  assign magnitude_high = ({30{one_high}} & mask[29:0]) | ({30{two_high}} & {mask[28:0], 1'b0});

  // Invert negative multiples, whose correction bits the adder adds
  assign partial_low = magnitude_low ^ {32{negative_low}};
  assign partial_high = {magnitude_high ^ {30{negative_high}}, 2'b00};
  assign correct_low = negative_low;
  assign correct_high = negative_high;

endmodule
