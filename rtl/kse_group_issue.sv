// Group issue

module kse_group_issue #(
  parameter int GROUP_ROWS = kse_pkg::GROUP_ROWS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    group_valid,
  input  logic [4*GROUP_ROWS-1:0] group_digits,
  input  logic                    group_first,
  input  logic                    group_last,
  output logic                    group_take,

  input  logic                    load,
  input  logic [3:0]              part_ready,
  input  logic                    digit_room,
  input  logic                    mac_free,

  output logic                    grp_valid,
  output logic                    grp_first,
  output logic                    grp_last,
  output logic [4*GROUP_ROWS-1:0] grp_digit,
  output logic                    grp_load
);

  localparam int CADENCE = kse_pkg::CYCLES_PER_GROUP;
  localparam int READY_CYCLES = 4;

  logic [3:0] ready_port;
  logic [2:0] load_hold;
  logic [2:0] ready_run;
  logic [6:0] cadence;
  logic       first_ok;
  logic       issue;

  // Register the partitions' ready at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_port <= '0;
    end else begin
      ready_port <= part_ready;
    end
  end

  // Count the cycles that every partition has been ready, ignoring the first four after a load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_hold <= '0;
      ready_run <= '0;
    end else if (load) begin
      load_hold <= 3'(READY_CYCLES);
      ready_run <= '0;
    end else if (load_hold != '0) begin
      load_hold <= load_hold - 3'd1;
      ready_run <= '0;
    end else if (!(&ready_port) || (issue && group_first)) begin
      ready_run <= '0;
    end else if (ready_run != 3'(READY_CYCLES)) begin
      ready_run <= ready_run + 3'd1;
    end
  end

  // Space groups 96 cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cadence <= '0;
    end else if (issue) begin
      cadence <= 7'(CADENCE - 1);
    end else if (cadence != '0) begin
      cadence <= cadence - 7'd1;
    end
  end

  // Start a key switch only when the partitions and the body MAC can both take it
  assign first_ok = (ready_run == 3'(READY_CYCLES)) && mac_free && !load && !grp_load;
  assign issue = group_valid && (cadence == '0) && digit_room && (!group_first || first_ok);
  assign group_take = issue;

  // Broadcast from one register stage, first and last only with the strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_first <= 1'b0;
      grp_last <= 1'b0;
      grp_load <= 1'b0;
    end else begin
      grp_valid <= issue;
      grp_first <= issue && group_first;
      grp_last <= issue && group_last;
      grp_load <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      grp_digit <= group_digits;
    end
  end

endmodule
