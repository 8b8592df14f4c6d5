// SEC-DED (39,32) code

package kse_secded_pkg;

  // Hsiao columns: 32 of the 35 weight-3 codes, leaving out 0x07, 0x0B and 0x70
  // so that every check bit covers 13 or 14 data bits
  localparam logic [6:0] COLUMN [32] = '{
    7'h0D, 7'h0E, 7'h13, 7'h15, 7'h16, 7'h19, 7'h1A, 7'h1C,
    7'h23, 7'h25, 7'h26, 7'h29, 7'h2A, 7'h2C, 7'h31, 7'h32,
    7'h34, 7'h38, 7'h43, 7'h45, 7'h46, 7'h49, 7'h4A, 7'h4C,
    7'h51, 7'h52, 7'h54, 7'h58, 7'h61, 7'h62, 7'h64, 7'h68
  };

  function automatic logic [6:0] check_bits(input logic [31:0] data);
    logic [6:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ COLUMN[bit_index];
      end
    end
    return check;
  endfunction

  function automatic logic [31:0] error_bits(input logic [6:0] syndrome);
    logic [31:0] flip;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      flip[bit_index] = (syndrome == COLUMN[bit_index]);
    end
    return flip;
  endfunction

endpackage
