// Partition unit testbench

`timescale 1ns / 1ps

module kse_partition_tb;

  localparam int ROWS = kse_pkg::GROUP_ROWS;
  localparam int CYCLES = 96;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] KEY = 8'h10;
  localparam logic [7:0] IV0 = 8'h20;
  localparam logic [7:0] IV1 = 8'h30;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n;
  logic              ring_rst_n;
  logic              grp_valid;
  logic              grp_first;
  logic              grp_last;
  logic [4*ROWS-1:0] grp_digit;
  logic              grp_load;
  logic              grp_ready;
  logic [63:0]       res_tdata;
  logic              res_tvalid;
  logic              res_tready;
  logic              ring_in_valid;
  logic [7:0]        ring_in_data;
  logic              ring_out_valid;
  logic [7:0]        ring_out_data;
  logic [10:0]       scan_out;

  int checks = 0;
  int failures = 0;
  int flip_word = -1;
  int words_checked = 0;
  int ready_percent = 100;
  int cycle = 0;
  int ready_run = 0;
  int last_valid = -1000;
  int last_control = -1000;
  int last_load = -1000;
  int back_to_back = 0;
  bit last_sent = 1'b0;
  logic [7:0]  ring_returned [$];
  logic [63:0] expected_words [$];
  logic [127:0] key_loaded;
  logic [1:0][127:0] iv_loaded;

  kse_unit_pkg::kreyvium model [2];

  always #0.5 clk = !clk;
  always #5.15 ring_clk = !ring_clk;

  kse_partition dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .grp_valid      (grp_valid),
    .grp_first      (grp_first),
    .grp_last       (grp_last),
    .grp_digit      (grp_digit),
    .grp_load       (grp_load),
    .grp_ready      (grp_ready),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Count core cycles and how long grp_ready has been high
  always @(posedge clk) begin
    cycle <= cycle + 1;
    ready_run <= grp_ready ? ready_run + 1 : 0;
  end

  // Check that grp_ready falls only after a grp_first or grp_load
  logic ready_before = 1'b0;
  always @(posedge clk) begin
    if (rst_n && ready_before && !grp_ready) begin
      check(cycle - last_control <= 4, "grp_ready fell without grp_first or grp_load");
    end
    ready_before <= grp_ready && rst_n;
  end

  // Take drained words at random and check them in order
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  always @(posedge clk) begin
    if (rst_n && held_valid) begin
      check(res_tvalid && res_tdata == held_data, "res_tdata changed before it was taken");
    end
    held_valid <= rst_n && res_tvalid && !res_tready;
    held_data <= res_tdata;
    if (rst_n && res_tvalid && res_tready) begin
      if (expected_words.size() == 0) begin
        check(1'b0, "drained word without a key switch");
      end else begin
        logic [63:0] expected;
        expected = expected_words.pop_front();
        if (words_checked == flip_word) begin
          expected[0] = !expected[0];
        end
        check(res_tdata === expected, $sformatf("word %0d: %h, expected %h", words_checked, res_tdata, expected));
        words_checked++;
      end
    end
  end

  always @(negedge clk) begin
    res_tready <= $urandom_range(0, 99) < ready_percent;
  end

  // Collect returning ring bytes
  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_returned.push_back(ring_out_data);
    end
  end

  task automatic ring_send(logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    repeat ($urandom_range(0, 1)) @(negedge ring_clk);
  endtask

  task automatic ring_access(logic [7:0] header, logic [7:0] address, logic [7:0] data,
                             output logic [7:0] header_back, output logic [7:0] address_back,
                             output logic [7:0] data_back);
    ring_returned.delete();
    ring_send(header);
    ring_send(address);
    ring_send(data);
    while (ring_returned.size() < 3) begin
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    header_back = ring_returned[0];
    address_back = ring_returned[1];
    data_back = ring_returned[2];
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data, bit refused = 1'b0);
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [7:0] data_back;
    ring_access(8'h80, address, data, header_back, address_back, data_back);
    check(header_back == 8'hC0, $sformatf("write %h: header %h", address, header_back));
    check(address_back == {refused, address[6:0]}, $sformatf("write %h: address byte %h", address, address_back));
    check(data_back == data, $sformatf("write %h: data byte %h", address, data_back));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] value, input bit refused = 1'b0);
    logic [7:0] header_back;
    logic [7:0] address_back;
    ring_access(8'h00, address, 8'($urandom), header_back, address_back, value);
    check(header_back == 8'h40, $sformatf("read %h: header %h", address, header_back));
    check(address_back == {refused, address[6:0]}, $sformatf("read %h: address byte %h", address, address_back));
  endtask

  task automatic configure(logic [127:0] key, logic [127:0] iv0, logic [127:0] iv1);
    ring_write(CTRL, 8'h00);
    for (int b = 0; b < 16; b++) begin
      ring_write(KEY + 8'(b), key[8*b +: 8]);
      ring_write(IV0 + 8'(b), iv0[8*b +: 8]);
      ring_write(IV1 + 8'(b), iv1[8*b +: 8]);
    end
    ring_write(CTRL, 8'h01);
  endtask

  task automatic check_status(logic [7:0] expected, string when);
    logic [7:0] value;
    repeat (8) @(negedge ring_clk);
    ring_read(STATUS, value);
    check(value == expected, $sformatf("STATUS %s: %h, expected %h", when, value, expected));
  endtask

  // Act as the top: strobe grp_load, and issue groups at most once in 96
  // cycles, a first group only after grp_ready has been high for four cycles
  task automatic send_load();
    @(negedge clk);
    grp_load = 1'b1;
    last_load = cycle;
    last_control = cycle;
    @(negedge clk);
    grp_load = 1'b0;
  endtask

  task automatic send_group(bit first, bit last, logic [4*ROWS-1:0] digits, int gap);
    @(negedge clk);
    while (cycle < last_valid + CYCLES + gap) begin
      @(negedge clk);
    end
    if (first) begin
      while (ready_run < 4 || cycle - last_load < 4) begin
        @(negedge clk);
      end
    end
    if (first && last_sent && cycle == last_valid + CYCLES) begin
      back_to_back++;
    end
    last_sent = last;
    grp_valid = 1'b1;
    grp_first = first;
    grp_last = last;
    grp_digit = digits;
    last_valid = cycle;
    if (first) begin
      last_control = cycle;
    end
    @(negedge clk);
    grp_valid = 1'b0;
    grp_first = 1'b0;
    grp_last = 1'b0;
    grp_digit = (4 * ROWS)'($urandom);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!grp_ready && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(grp_ready, "grp_ready did not rise");
  endtask

  // Initialize the models from the key and IVs that a load captures
  function automatic void models_load(logic [127:0] key, logic [127:0] iv0, logic [127:0] iv1);
    key_loaded = key;
    iv_loaded[0] = iv0;
    iv_loaded[1] = iv1;
    model[0].initialize(key, iv0);
    model[1].initialize(key, iv1);
  endfunction

  // Expected drained words: a_out[2c+e] = -sum of d * mask over the groups
  function automatic void expect_switch(logic [4*ROWS-1:0] digits [$]);
    logic [31:0] acc [2][CYCLES];
    for (int e = 0; e < 2; e++) begin
      model[e].restart();
      for (int c = 0; c < CYCLES; c++) begin
        acc[e][c] = '0;
      end
    end
    for (int g = 0; g < digits.size(); g++) begin
      for (int c = 0; c < CYCLES; c++) begin
        for (int j = 0; j < ROWS; j++) begin
          for (int e = 0; e < 2; e++) begin
            logic signed [3:0] digit;
            logic [31:0] mask;
            digit = digits[g][4*j +: 4];
            mask = model[e].word();
            acc[e][c] = acc[e][c] - 32'(int'(digit)) * mask;
          end
        end
      end
    end
    for (int c = 0; c < CYCLES; c++) begin
      expected_words.push_back({acc[1][c], acc[0][c]});
    end
  endfunction

  // One key switch of random digits; gaps delay groups, load_after sends
  // grp_load after that group
  task automatic key_switch(int groups, int gap_max, int load_after = -1);
    logic [4*ROWS-1:0] digits [$];
    for (int g = 0; g < groups; g++) begin
      logic [4*ROWS-1:0] value;
      value = (4 * ROWS)'({$urandom, $urandom});
      if (g == 0) begin
        value[3:0] = 4'h8;
      end
      digits.push_back(value);
    end
    expect_switch(digits);
    for (int g = 0; g < groups; g++) begin
      send_group(g == 0, g == groups - 1, digits[g], $urandom_range(0, gap_max));
      if (g == load_after) begin
        repeat ($urandom_range(1, 40)) @(negedge clk);
        send_load();
      end
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (expected_words.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(expected_words.size() == 0, $sformatf("%0d words not drained", expected_words.size()));
  endtask

  initial begin
    int seed;
    logic [127:0] key_a;
    logic [127:0] key_b;
    logic [127:0] key_c;
    logic [1:0][127:0] iv_a;
    logic [1:0][127:0] iv_b;
    logic [1:0][127:0] iv_c;
    logic [7:0] value;
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [7:0] data_back;

    void'($value$plusargs("flip=%d", flip_word));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model[0] = new();
    model[1] = new();
    key_a = {$urandom, $urandom, $urandom, $urandom};
    key_b = {$urandom, $urandom, $urandom, $urandom};
    key_c = {$urandom, $urandom, $urandom, $urandom};
    iv_a = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    iv_b = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    iv_c = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    grp_valid = 1'b0;
    grp_first = 1'b0;
    grp_last = 1'b0;
    grp_digit = '0;
    grp_load = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (4) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    $display("kse_partition_tb: GROUP_ROWS %0d", ROWS);
    check(!grp_ready && !res_tvalid, "outputs after reset");

    // Ring accesses
    configure(key_a, iv_a[0], iv_a[1]);
    ring_read(KEY + 8'd5, value);
    check(value == key_a[40 +: 8], "KEY read back");
    ring_write(KEY + 8'd5, 8'h5A, 1'b1);
    ring_read(KEY + 8'd5, value);
    check(value == key_a[40 +: 8], "KEY kept after a refused write");
    ring_write(STATUS, 8'h03, 1'b1);
    ring_read(8'h05, value, 1'b1);
    check(value == 8'h00, "unknown address reads 0");
    ring_read(8'h40, value, 1'b1);
    ring_access(8'h03, KEY, 8'h77, header_back, address_back, data_back);
    check(header_back == 8'h02 && address_back == KEY && data_back == 8'h77, "packet for a later node");
    ring_access(8'hC0, CTRL, 8'h00, header_back, address_back, data_back);
    check(header_back == 8'hC0 && address_back == CTRL && data_back == 8'h00, "packet already done");
    ring_read(CTRL, value);
    check(value == 8'h01, "EN still set");
    check_status(8'h00, "before the load");
    $display("ring accesses checked");

    // Load the first key
    send_load();
    models_load(key_a, iv_a[0], iv_a[1]);
    wait_ready(200);
    check_status(8'h03, "after the load");
    $display("key A loaded");

    // Key switches with gaps, back to back, and single groups, under back-pressure
    ready_percent = 60;
    key_switch(3, 40);
    key_switch(2, 0);
    key_switch(1, 0);
    key_switch(2, 7);
    wait_drained(2000);
    $display("key switches under key A checked");

    // Change the ring registers without a load; the expanders keep key A
    ring_write(KEY, 8'h11, 1'b1);
    configure(key_b, iv_b[0], iv_b[1]);
    key_switch(2, 3);

    // A load during a key switch takes effect after its last group
    key_switch(3, 0, 0);
    models_load(key_b, iv_b[0], iv_b[1]);
    key_switch(2, 0);
    wait_drained(2000);
    $display("load during a key switch checked");

    // A load while EN is clear waits for EN
    ring_write(CTRL, 8'h00);
    for (int b = 0; b < 16; b++) begin
      ring_write(KEY + 8'(b), key_c[8*b +: 8]);
      ring_write(IV0 + 8'(b), iv_c[0][8*b +: 8]);
      ring_write(IV1 + 8'(b), iv_c[1][8*b +: 8]);
    end
    send_load();
    repeat (300) @(negedge clk);
    check(!grp_ready, "grp_ready low while a load waits for EN");
    check_status(8'h02, "while a load waits for EN");
    ring_write(CTRL, 8'h01);
    models_load(key_c, iv_c[0], iv_c[1]);
    wait_ready(200);
    key_switch(2, 0);
    wait_drained(2000);
    $display("load waiting for EN checked");

    // Long back-pressure: the third key switch waits for a drained bank
    ready_percent = 0;
    key_switch(1, 0);
    key_switch(1, 0);
    repeat (300) @(negedge clk);
    check(!grp_ready, "grp_ready low while both banks wait");
    ready_percent = 70;
    key_switch(2, 0);
    wait_drained(3000);
    $display("back-pressure checked");

    // A ring reset clears the registers but not the loaded keys
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_read(KEY, value);
    check(value == 8'h00, "KEY cleared by a ring reset");
    ring_read(CTRL, value);
    check(value == 8'h00, "EN cleared by a ring reset");
    key_switch(2, 0);
    wait_drained(2000);
    $display("ring reset checked");

    // A core reset in mid key switch loses its result; the partition loads again
    configure(key_a, iv_a[0], iv_a[1]);
    fork
      key_switch(3, 0);
      begin
        repeat (150) @(negedge clk);
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    grp_valid = 1'b0;
    grp_first = 1'b0;
    grp_last = 1'b0;
    repeat (20) @(negedge clk);
    expected_words.delete();
    rst_n = 1'b1;
    last_valid = -1000;
    repeat (4) @(negedge clk);
    check(!grp_ready && !res_tvalid, "outputs after a core reset");
    check_status(8'h00, "after a core reset");
    send_load();
    models_load(key_a, iv_a[0], iv_a[1]);
    wait_ready(200);
    key_switch(2, 0);
    wait_drained(2000);
    $display("core reset checked");

    check(back_to_back > 0, "no key switch started right after the last group of another");
    $display("kse_partition_tb: %0d words checked, %0d key switches back to back", words_checked, back_to_back);
    $display("kse_partition_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0 || words_checked == 0) begin
      $fatal(1, "kse_partition_tb failed");
    end
    $finish;
  end

endmodule
