// Expander unit testbench

`timescale 1ns / 1ps

module kse_expander_tb #(
  parameter int ROUNDS = 128
);

  localparam int INIT_STEPS = 1152 / ROUNDS;
  localparam int CYCLES = 96;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              load;
  logic              step;
  logic              emit;
  logic              save;
  logic              restart;
  logic [127:0]      key;
  logic [127:0]      iv;
  logic [ROUNDS-1:0] keystream;

  int checks = 0;
  int failures = 0;
  int flip_check = -1;

  always #0.5 clk = !clk;

  kse_expander #(
    .ROUNDS (ROUNDS)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .load      (load),
    .key       (key),
    .iv        (iv),
    .step      (step),
    .emit      (emit),
    .save      (save),
    .restart   (restart),
    .keystream (keystream)
  );

  kse_unit_pkg::kreyvium model = new();

  // Compare one cycle of keystream with the next rounds of the model
  task automatic check_cycle(string label);
    logic [ROUNDS-1:0] expected;
    for (int i = 0; i < ROUNDS; i++) begin
      expected[i] = model.round();
    end
    if (checks == flip_check) begin
      expected[0] = !expected[0];
    end
    checks++;
    if (keystream !== expected) begin
      failures++;
      $display("FAIL %s: keystream %h, expected %h", label, keystream, expected);
    end
  endtask

  task automatic idle(int cycles);
    logic [ROUNDS-1:0] held;
    for (int i = 0; i < cycles; i++) begin
      held = keystream;
      @(negedge clk);
      checks++;
      if (keystream !== held) begin
        failures++;
        $display("FAIL hold: keystream changed between groups");
      end
    end
  endtask

  // Run one key switch of several groups, with gaps of idle cycles
  task automatic key_switch(int groups, int key_number, int switch_number);
    for (int g = 0; g < groups; g++) begin
      int gap;
      gap = $urandom_range(0, 3);
      idle(gap);
      for (int c = 0; c < CYCLES; c++) begin
        step = 1'b1;
        emit = 1'b1;
        @(negedge clk);
        step = 1'b0;
        emit = 1'b0;
        check_cycle($sformatf("key %0d switch %0d group %0d cycle %0d", key_number, switch_number, g, c));
      end
    end
  endtask

  initial begin
    int seed;
    logic [127:0] key_value;
    logic [127:0] iv_value;
    int switches;
    void'($value$plusargs("flip=%d", flip_check));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 1'b0;
    load = 1'b0;
    step = 1'b0;
    emit = 1'b0;
    save = 1'b0;
    restart = 1'b0;
    key = '0;
    iv = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("kse_expander_tb: %0d rounds a cycle", ROUNDS);

    for (int key_number = 0; key_number < 2; key_number++) begin
      // Load and initialize
      key_value = {$urandom, $urandom, $urandom, $urandom};
      iv_value = {$urandom, $urandom, $urandom, $urandom};
      key = key_value;
      iv = iv_value;
      load = 1'b1;
      @(negedge clk);
      load = 1'b0;
      key = '0;
      iv = '0;
      model.load(key_value, iv_value);
      step = 1'b1;
      repeat (INIT_STEPS) @(negedge clk);
      step = 1'b0;
      for (int i = 0; i < 1152; i++) begin
        void'(model.round());
      end
      save = 1'b1;
      @(negedge clk);
      save = 1'b0;
      model.save();
      $display("key %0d loaded and initialized", key_number);

      // Key switches, each restarting from the saved state
      switches = 3;
      for (int s = 0; s < switches; s++) begin
        int groups;
        groups = $urandom_range(1, 3);
        restart = 1'b1;
        @(negedge clk);
        restart = 1'b0;
        model.restart();
        key_switch(groups, key_number, s);
        $display("key %0d switch %0d: %0d groups checked", key_number, s, groups);
      end

      // Restart in the last cycle of a group, as back-to-back key switches do
      restart = 1'b1;
      @(negedge clk);
      restart = 1'b0;
      model.restart();
      for (int c = 0; c < CYCLES; c++) begin
        step = 1'b1;
        emit = 1'b1;
        restart = c == CYCLES - 1;
        @(negedge clk);
        step = 1'b0;
        emit = 1'b0;
        restart = 1'b0;
        check_cycle($sformatf("key %0d overlap group cycle %0d", key_number, c));
      end
      model.restart();
      for (int c = 0; c < CYCLES; c++) begin
        step = 1'b1;
        emit = 1'b1;
        @(negedge clk);
        step = 1'b0;
        emit = 1'b0;
        check_cycle($sformatf("key %0d after overlap cycle %0d", key_number, c));
      end
      $display("key %0d restart in a group's last cycle checked", key_number);
    end

    $display("kse_expander_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0 || checks == 0) begin
      $fatal(1, "kse_expander_tb failed");
    end
    $finish;
  end

endmodule
