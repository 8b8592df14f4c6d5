// Accumulator control

module kse_acc_ctrl #(
  parameter int ROWS = kse_pkg::GROUP_ROWS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Group broadcast, registered at the port
  input  logic              group_valid,
  input  logic              group_first,
  input  logic              group_last,
  input  logic              group_load,
  input  logic              enable,
  input  logic              ring_up,
  output logic              group_ready,
  output logic              loaded,

  // Expander control
  output logic              expander_load,
  output logic              expander_step,
  output logic              expander_emit,
  output logic              expander_save,
  output logic              expander_restart,

  // Lanes and adders
  output logic              digit_load,
  output logic              acc_clear,
  output logic [63:0]       acc_data,

  // Accumulator banks
  output logic [1:0]        read_enable,
  output logic [1:0][6:0]   read_address,
  input  logic [1:0][63:0]  read_data,
  output logic [1:0]        write_enable,
  output logic [6:0]        write_address,

  // Drained words
  output logic [63:0]       res_tdata,
  output logic              res_tvalid,
  input  logic              res_tready
);

  localparam int INIT_STEPS = 1152 / (32 * ROWS);
  localparam logic [6:0] LAST_CYCLE = 7'(kse_pkg::CYCLES_PER_GROUP - 1);
  localparam logic [6:0] WORDS = 7'(kse_pkg::CYCLES_PER_GROUP);
  localparam logic [4:0] LAST_INIT_STEP = 5'(INIT_STEPS - 1);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    INIT,
    SAVE
  } load_state_t;

  load_state_t load_state;
  logic [4:0]  init_count;
  logic        load_pending;
  logic        load_pending_next;
  logic        loaded_next;
  logic        start_load;
  logic        in_switch;
  logic        switch_end;
  logic        first_group;

  logic        k_active;
  logic        k_first;
  logic        k_last;
  logic [6:0]  k_count;
  logic        k_end;
  logic        m_active;
  logic        m_first;
  logic        m_bank;
  logic        m_finish;
  logic [6:0]  m_count;
  logic        a_active;
  logic        a_bank;
  logic        a_finish;
  logic [6:0]  a_count;
  logic        w_active;
  logic        w_bank;
  logic        w_finish;
  logic [6:0]  w_count;

  logic        bank_sel;
  logic        bank_sel_next;
  logic [1:0]  bank_busy;
  logic [1:0]  bank_busy_next;
  logic [1:0]  bank_done;
  logic        drain_bank;
  logic [6:0]  drain_count;
  logic        draining;
  logic        slot_full;
  logic        move;
  logic        issue;
  logic        drain_end;
  logic        result_clk;

  assign first_group = group_valid & group_first;

  // Load the key, initialize and save the restart state

  // Drop a load still waiting when the ring is reset, since the reset clears the key bytes that it would read
  // The partition then keeps its loaded key for the key switches already taken.
  assign start_load = (load_state == IDLE) && load_pending && enable && !in_switch;
  assign load_pending_next = group_load || (load_pending && !start_load && ring_up);
  assign loaded_next = !start_load && (loaded || load_state == SAVE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= IDLE;
      init_count <= '0;
      load_pending <= 1'b0;
      loaded <= 1'b0;
    end else begin
      load_pending <= load_pending_next;
      loaded <= loaded_next;
      case (load_state)
        IDLE: begin
          if (start_load) begin
            load_state <= CAPTURE;
          end
        end
        CAPTURE: begin
          load_state <= INIT;
          init_count <= '0;
        end
        INIT: begin
          init_count <= init_count + 1'b1;
          if (init_count == LAST_INIT_STEP) begin
            load_state <= SAVE;
          end
        end
        default: begin
          load_state <= IDLE;
        end
      endcase
    end
  end

  assign expander_load = load_state == CAPTURE;
  assign expander_save = load_state == SAVE;
  assign expander_step = k_active || load_state == INIT;
  assign expander_emit = k_active;
  assign expander_restart = first_group;

  // Key switch in progress, so that a load waits for its last group
  assign k_end = k_count == LAST_CYCLE;
  assign switch_end = k_active && k_last && k_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_switch <= 1'b0;
    end else begin
      in_switch <= first_group || (in_switch && !switch_end);
    end
  end

  // Count the cycles of stage K
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_active <= 1'b0;
      k_first <= 1'b0;
      k_last <= 1'b0;
      k_count <= '0;
    end else if (group_valid) begin
      k_active <= 1'b1;
      k_first <= group_first;
      k_last <= group_last;
      k_count <= '0;
    end else if (k_active) begin
      k_active <= !k_end;
      k_count <= k_count + 1'b1;
    end
  end

  // Load the digits of the group into the lanes for stage M
  assign digit_load = k_active && k_count == '0;

  // Stages M, A and W
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_active <= 1'b0;
      m_first <= 1'b0;
      m_bank <= 1'b0;
      m_finish <= 1'b0;
      a_active <= 1'b0;
      a_bank <= 1'b0;
      a_finish <= 1'b0;
      w_active <= 1'b0;
      w_bank <= 1'b0;
      w_finish <= 1'b0;
    end else begin
      m_active <= k_active;
      m_first <= k_first;
      m_bank <= bank_sel;
      m_finish <= switch_end;
      a_active <= m_active;
      a_bank <= m_bank;
      a_finish <= m_finish;
      w_active <= a_active;
      w_bank <= a_bank;
      w_finish <= a_finish;
    end
  end

  always_ff @(posedge clk) begin
    m_count <= k_count;
    a_count <= m_count;
    w_count <= a_count;
  end

  // Read data for the adders, zero in a first group
  assign acc_data = m_bank ? read_data[1] : read_data[0];
  assign acc_clear = m_first;

  // Claim the other bank at a first group, and free a bank once every word
  // has been read out of it
  assign bank_sel_next = bank_sel ^ first_group;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy_next[b] = bank_busy[b];
      if (first_group && bank_sel != b[0]) begin
        bank_busy_next[b] = 1'b1;
      end else if (drain_end && drain_bank == b[0]) begin
        bank_busy_next[b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_sel <= 1'b0;
      bank_busy <= '0;
      bank_done <= '0;
    end else begin
      bank_sel <= bank_sel_next;
      bank_busy <= bank_busy_next;
      for (int b = 0; b < 2; b++) begin
        if (w_active && w_finish && w_bank == b[0]) begin
          bank_done[b] <= 1'b1;
        end else if (drain_end && drain_bank == b[0]) begin
          bank_done[b] <= 1'b0;
        end
      end
    end
  end

  // Compute grp_ready from the state after this edge, so that a grp_first or
  // grp_load shows in it within the four cycles that the top waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_ready <= 1'b0;
    end else begin
      group_ready <= loaded_next && !load_pending_next && !bank_busy_next[!bank_sel_next];
    end
  end

  // Drain the finished bank. The macro output holds the word last read until
  // the next read, so it serves as the buffer ahead of the output register.
  // res_tready is used as it arrives, not registered, because the output
  // register must advance on the edge that takes its word.
  assign draining = bank_done[drain_bank];
  assign move = slot_full && (!res_tvalid || res_tready);
  assign issue = draining && drain_count != WORDS && (!slot_full || move);
  assign drain_end = draining && drain_count == WORDS && !slot_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
      res_tvalid <= 1'b0;
      drain_count <= '0;
      drain_bank <= 1'b1;
    end else begin
      slot_full <= issue || (slot_full && !move);
      res_tvalid <= move || (res_tvalid && !res_tready);
      if (issue) begin
        drain_count <= drain_count + 1'b1;
      end else if (drain_end) begin
        drain_count <= '0;
      end
      if (drain_end) begin
        drain_bank <= !drain_bank;
      end
    end
  end

  kse_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_tdata <= drain_bank ? read_data[1] : read_data[0];
  end

  // Issue the accumulator read in stage K, so that its word is registered
  // beside sum and carry at the end of stage M
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_enable[b] = (k_active && !k_first && bank_sel == b[0]) || (issue && drain_bank == b[0]);
      read_address[b] = (draining && drain_bank == b[0]) ? drain_count : k_count;
      write_enable[b] = w_active && w_bank == b[0];
    end
  end

  assign write_address = w_count;

endmodule
