// Gated memory wrapper testbench

`timescale 1ns / 1ps

module kse_memory_gate_tb;

  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic scan_en;

  // Accumulator bank
  logic        bank_read_enable;
  logic [6:0]  bank_read_address;
  logic [63:0] bank_read_data;
  logic        bank_write_enable;
  logic [6:0]  bank_write_address;
  logic [63:0] bank_write_data;

  // Input buffer
  logic        buffer_write_enable;
  logic [10:0] buffer_write_address;
  logic [38:0] buffer_write_data;
  logic        buffer_read_enable;
  logic [10:0] buffer_read_address;
  logic [38:0] buffer_read_data;

  int checks = 0;
  int failures = 0;
  int flip_check = -1;
  int seed = 1;

  always #0.5 clk = !clk;

  kse_acc_ram u_bank (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data)
  );

  kse_ibuf_ram u_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // Count the macro clock edges between two core edges
  int read_edges = 0;
  int write_edges = 0;
  int buffer_edges = 0;

  always @(posedge u_bank.u_macro.rclk) read_edges++;
  always @(posedge u_bank.u_macro.wclk) write_edges++;
  always @(posedge u_buffer.u_macro.clk) buffer_edges++;

  // Reference contents
  logic [63:0] bank_model [128];
  logic [38:0] buffer_model [2048];
  logic [127:0] bank_known = '0;
  logic [2047:0] buffer_known = '0;

  task automatic expect_equal(string label, logic [63:0] seen, logic [63:0] expected);
    checks++;
    if (checks == flip_check) begin
      expected = ~expected;
    end
    if (seen !== expected) begin
      failures++;
      if (failures <= 10) begin
        $display("FAIL %s: %0h, expected %0h", label, seen, expected);
      end
    end
  endtask

  // Drive one cycle's accesses after the falling edge, as registers would
  task automatic drive_cycle(bit shift);
    @(negedge clk);
    scan_en = shift;
    bank_read_enable = ($urandom % 4) == 0;
    bank_read_address = 7'($urandom);
    bank_write_enable = ($urandom % 3) == 0;
    bank_write_address = 7'($urandom);
    bank_write_data = {$urandom, $urandom};
    buffer_write_enable = ($urandom % 5) == 0;
    buffer_read_enable = !buffer_write_enable && ($urandom % 5) == 0;
    buffer_write_address = 11'($urandom % 64);
    buffer_read_address = 11'($urandom % 64);
    buffer_write_data = {7'($urandom), $urandom};
  endtask

  initial begin
    bit shift;
    bit bank_read_expected;
    bit buffer_read_expected;
    logic [63:0] bank_expected;
    logic [38:0] buffer_expected;

    void'($value$plusargs("flip=%d", flip_check));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("kse_memory_gate_tb: %0d cycles of random accesses, scan shift in the last quarter", CYCLES);

    scan_en = 1'b0;
    bank_read_enable = 1'b0;
    bank_write_enable = 1'b0;
    buffer_write_enable = 1'b0;
    buffer_read_enable = 1'b0;
    repeat (4) @(posedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      shift = cycle >= 3 * CYCLES / 4;
      drive_cycle(shift);
      read_edges = 0;
      write_edges = 0;
      buffer_edges = 0;
      bank_read_expected = bank_read_enable && bank_known[bank_read_address];
      bank_expected = bank_model[bank_read_address];
      buffer_read_expected = buffer_read_enable && buffer_known[buffer_read_address];
      buffer_expected = buffer_model[buffer_read_address];
      @(posedge clk);
      #0.1;

      // Check each gated clock edge against the access that the macro samples
      expect_equal("read clock edge", 64'(read_edges), 64'(bank_read_enable || shift));
      expect_equal("write clock edge", 64'(write_edges), 64'(bank_write_enable || shift));
      expect_equal("buffer clock edge", 64'(buffer_edges),
                   64'(buffer_write_enable || buffer_read_enable || shift));

      // Check the data read and update the reference
      if (bank_read_expected) begin
        expect_equal("bank read data", bank_read_data, bank_expected);
      end
      if (buffer_read_expected) begin
        expect_equal("buffer read data", 64'(buffer_read_data), 64'(buffer_expected));
      end
      if (bank_write_enable) begin
        bank_model[bank_write_address] = bank_write_data;
        bank_known[bank_write_address] = 1'b1;
      end
      if (buffer_write_enable) begin
        buffer_model[buffer_write_address] = buffer_write_data;
        buffer_known[buffer_write_address] = 1'b1;
      end
    end

    $display("kse_memory_gate_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "kse_memory_gate_tb failed");
    end
    $finish;
  end

endmodule
