// Result mux

module kse_result_mux (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             result_valid,
  input  logic [31:0]      result_value,
  input  logic             result_flag,
  output logic             result_take,

  input  logic [3:0][63:0] res_tdata,
  input  logic [3:0]       res_tvalid,
  output logic [3:0]       res_tready,

  output logic [63:0]      m_res_tdata,
  output logic             m_res_tvalid,
  output logic             m_res_tlast,
  output logic             m_res_tuser,
  input  logic             m_res_tready,

  output logic             result_sent
);

  localparam int QUEUE_DEPTH = 4;
  localparam int WORDS = kse_pkg::CYCLES_PER_GROUP;

  typedef enum logic [1:0] {
    WAIT_RESULT,
    DRAIN,
    B_BEAT
  } state_t;

  // Drain sequencer
  state_t      state;
  logic [1:0]  part;
  logic [6:0]  word;
  logic        transfer;
  logic        part_done;
  logic        room;
  logic        drain_next;
  logic [1:0]  part_next;
  logic        b_load;

  // Boundary register, then queue, then output register
  logic        in_valid;
  logic        in_clk;
  logic        in_last;
  logic        in_user;
  logic [63:0] in_data;
  logic [65:0] queue_store [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [65:0] queue_head;
  logic        advance;

  // Take 96 words from each partition in turn
  assign transfer = |(res_tvalid & res_tready);
  assign part_done = transfer && (word == 7'(WORDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_RESULT;
      part <= '0;
      word <= '0;
    end else begin
      case (state)
        WAIT_RESULT: begin
          if (result_valid) begin
            state <= DRAIN;
            part <= '0;
            word <= '0;
          end
        end
        DRAIN: begin
          if (part_done) begin
            word <= '0;
            part <= part + 2'd1;
            if (part == 2'd3) begin
              state <= B_BEAT;
            end
          end else if (transfer) begin
            word <= word + 7'd1;
          end
        end
        B_BEAT: begin
          if (b_load) begin
            state <= WAIT_RESULT;
          end
        end
        default: begin
          state <= WAIT_RESULT;
        end
      endcase
    end
  end

  // Keep room for the beat on the wires and the one in the boundary register
  assign room = (queue_count + 3'(in_valid) + 3'(|res_tready)) < 3'(QUEUE_DEPTH);
  assign drain_next = ((state == DRAIN) && !(part_done && (part == 2'd3)))
                      || ((state == WAIT_RESULT) && result_valid);
  assign part_next = (state == DRAIN) ? (part + 2'(part_done)) : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tready <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        res_tready[index] <= drain_next && room && (part_next == 2'(index));
      end
    end
  end

  // Send b_out last, and free the body MAC's result with it
  assign b_load = (state == B_BEAT) && room;
  assign result_take = b_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer || b_load;
    end
  end

  // Clock the boundary register only while a word can arrive
  kse_clock_gate u_in_gate (
    .clk       (clk),
    .enable    ((|res_tready) || b_load),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= b_load ? {32'd0, result_value} : res_tdata[part];
    in_last <= b_load;
    in_user <= result_flag;
  end

  // Store beats on gated clocks, one gate per entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_entry
    logic entry_clk;
    logic [65:0] entry_data;

    kse_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && (queue_write == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {in_user, in_last, in_data};
    end

    assign queue_store[entry] = entry_data;
  end

  assign queue_head = queue_store[queue_read];
  assign advance = !m_res_tvalid || m_res_tready;
  assign queue_pop = advance && (queue_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (in_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(in_valid) - 3'(queue_pop);
    end
  end

  // Drive the port from flops; only this stage sees m_res_tready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_res_tvalid <= 1'b0;
    end else if (advance) begin
      m_res_tvalid <= (queue_count != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      m_res_tdata <= queue_head[63:0];
    end
  end

  // Reset the control bits so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_res_tlast <= 1'b0;
      m_res_tuser <= 1'b0;
    end else if (queue_pop) begin
      m_res_tlast <= queue_head[64];
      m_res_tuser <= queue_head[65];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_sent <= 1'b0;
    end else begin
      result_sent <= m_res_tvalid && m_res_tready && m_res_tlast;
    end
  end

endmodule
