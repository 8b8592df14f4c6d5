// Kreyvium expander

module kse_expander #(
  parameter int ROUNDS = 32 * kse_pkg::GROUP_ROWS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              load,
  input  logic [127:0]      key,
  input  logic [127:0]      iv,
  input  logic              step,
  input  logic              emit,
  input  logic              save,
  input  logic              restart,
  output logic [ROUNDS-1:0] keystream
);

  // K* and IV* turn by ROUNDS places a step, so they come back to place 0
  // after PHASES steps (ROUNDS is a multiple of 32)
  localparam int PHASES = (ROUNDS % 128 == 0) ? 1 : (ROUNDS % 64 == 0) ? 2 : 4;
  localparam int PHASE_BITS = (PHASES > 2) ? 2 : 1;

  logic [288:1]          state;
  logic [288:1]          restart_state;
  logic [288:1]          loaded_state;
  logic [288:1]          next_state;
  logic [127:0]          key_held;
  logic [127:0]          iv_held;
  logic [PHASE_BITS-1:0] phase;
  logic [ROUNDS-1:0]     key_round;
  logic [ROUNDS-1:0]     iv_round;
  logic [ROUNDS-1:0]     stream;
  logic                  state_clk;
  logic                  restart_clk;
  logic                  key_clk;
  logic                  stream_clk;

  // Clock gates
  kse_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (load | restart | step | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  kse_clock_gate u_restart_gate (
    .clk       (clk),
    .enable    (save | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (restart_clk)
  );

  kse_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  kse_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (emit | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  // Key and IV, held for K* and IV*
  always_ff @(posedge key_clk) begin
    if (!rst_n) begin
      key_held <= '0;
      iv_held <= '0;
    end else begin
      key_held <= key;
      iv_held <= iv;
    end
  end

  // Phase of K* and IV*
  if (PHASES > 1) begin : g_phase
    always_ff @(posedge clk) begin
      if (!rst_n || load || restart) begin
        phase <= '0;
      end else if (step) begin
        phase <= phase + 1'b1;
      end
    end
  end else begin : g_fixed_phase
    assign phase = '0;
  end

  // Select K*_0 and IV*_0 of every round, K*_i being key bit i
  always_comb begin
    key_round = '0;
    iv_round = '0;
    for (int q = 0; q < PHASES; q++) begin
      if (phase == PHASE_BITS'(q)) begin
        for (int i = 0; i < ROUNDS; i++) begin
          key_round[i] = key_held[(q * ROUNDS + i) % 128];
          iv_round[i] = iv_held[(q * ROUNDS + i) % 128];
        end
      end
    end
  end

  // Unroll the rounds
  always_comb begin
    logic t1;
    logic t2;
    logic t3;
    next_state = state;
    for (int i = 0; i < ROUNDS; i++) begin
      t1 = next_state[66] ^ next_state[93];
      t2 = next_state[162] ^ next_state[177];
      t3 = next_state[243] ^ next_state[288] ^ key_round[i];
      stream[i] = t1 ^ t2 ^ t3;
      t1 = t1 ^ (next_state[91] & next_state[92]) ^ next_state[171] ^ iv_round[i];
      t2 = t2 ^ (next_state[175] & next_state[176]) ^ next_state[264];
      t3 = t3 ^ (next_state[286] & next_state[287]) ^ next_state[69];
      next_state = {next_state[287:178], t2, next_state[176:94], t1, next_state[92:1], t3};
    end
  end

  // Load key and IV
  assign loaded_state = {1'b0, {66{1'b1}}, iv[127:84], iv[83:0], key[92:0]};

  // Select load and restart after the rounds, from registered controls, so
  // that they add one gate at the end of the path
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (load) begin
      state <= loaded_state;
    end else if (restart) begin
      state <= restart_state;
    end else begin
      state <= next_state;
    end
  end

  // Restart register, the state after initialization
  always_ff @(posedge restart_clk) begin
    if (!rst_n) begin
      restart_state <= '0;
    end else begin
      restart_state <= state;
    end
  end

  // Keystream register
  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      keystream <= '0;
    end else begin
      keystream <= stream;
    end
  end

endmodule
