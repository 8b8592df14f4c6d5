// Coefficient carry-save adder

module kse_coeff_adder #(
  parameter int LANES = kse_pkg::GROUP_ROWS
) (
  input  logic                   clk,
  input  logic [LANES-1:0][31:0] partial_low,
  input  logic [LANES-1:0][31:0] partial_high,
  input  logic [LANES-1:0]       correct_low,
  input  logic [LANES-1:0]       correct_high,
  input  logic [31:0]            acc_data,
  input  logic                   acc_clear,
  output logic [31:0]            result
);

  // Two rows a lane and one row for the corrections of weight 4
  localparam int ROWS = 2 * LANES + 1;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(int rows);
    int levels;
    levels = 0;
    for (int level = 0; level < rows; level++) begin
      if (rows_after(rows, level) > 2) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [LEVELS:0][ROWS-1:0][31:0] tree;
  logic [2:0]  high_count;
  logic [31:0] sum;
  logic [31:0] carry;
  logic [31:0] acc_word;
  logic [31:0] row_sum;
  logic [30:0] row_majority;
  logic [31:0] row_carry;

  // Count the corrections of the high partial products
  always_comb begin
    high_count = '0;
    for (int j = 0; j < LANES; j++) begin
      high_count = high_count + {2'b00, correct_high[j]};
    end
  end

  // Place the partial products. Bits 1:0 of a high partial product are free,
  // so bit 0 takes the correction of the low one.
  for (genvar j = 0; j < LANES; j++) begin : g_rows
    assign tree[0][2*j] = partial_low[j];
    assign tree[0][2*j+1] = partial_high[j] | {31'b0, correct_low[j]};
  end
  assign tree[0][ROWS-1] = {27'b0, high_count, 2'b00};

  // Reduce three rows to two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = rows_after(ROWS, level);
    localparam int OUT = rows_after(ROWS, level + 1);
    localparam int GROUPS = IN / 3;

    for (genvar k = 0; k < GROUPS; k++) begin : g_csa
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [30:0] majority;
      assign a = tree[level][3*k];
      assign b = tree[level][3*k+1];
      assign c = tree[level][3*k+2];
      assign majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
      assign tree[level+1][2*k] = a ^ b ^ c;
      assign tree[level+1][2*k+1] = {majority, 1'b0};
    end

    for (genvar k = 3 * GROUPS; k < IN; k++) begin : g_pass
      assign tree[level+1][k-GROUPS] = tree[level][k];
    end

    for (genvar k = OUT; k < ROWS; k++) begin : g_unused
      assign tree[level+1][k] = '0;
    end
  end

  // Register sum and carry, and the accumulator word, zero in a first group
  always_ff @(posedge clk) begin
    sum <= tree[LEVELS][0];
    carry <= tree[LEVELS][1];
    acc_word <= acc_clear ? '0 : acc_data;
  end

  // Add the accumulator word
  assign row_sum = sum ^ carry ^ acc_word;
  assign row_majority = (sum[30:0] & carry[30:0]) | (sum[30:0] & acc_word[30:0]) | (carry[30:0] & acc_word[30:0]);
  assign row_carry = {row_majority, 1'b0};

  always_ff @(posedge clk) begin
    result <= row_sum + row_carry;
  end

endmodule
