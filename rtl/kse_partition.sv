// Key-switching partition

module kse_partition (
  input  logic                                  clk,
  input  logic                                  ring_clk,
  input  logic                                  rst_n,
  input  logic                                  ring_rst_n,

  // Group broadcast
  input  logic                                  grp_valid,
  input  logic                                  grp_first,
  input  logic                                  grp_last,
  input  logic [4*kse_pkg::GROUP_ROWS-1:0]      grp_digit,
  input  logic                                  grp_load,
  output logic                                  grp_ready,

  // Drained words
  output logic [63:0]                           res_tdata,
  output logic                                  res_tvalid,
  input  logic                                  res_tready,

  // Register ring
  input  logic                                  ring_in_valid,
  input  logic [7:0]                            ring_in_data,
  output logic                                  ring_out_valid,
  output logic [7:0]                            ring_out_data,

  // Scan
  input  logic                                  scan_en,
  input  logic                                  scan_mode,
  input  logic [kse_pkg::PART_SCAN_CHAINS-1:0]  scan_in,
  output logic [kse_pkg::PART_SCAN_CHAINS-1:0]  scan_out
);

  localparam int ROWS = kse_pkg::GROUP_ROWS;
  localparam int ROUNDS = 32 * ROWS;

  logic                        rst_port_n;
  logic                        ring_rst_port_n;
  logic                        core_reset_n;
  logic                        ring_reset_n;

  logic                        group_valid;
  logic                        group_first;
  logic                        group_last;
  logic                        group_load;
  logic [4*ROWS-1:0]           group_digit;

  logic                        config_enable;
  logic                        enable;
  logic                        node_up;
  logic                        ring_up;
  logic                        loaded;
  logic [127:0]                key;
  logic [1:0][127:0]           iv;

  logic                        expander_load;
  logic                        expander_step;
  logic                        expander_emit;
  logic                        expander_save;
  logic                        expander_restart;
  logic [1:0][ROUNDS-1:0]      keystream;

  logic                        digit_load;
  logic                        acc_clear;
  logic [63:0]                 acc_data;
  logic [63:0]                 write_data;

  logic [1:0]                  read_enable;
  logic [1:0][6:0]             read_address;
  logic [1:0][63:0]            read_data;
  logic [1:0]                  write_enable;
  logic [6:0]                  write_address;

  // Register the resets at the port, and take them from the port in scan mode
  always_ff @(posedge clk) begin
    rst_port_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_port_n <= ring_rst_n;
  end

  assign core_reset_n = scan_mode ? rst_n : rst_port_n;
  assign ring_reset_n = scan_mode ? ring_rst_n : ring_rst_port_n;

  // Register the group broadcast at the port
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      group_load <= 1'b0;
    end else begin
      group_valid <= grp_valid;
      group_first <= grp_first;
      group_last <= grp_last;
      group_load <= grp_load;
    end
  end

  always_ff @(posedge clk) begin
    if (grp_valid) begin
      group_digit <= grp_digit;
    end
  end

  // Ring node
  kse_ring_part u_ring (
    .ring_clk       (ring_clk),
    .rst_n          (ring_reset_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ready          (grp_ready),
    .loaded         (loaded),
    .node_up        (node_up),
    .enable         (config_enable),
    .key            (key),
    .iv0            (iv[0]),
    .iv1            (iv[1])
  );

  kse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_enable_sync (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (config_enable),
    .q     (enable)
  );

  // Follow the ring's reset through a core reset too, so that a load asked for just after one still sees it
  kse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ring_up_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (node_up),
    .q     (ring_up)
  );

  // Group sequencing, banks and drain
  kse_acc_ctrl #(
    .ROWS (ROWS)
  ) u_ctrl (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .group_valid      (group_valid),
    .group_first      (group_first),
    .group_last       (group_last),
    .group_load       (group_load),
    .enable           (enable),
    .ring_up          (ring_up),
    .group_ready      (grp_ready),
    .loaded           (loaded),
    .expander_load    (expander_load),
    .expander_step    (expander_step),
    .expander_emit    (expander_emit),
    .expander_save    (expander_save),
    .expander_restart (expander_restart),
    .digit_load       (digit_load),
    .acc_clear        (acc_clear),
    .acc_data         (acc_data),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .res_tdata        (res_tdata),
    .res_tvalid       (res_tvalid),
    .res_tready       (res_tready)
  );

  // Expanders, lanes and adders, one set a coefficient of the cycle
  for (genvar e = 0; e < 2; e++) begin : g_coeff
    logic [ROWS-1:0][31:0] partial_low;
    logic [ROWS-1:0][31:0] partial_high;
    logic [ROWS-1:0]       correct_low;
    logic [ROWS-1:0]       correct_high;

    kse_expander #(
      .ROUNDS (ROUNDS)
    ) u_expander (
      .clk       (clk),
      .rst_n     (core_reset_n),
      .scan_en   (scan_en),
      .load      (expander_load),
      .key       (key),
      .iv        (iv[e]),
      .step      (expander_step),
      .emit      (expander_emit),
      .save      (expander_save),
      .restart   (expander_restart),
      .keystream (keystream[e])
    );

    for (genvar j = 0; j < ROWS; j++) begin : g_lane
      kse_mac_lane u_lane (
        .clk          (clk),
        .digit_load   (digit_load),
        .digit        (group_digit[4*j +: 4]),
        .mask         (keystream[e][32*j +: 32]),
        .partial_low  (partial_low[j]),
        .partial_high (partial_high[j]),
        .correct_low  (correct_low[j]),
        .correct_high (correct_high[j])
      );
    end

    kse_coeff_adder #(
      .LANES (ROWS)
    ) u_adder (
      .clk          (clk),
      .partial_low  (partial_low),
      .partial_high (partial_high),
      .correct_low  (correct_low),
      .correct_high (correct_high),
      .acc_data     (acc_data[32*e +: 32]),
      .acc_clear    (acc_clear),
      .result       (write_data[32*e +: 32])
    );
  end

  // Accumulator banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    kse_acc_ram u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // Leave the scan chains to layout
  assign scan_out = '0;

endmodule
