// Scan shift bench

module scan_shift_tb #(
  parameter int CHAINS = 11,
  parameter int MAX_LENGTH = 400
);

  localparam int PATTERN = MAX_LENGTH + 64;
  localparam int CYCLES = MAX_LENGTH + PATTERN;
  localparam realtime HALF_PERIOD = 5.0;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              ring_rst_n = 1'b1;
  logic              scan_en = 1'b0;
  logic              scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [31:0]       table_words [2*CHAINS];
  int                length [CHAINS];
  bit                parity [CHAINS];
  bit                sent [CHAINS][CYCLES];
  bit                seen [CHAINS][CYCLES];
  int unsigned       state [CHAINS];

  scan_shift_dut dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift clocks, both at 10 ns and in phase
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) ring_clk = ~ring_clk;

  // Next bit of a chain's xorshift pattern
  function automatic bit next_bit(int chain);
    int unsigned value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // Cycles after which the chain gives the pattern back, or -1
  function automatic int delay_seen(int chain, bit inverted);
    for (int delay = 1; delay < CYCLES - 64; delay++) begin
      int errors = 0;
      for (int cycle = delay; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ inverted)) begin
          errors++;
        end
      end
      if (errors == 0) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    string table_file;
    int seed = 1;
    int longest = 0;
    int failures = 0;

    // Read the chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan shift: FAIL: no +chains=FILE");
    end
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 2*CHAINS; i++) begin
      table_words[i] = 32'hffff_ffff;
    end
    $readmemh(table_file, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (table_words[2*chain+1] === 32'hffff_ffff || table_words[2*chain] == 0) begin
        $fatal(1, "scan shift: FAIL: %s has no entry for chain %0d", table_file, chain);
      end
      length[chain] = table_words[2*chain];
      parity[chain] = table_words[2*chain+1][0];
      state[chain] = 32'h9e37_79b9 * (chain + 1) + seed;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest > MAX_LENGTH) begin
      $fatal(1, "scan shift: FAIL: a chain of %0d flops is longer than the bench's %0d", longest, MAX_LENGTH);
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles of shift", CHAINS, longest, CYCLES);

    // Enter shift mode
    scan_mode = 1'b1;
    scan_en = 1'b1;

    // Shift: sample every output, then drive the next bit, at each falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 200 == 199) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, CYCLES);
      end
    end

    // Compare each output with its input, delayed by the chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first;
      string sense;
      errors = 0;
      first = -1;
      sense = parity[chain] ? "inverted" : "true";
      for (int cycle = length[chain]; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - length[chain]] ^ parity[chain])) begin
          errors++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (errors == 0) begin
        $display("scan shift: chain %0d: %0d bits back after %0d cycles, %s: PASS", chain,
                 CYCLES - length[chain], length[chain], sense);
      end else begin
        int true_delay;
        int inverted_delay;
        true_delay = delay_seen(chain, 1'b0);
        inverted_delay = delay_seen(chain, 1'b1);
        failures++;
        $display("scan shift: chain %0d: %0d of %0d bits wrong, first in cycle %0d: FAIL", chain, errors,
                 CYCLES - length[chain], first);
        $display("scan shift: chain %0d expected %s after %0d cycles, seen true after %0d and inverted after %0d (-1: never)",
                 chain, sense, length[chain], true_delay, inverted_delay);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
      $finish;
    end
    $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
  end

endmodule
