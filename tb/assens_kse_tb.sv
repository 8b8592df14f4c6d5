// Assens-KSE top-level testbench

`timescale 1ns/1ps

module assens_kse_tb;

  import kse_pkg::*;

  // Sizes
  localparam int RESULT_BEATS = 385;
  localparam int CONFIG_WORDS = 52;
  localparam int MAX_BODY_BEATS = 2048;
  localparam int MAX_CT_BEATS = 8192;
  localparam int MAX_RESULTS = 16;
  localparam int MAX_RESULT_WORDS = MAX_RESULTS * RESULT_BEATS;
  localparam int MAX_ERRORS = 20;
  localparam realtime RING_PERIOD_NS = 10.0;
  localparam realtime RESET_NS = 8 * RING_PERIOD_NS;

  // Ring nodes and registers
  localparam int TOP = 0;
  localparam int ADDR_CTRL = 'h00;
  localparam int ADDR_STATUS = 'h01;
  localparam int ADDR_N_LO = 'h02;
  localparam int ADDR_N_HI = 'h03;
  localparam int ADDR_LEVELS = 'h04;
  localparam int ADDR_ECC_TEST = 'h05;
  localparam int ADDR_CT_FRAME_ERRORS = 'h08;
  localparam int ADDR_ECC_CORRECTED = 'h09;
  localparam int ADDR_ECC_UNCORRECTABLE = 'h0A;
  localparam int ADDR_BODY_FRAME_ERRORS = 'h0B;
  localparam int ADDR_RESULTS = 'h0C;
  localparam int ADDR_ID = 'h0F;
  localparam int ADDR_KEY = 'h10;
  localparam int ADDR_IV0 = 'h20;
  localparam int ADDR_IV1 = 'h30;
  localparam int TOP_ID = 'h4B;
  localparam int STATUS_RUN = 1;
  localparam int STATUS_CFG_ERR = 2;
  localparam int STATUS_BUSY = 4;
  localparam int PART_READY = 1;
  localparam int PART_LOADED = 2;

  // Ciphertext and body packet kinds
  localparam int CT_GOOD = 0;
  localparam int CT_EARLY = 1;
  localparam int CT_MISSING = 2;
  localparam int CT_FILLER = 3;
  localparam int BODY_GOOD = 0;
  localparam int BODY_EARLY = 1;
  localparam int BODY_LATE = 2;

  // Random streams
  localparam int RNG_CT = 0;
  localparam int RNG_BODY = 1;
  localparam int RNG_READY = 2;
  localparam int RNG_TEST = 3;
  localparam int RNG_RING = 4;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [63:0] s_ct_tdata = '0;
  logic s_ct_tvalid = 1'b0;
  logic s_ct_tlast = 1'b0;
  logic s_ct_tready;
  logic [127:0] s_body_tdata = '0;
  logic s_body_tvalid = 1'b0;
  logic s_body_tlast = 1'b0;
  logic s_body_tready;
  logic [63:0] m_res_tdata;
  logic m_res_tvalid;
  logic m_res_tlast;
  logic m_res_tuser;
  logic m_res_tready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Pass the reset and test mode to the ports through a process of this
  // module. Verilator did not re-evaluate the logic behind a port written
  // from the steps class until the next clock edge, which delayed the reset
  // bypass of test mode by one edge.
  logic rst_n_port = 1'b0;
  logic scan_mode_port = 1'b0;

  initial begin
    forever begin
      @(rst_n or scan_mode);
      rst_n_port = rst_n;
      scan_mode_port = scan_mode;
    end
  end

  assens_kse dut (
    .clk            (clk),
    .rst_n          (rst_n_port),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_ct_tdata     (s_ct_tdata),
    .s_ct_tvalid    (s_ct_tvalid),
    .s_ct_tlast     (s_ct_tlast),
    .s_ct_tready    (s_ct_tready),
    .s_body_tdata   (s_body_tdata),
    .s_body_tvalid  (s_body_tvalid),
    .s_body_tlast   (s_body_tlast),
    .s_body_tready  (s_body_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tlast    (m_res_tlast),
    .m_res_tuser    (m_res_tuser),
    .m_res_tready   (m_res_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode_port),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "smoke";
  string primary_case = "smoke";
  int unsigned seed = 1;
  realtime clk_period_ns = 0.943;
  realtime clk_high_ns = 0.472;
  realtime clk_low_ns = 0.471;
  realtime ring_phase_ns = 3.0;
  realtime watchdog_ns = 400000.0;
  int error_count = 0;
  int unsigned rng_state [5] = '{1, 2, 3, 4, 5};

  // Case data, two slots
  string case_name [2] = '{"", ""};
  int case_n [2] = '{0, 0};
  int case_l [2] = '{0, 0};
  int case_k [2] = '{0, 0};
  int case_rows [2] = '{0, 0};
  int case_groups [2] = '{0, 0};
  int case_body_beats [2] = '{0, 0};
  int case_ct_beats [2] = '{0, 0};
  logic [31:0] config_words0 [CONFIG_WORDS];
  logic [31:0] config_words1 [CONFIG_WORDS];
  logic [127:0] body_words0 [MAX_BODY_BEATS];
  logic [127:0] body_words1 [MAX_BODY_BEATS];
  logic [63:0] ct_words0 [MAX_CT_BEATS];
  logic [63:0] ct_words1 [MAX_CT_BEATS];
  logic [63:0] result_words0 [MAX_RESULT_WORDS];
  logic [63:0] result_words1 [MAX_RESULT_WORDS];

  // Cycle counts and judging
  longint core_cycle = 0;
  longint ring_cycle = 0;
  bit judge_core = 1'b0;
  bit judge_ring = 1'b0;
  int core_reset_count = 0;
  int ring_reset_count = 0;

  // Count the edges of each reset's low time and of the time since it rose;
  // a reset acts from the fifth edge after the fall to the fifth after the rise
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int ring_reset_edges = 0;
  int ring_release_edges = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_reset_edges <= core_release_edges > 0 ? 1 : core_reset_edges + 1;
      core_release_edges <= 0;
    end else if (core_release_edges < 1000) begin
      core_release_edges <= core_release_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_reset_edges <= ring_release_edges > 0 ? 1 : ring_reset_edges + 1;
      ring_release_edges <= 0;
    end else if (ring_release_edges < 1000) begin
      ring_release_edges <= ring_release_edges + 1;
    end
  end

  // A count of edges since the rise still above 0 with the port low means the
  // current low time has had no edge yet. In test mode the port reset acts
  // from the first edge after the fall and is released on the first edge
  // after the rise.
  function automatic bit core_in_reset();
    if (scan_mode === 1'b1) begin
      return rst_n !== 1'b1 && core_reset_edges >= 1 && core_release_edges == 0;
    end
    return core_reset_edges >= 5 && (rst_n !== 1'b1 ? core_release_edges == 0 : core_release_edges < 5);
  endfunction

  function automatic bit ring_in_reset();
    return ring_reset_edges >= 5 && (ring_rst_n !== 1'b1 ? ring_release_edges == 0 : ring_release_edges < 5);
  endfunction

  // Ciphertext stream
  typedef struct {
    int slot;
    int index;
    int kind;
    int beats;
  } ct_job_t;

  ct_job_t ct_jobs [$];
  bit ct_busy = 1'b0;
  int ct_beat = 0;
  int ct_beats_taken = 0;
  bit ct_hold = 1'b0;
  int ct_gap_pct = 0;
  int ct_jobs_finished = 0;
  int ct_stall_beat = -1;
  longint ct_last_take_cycle = -10;
  longint ct_first_take_cycle = -1;

  // Body stream
  int body_chunk = 0;
  int body_beat = 0;
  bit body_run = 1'b0;
  bit body_pause = 1'b0;
  bit body_paused = 1'b0;
  bit body_hold = 1'b0;
  int body_stall_chunk = -1;
  int body_stall_beat = -1;
  int body_idle_chunk = -1;
  int body_gap_pct = 0;
  int body_switch_chunk = 0;
  int body_slot_old = 0;
  int body_slot_new = 0;
  int body_error_kind [int];
  int body_align_chunk = 0;
  bit body_align_known = 1'b0;
  int ks_since_align = 0;

  // The top knows where the body stream stands once it has taken a last
  // after its most recent core reset
  bit body_place_known = 1'b0;

  // Result stream
  typedef struct {
    int slot;
    int index;
    bit flagged;
    int ecc_kind;
  } result_t;

  result_t expected [$];
  result_t current_result;
  bit result_active = 1'b0;
  int result_beat = 0;
  int results_done = 0;
  int results_good = 0;
  int results_flagged = 0;
  longint result_start_cycles [$];
  int ready_low_pct = 0;
  int ready_stall_result = -1;
  int ready_stall_beat = -1;
  int ready_stall_cycles = 0;
  bit ready_stall_done = 1'b0;

  // Expected status, cleared by a core reset
  int model_ct_frame_errors = 0;
  int model_body_frame_errors = 0;
  int model_results = 0;
  int model_ecc_words_n = 0;
  int model_ecc_words_n1 = 0;
  int model_ecc_uncorr_n = 0;
  int model_ecc_uncorr_n1 = 0;
  int ecc_words_seen = -1;
  int ecc_test_active = 0;
  realtime model_change_ns = 0.0;

  // Top reads across a reset, with the values expected before and after it
  int reset_read_id [$];
  int reset_read_address [$];
  int reset_old [int];
  int reset_new [int];

  // Ring host
  typedef struct {
    logic [7:0] header;
    logic [7:0] address;
    logic [7:0] data;
    logic [7:0] reply_header;
    logic [7:0] reply_address;
    int expect_value;
    int id;
  } ring_access_t;

  ring_access_t ring_pending [$];
  logic [7:0] ring_tx [$];
  longint ring_tx_cycle [$];
  logic [7:0] ring_rx [$];
  int ring_reply [int];
  longint ring_reply_sample [int];
  int ring_next_id = 0;
  int ring_gap_pct = 0;
  bit ring_ready_wait = 1'b0;
  bit ring_ready_up = 1'b0;
  longint ring_release_cycle = 0;
  longint ring_first_take_cycle = -1;
  int ring_ready_delay = -1;

  // Pick a string; a ?: of two literals pads the shorter one
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  function automatic void note(string text);
    $display("[%9.1f ns, clk %0d] %s", $realtime, core_cycle, text);
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("[%9.1f ns, clk %0d] FAIL: %s", $realtime, core_cycle, text);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped early)", error_count);
      $fatal(1, "bench stopped after %0d errors", error_count);
    end
  endfunction

  task automatic finish_bench();
    if (expected.size() != 0) begin
      fail($sformatf("%0d results never arrived", expected.size()));
    end
    if (ct_jobs.size() != 0 || ct_busy) begin
      fail($sformatf("%0d ciphertexts never taken", ct_jobs.size() + ct_busy));
    end
    if (result_active) begin
      fail($sformatf("result stopped at beat %0d", result_beat));
    end
    note($sformatf("%0d results (%0d good, %0d flagged), %0d ring accesses",
                   results_good + results_flagged, results_good, results_flagged, ring_next_id));
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "bench failed");
    end
  endtask

  // Draw from one of the seeded streams
  function automatic int unsigned draw(int stream);
    int unsigned state;
    state = rng_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    rng_state[stream] = state;
    return state;
  endfunction

  function automatic bit chance(int stream, int percent);
    if (percent <= 0) begin
      return 1'b0;
    end
    return (draw(stream) % 100) < percent;
  endfunction

  function automatic int pick(int stream, int low, int high);
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  // Case access
  function automatic logic [31:0] config_word(int slot, int index);
    return slot == 0 ? config_words0[index] : config_words1[index];
  endfunction

  function automatic logic [127:0] body_word(int slot, int index);
    return slot == 0 ? body_words0[index] : body_words1[index];
  endfunction

  function automatic logic [63:0] ct_word(int slot, int index, int beat);
    int address;
    address = index * case_ct_beats[slot] + beat;
    return slot == 0 ? ct_words0[address] : ct_words1[address];
  endfunction

  function automatic logic [63:0] result_word(int slot, int index, int beat);
    int address;
    address = index * RESULT_BEATS + beat;
    return slot == 0 ? result_words0[address] : result_words1[address];
  endfunction

  // Byte b of the key (group 0), IV0 (1) or IV1 (2) of partition p
  function automatic logic [7:0] key_byte(int slot, int partition, int group, int b);
    logic [31:0] word;
    word = config_word(slot, 4 + 12 * partition + 4 * group + b / 4);
    return word[8 * (b % 4) +: 8];
  endfunction

  // Count the data lines of a hex file, or -1 when it can't be opened
  function automatic int hex_lines(string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line.substr(0, 0) != "/" && line.substr(0, 0) != "\n" && line.substr(0, 0) != "@") begin
        count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic bit check_file(string path, int lines);
    int found;
    found = hex_lines(path);
    if (found < 0) begin
      fail($sformatf("can't read %s", path));
      return 1'b0;
    end
    if (found != lines) begin
      fail($sformatf("%s has %0d words, expected %0d", path, found, lines));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(int slot, string name);
    string folder;
    int n;
    int l;
    folder = {"tests/cases/", name, "/"};
    case_name[slot] = name;
    if (!check_file({folder, "config.hex"}, CONFIG_WORDS)) begin
      finish_bench();
    end
    if (slot == 0) begin
      $readmemh({folder, "config.hex"}, config_words0, 0, CONFIG_WORDS - 1);
    end else begin
      $readmemh({folder, "config.hex"}, config_words1, 0, CONFIG_WORDS - 1);
    end
    n = int'(config_word(slot, 0));
    l = int'(config_word(slot, 1));
    case_n[slot] = n;
    case_l[slot] = l;
    case_k[slot] = int'(config_word(slot, 3));
    if (n < 1 || n > 2048 || l < 1 || l > 4 || case_k[slot] < 1 || case_k[slot] > MAX_RESULTS
        || case_k[slot] * ((n + 2) / 2) > MAX_CT_BEATS) begin
      fail($sformatf("case %s: n %0d, l %0d, K %0d out of range", name, n, l, case_k[slot]));
      finish_bench();
    end
    if (int'(config_word(slot, 2)) != GROUP_ROWS) begin
      fail($sformatf("case %s was made for G = %0d, the design has %0d", name, config_word(slot, 2), GROUP_ROWS));
      finish_bench();
    end
    case_rows[slot] = n * l;
    case_groups[slot] = (n * l + GROUP_ROWS - 1) / GROUP_ROWS;
    case_body_beats[slot] = (n * l + 3) / 4;
    case_ct_beats[slot] = (n + 2) / 2;
    if (!check_file({folder, "body.hex"}, case_body_beats[slot])
        || !check_file({folder, "ct.hex"}, case_k[slot] * case_ct_beats[slot])
        || !check_file({folder, "res.hex"}, case_k[slot] * RESULT_BEATS)) begin
      finish_bench();
    end
    if (slot == 0) begin
      $readmemh({folder, "body.hex"}, body_words0, 0, case_body_beats[slot] - 1);
      $readmemh({folder, "ct.hex"}, ct_words0, 0, case_k[slot] * case_ct_beats[slot] - 1);
      $readmemh({folder, "res.hex"}, result_words0, 0, case_k[slot] * RESULT_BEATS - 1);
    end else begin
      $readmemh({folder, "body.hex"}, body_words1, 0, case_body_beats[slot] - 1);
      $readmemh({folder, "ct.hex"}, ct_words1, 0, case_k[slot] * case_ct_beats[slot] - 1);
      $readmemh({folder, "res.hex"}, result_words1, 0, case_k[slot] * RESULT_BEATS - 1);
    end
    note($sformatf("case %s in slot %0d: n %0d, l %0d, K %0d, %0d groups, %0d body beats",
                   name, slot, n, l, case_k[slot], case_groups[slot], case_body_beats[slot]));
  endtask

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Status model
  function automatic void model_clear();
    model_ct_frame_errors = 0;
    model_body_frame_errors = 0;
    model_results = 0;
    model_ecc_words_n = 0;
    model_ecc_words_n1 = 0;
    model_ecc_uncorr_n = 0;
    model_ecc_uncorr_n1 = 0;
    model_change_ns = $realtime;
  endfunction

  function automatic int saturate(int value);
    return value > 255 ? 255 : value;
  endfunction

  // Body packet and flag of the next key switch
  function automatic int body_slot_of(int chunk);
    return chunk >= body_switch_chunk ? body_slot_new : body_slot_old;
  endfunction

  function automatic bit next_ks_body_flag(int slot);
    int chunk;
    chunk = body_align_chunk + ks_since_align;
    ks_since_align++;
    if (!body_align_known) begin
      return 1'b0;
    end
    if (body_slot_of(chunk) != slot) begin
      fail($sformatf("bench schedule: key switch of %s would use a %s body packet",
                     case_name[slot], case_name[body_slot_of(chunk)]));
    end
    return body_error_kind.exists(chunk);
  endfunction

  // Record what a ciphertext whose last beat was just taken must give
  function automatic void ct_finished(ct_job_t job);
    result_t result;
    bit body_flag;
    ct_jobs_finished++;
    if (job.kind == CT_FILLER) begin
      return;
    end
    body_flag = next_ks_body_flag(job.slot);
    result.slot = job.slot;
    result.index = job.index;
    result.flagged = job.kind != CT_GOOD || body_flag || ecc_test_active == 3;
    result.ecc_kind = job.kind != CT_GOOD ? 0 : ecc_test_active;
    expected.push_back(result);
    if (job.kind != CT_GOOD) begin
      model_ct_frame_errors = saturate(model_ct_frame_errors + 1);
      body_align_known = 1'b0;
    end
  endfunction

  // ECC errors are counted as the words are read, so count them once the result has left
  function automatic void ecc_counted(result_t result);
    if (result.ecc_kind == 1 || result.ecc_kind == 2) begin
      model_ecc_words_n += case_n[result.slot];
      model_ecc_words_n1 += case_n[result.slot] + 1;
    end else if (result.ecc_kind == 3) begin
      model_ecc_uncorr_n += case_n[result.slot];
      model_ecc_uncorr_n1 += case_n[result.slot] + 1;
    end
  endfunction

  // Ciphertext driver; inputs change on the falling edge and outputs are
  // sampled a quarter period before the rising edge, away from any race
  task automatic ct_driver();
    ct_job_t job;
    int reset_mark;
    bit take;
    bit offered;
    bit last;
    bit valid;
    bit idle;
    int idle_beat;
    int idle_left;
    int sample_mark;
    take = 1'b0;
    idle_beat = -1;
    idle_left = 0;
    reset_mark = core_reset_count;
    sample_mark = core_reset_count;
    forever begin
      @(posedge clk);
      core_cycle++;

      // A reset that began after the sample cancels the transfer
      if (sample_mark != core_reset_count) begin
        take = 1'b0;
      end
      if (take) begin
        if (core_cycle - ct_last_take_cycle < 2) begin
          fail("s_ct took beats on consecutive cycles");
        end
        ct_last_take_cycle = core_cycle;
        if (ct_first_take_cycle < 0) begin
          ct_first_take_cycle = core_cycle;
        end
        ct_beats_taken++;
        last = ct_beat == job.beats - 1;
        ct_beat++;
        if (last) begin
          ct_finished(job);
          ct_busy = 1'b0;
        end
      end
      offered = s_ct_tvalid && !take;

      // Drop a ciphertext that a core reset cut
      if (ct_busy && reset_mark != core_reset_count) begin
        if (ct_beat > 0) begin
          note($sformatf("ciphertext %s[%0d] cut by the core reset at beat %0d",
                         case_name[job.slot], job.index, ct_beat));
          ct_busy = 1'b0;
          offered = 1'b0;
        end
      end
      reset_mark = core_reset_count;
      if (!ct_busy && !ct_hold && ct_jobs.size() > 0 && rst_n === 1'b1) begin
        job = ct_jobs.pop_front();
        ct_busy = 1'b1;
        ct_beat = 0;
        idle_beat = -1;
      end

      // Leave idle cycles with s_ct_tlast high before each filler beat, since
      // a discard must end only on a last that is taken
      if (ct_busy && job.kind == CT_FILLER && !offered && idle_beat != ct_beat) begin
        idle_beat = ct_beat;
        idle_left = 4;
      end
      idle = idle_left > 0;
      if (idle) begin
        idle_left--;
      end

      // Hold an offered beat until it is taken
      valid = offered || (ct_busy && !idle && ct_beat != ct_stall_beat && !chance(RNG_CT, ct_gap_pct));
      @(negedge clk);
      if (!offered) begin
        s_ct_tvalid = valid;
        if (valid) begin
          s_ct_tlast = job.kind != CT_MISSING && ct_beat == job.beats - 1;
          if (job.kind == CT_FILLER) begin
            s_ct_tdata = {32'hF111_E500 | 32'(ct_beat), 32'h0BAD_0000 | 32'(ct_beat)};
          end else begin
            s_ct_tdata = ct_word(job.slot, job.index, ct_beat);

            // Fill the unused upper half of the last beat, which must be ignored
            if (case_n[job.slot] % 2 == 0 && ct_beat == case_ct_beats[job.slot] - 1) begin
              s_ct_tdata[63:32] = draw(RNG_CT);
            end
          end
        end
      end

      // Offer nothing while the core is held in reset
      if (rst_n !== 1'b1) begin
        s_ct_tvalid = 1'b0;
      end

      // Put noise on data and last between beats, where they mean nothing
      if (!s_ct_tvalid) begin
        s_ct_tdata = {draw(RNG_CT), draw(RNG_CT)};
        s_ct_tlast = draw(RNG_CT) % 2;
        if (idle) begin
          s_ct_tlast = 1'b1;
        end
      end
      #(clk_low_ns / 2);
      sample_mark = core_reset_count;
      take = s_ct_tvalid === 1'b1 && s_ct_tready === 1'b1 && rst_n === 1'b1;
      if (judge_core) begin
        if ($isunknown(s_ct_tready)) begin
          fail("s_ct_tready unknown");
        end
        if (core_in_reset() && s_ct_tready !== 1'b0) begin
          fail("s_ct_tready high during a core reset");
          take = 1'b0;
        end
      end
    end
  endtask

  // Body driver; a packet is a run of beats ending on a last
  task automatic body_driver();
    int slot;
    int kind;
    int beats;
    bit take;
    bit offered;
    bit valid;
    bit stop;
    bit idle;
    int idle_left;
    int sample_mark;
    take = 1'b0;
    idle_left = 0;
    sample_mark = core_reset_count;
    forever begin
      @(posedge clk);
      if (sample_mark != core_reset_count) begin
        take = 1'b0;
      end
      if (take) begin
        if (s_body_tlast) begin
          if (rst_n === 1'b1 && !core_in_reset()) begin
            body_place_known = 1'b1;
          end
          if (body_error_kind.exists(body_chunk)) begin
            model_body_frame_errors = saturate(model_body_frame_errors + 1);
            model_change_ns = $realtime;
          end
          body_chunk++;
          body_beat = 0;
        end else begin
          body_beat++;
        end
      end
      offered = s_body_tvalid && !take;

      // Leave idle cycles with s_body_tlast high before the extra beat of a
      // late last, which the discard after the missing last must not end on
      if (!offered && body_idle_chunk != body_chunk && body_error_kind.exists(body_chunk)
          && body_error_kind[body_chunk] == BODY_LATE && body_beat == case_body_beats[body_slot_of(body_chunk)]) begin
        body_idle_chunk = body_chunk;
        idle_left = 4;
      end
      idle = idle_left > 0;
      if (idle) begin
        idle_left--;
      end

      // Stop between beats when asked
      stop = !body_run || body_hold || idle || (body_pause && body_beat == 0)
             || (body_chunk == body_stall_chunk && body_beat == body_stall_beat);
      if (!offered) begin
        body_paused = stop && body_pause && body_beat == 0;
      end
      valid = offered || (!stop && !chance(RNG_BODY, body_gap_pct));
      @(negedge clk);
      if (!offered) begin
        s_body_tvalid = valid;
        if (valid) begin
          slot = body_slot_of(body_chunk);
          kind = body_error_kind.exists(body_chunk) ? body_error_kind[body_chunk] : BODY_GOOD;
          beats = case_body_beats[slot] + (kind == BODY_LATE ? 1 : 0) - (kind == BODY_EARLY ? 1 : 0);
          s_body_tdata = body_beat < case_body_beats[slot] ? body_word(slot, body_beat) : ~body_word(slot, 0);

          // Fill the bodies past the last row, which must be ignored
          if (body_beat == case_body_beats[slot] - 1) begin
            for (int q = case_rows[slot] % 4; q > 0 && q < 4; q++) begin
              s_body_tdata[32 * q +: 32] = draw(RNG_BODY);
            end
          end
          s_body_tlast = body_beat == beats - 1;
        end
      end

      // Put noise on data and last between beats, where they mean nothing
      if (!s_body_tvalid) begin
        s_body_tdata = {draw(RNG_BODY), draw(RNG_BODY), draw(RNG_BODY), draw(RNG_BODY)};
        s_body_tlast = draw(RNG_BODY) % 2;
        if (idle) begin
          s_body_tlast = 1'b1;
        end
      end
      #(clk_low_ns / 2);
      sample_mark = core_reset_count;
      take = s_body_tvalid === 1'b1 && s_body_tready === 1'b1;
      if (judge_core) begin
        if ($isunknown(s_body_tready)) begin
          fail("s_body_tready unknown");
        end
        if (core_in_reset() && s_body_tready !== 1'b0) begin
          fail("s_body_tready high during a core reset");
          take = 1'b0;
        end
      end
    end
  endtask

  // Result monitor and m_res_tready driver
  task automatic check_result_beat(logic [63:0] data, logic last, logic user);
    logic [63:0] want;
    if (result_beat == 0) begin
      if (expected.size() == 0) begin
        fail("result beat with no ciphertext outstanding");
        current_result.slot = 0;
        current_result.index = 0;
        current_result.flagged = 1'b1;
      end else begin
        current_result = expected.pop_front();
      end
      result_active = 1'b1;
      result_start_cycles.push_back(core_cycle);
    end
    if (last !== (result_beat == RESULT_BEATS - 1)) begin
      fail($sformatf("result %0d (%s[%0d]): m_res_tlast %b on beat %0d", results_done,
                     case_name[current_result.slot], current_result.index, last, result_beat));
    end
    if (current_result.flagged) begin
      if (user !== 1'b1) begin
        fail($sformatf("result %0d (%s[%0d]): m_res_tuser clear on beat %0d of a flagged result",
                       results_done, case_name[current_result.slot], current_result.index, result_beat));
      end
    end else begin
      want = result_word(current_result.slot, current_result.index, result_beat);
      if (user !== 1'b0) begin
        fail($sformatf("result %0d (%s[%0d]): m_res_tuser set on beat %0d of a good result",
                       results_done, case_name[current_result.slot], current_result.index, result_beat));
      end else if (data !== want) begin
        fail($sformatf("result %0d (%s[%0d]) beat %0d: got %016h, expected %016h", results_done,
                       case_name[current_result.slot], current_result.index, result_beat, data, want));
      end
    end
    result_beat++;
    if (result_beat == RESULT_BEATS) begin
      result_beat = 0;
      result_active = 1'b0;
      results_done++;
      if (current_result.flagged) begin
        results_flagged++;
      end else begin
        results_good++;
      end
      model_results = (model_results + 1) % 256;
      ecc_counted(current_result);
      model_change_ns = $realtime;
      note($sformatf("result %0d done: %s[%0d]%s", results_done, case_name[current_result.slot],
                     current_result.index, choose(current_result.flagged, ", flagged", "")));
    end
  endtask

  task automatic result_monitor();
    bit take;
    bit stalled;
    bit ready;
    int reset_mark;
    int stall_left;
    logic [63:0] data;
    logic last;
    logic user;
    take = 1'b0;
    stalled = 1'b0;
    stall_left = 0;
    reset_mark = core_reset_count;
    forever begin
      @(posedge clk);
      if (reset_mark != core_reset_count) begin
        take = 1'b0;
      end
      if (take) begin
        check_result_beat(data, last, user);
      end

      // Decide ready for the next edge
      if (stall_left == 0 && !ready_stall_done && results_done == ready_stall_result
          && result_beat == ready_stall_beat) begin
        stall_left = ready_stall_cycles;
        ready_stall_done = 1'b1;
        note($sformatf("holding m_res_tready low for %0d cycles at beat %0d", stall_left, result_beat));
      end
      if (stall_left > 0) begin
        stall_left--;
        ready = 1'b0;
      end else begin
        ready = !chance(RNG_READY, ready_low_pct);
      end
      @(negedge clk);
      m_res_tready = ready;
      #(clk_low_ns / 2);
      if (judge_core) begin
        if ($isunknown(m_res_tvalid)) begin
          fail("m_res_tvalid unknown");
        end
        if (core_in_reset() && m_res_tvalid !== 1'b0) begin
          fail("m_res_tvalid high during a core reset");
        end
        if (stalled && rst_n === 1'b1 && reset_mark == core_reset_count) begin
          if (m_res_tvalid !== 1'b1) begin
            fail("m_res_tvalid dropped before the beat was taken");
          end else if (m_res_tdata !== data || m_res_tlast !== last || m_res_tuser !== user) begin
            fail("m_res data, last or user changed while stalled");
          end
        end
      end
      reset_mark = core_reset_count;
      data = m_res_tdata;
      last = m_res_tlast;
      user = m_res_tuser;
      take = m_res_tvalid === 1'b1 && m_res_tready === 1'b1 && rst_n === 1'b1;
      stalled = m_res_tvalid === 1'b1 && m_res_tready !== 1'b1;
    end
  endtask

  // Ring host
  function automatic logic [7:0] reply_header(logic [7:0] header, bit refused);
    int hop;
    hop = int'(header[2:0]);
    if (hop <= 4) begin
      return {header[7], 1'b1, header[5:3], 3'd0};
    end
    return {header[7], 1'b0, header[5:3], 3'(hop - 5)};
  endfunction

  // Queue an access; expect_value is the read data to check, or -1
  function automatic int ring_post(bit write, int hop, int address, int data, bit refused, int expect_value);
    ring_access_t access;
    access.id = ring_next_id;
    ring_next_id++;
    access.header = {write, 1'b0, 3'(draw(RNG_RING)), 3'(hop)};
    access.address = 8'(address);
    access.data = write ? 8'(data) : 8'(draw(RNG_TEST));
    access.reply_header = reply_header(access.header, refused);
    access.reply_address = (refused && hop <= 4) ? (access.address | 8'h80) : access.address;
    access.expect_value = write || hop > 4 ? int'(access.data) : expect_value;
    ring_pending.push_back(access);
    ring_tx.push_back(access.header);
    ring_tx.push_back(access.address);
    ring_tx.push_back(access.data);
    return access.id;
  endfunction

  task automatic ring_write(int hop, int address, int data, bit refused = 1'b0);
    void'(ring_post(1'b1, hop, address, data, refused, -1));
  endtask

  task automatic ring_check(int hop, int address, int value, bit refused = 1'b0);
    void'(ring_post(1'b0, hop, address, 0, refused, value));
  endtask

  task automatic ring_sync(int timeout_cycles = 3000);
    int waited;
    waited = 0;
    while (ring_pending.size() > 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("ring: %0d accesses never returned", ring_pending.size()));
        return;
      end
    end
  endtask

  task automatic ring_read(int hop, int address, output int value, input bit refused = 1'b0);
    int id;
    int waited;
    id = ring_post(1'b0, hop, address, 0, refused, -1);
    waited = 0;
    while (!ring_reply.exists(id)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("ring: read of hop %0d address %02h never returned", hop, address));
        value = -1;
        return;
      end
    end
    value = ring_reply[id];
    ring_reply.delete(id);
  endtask

  function automatic void ring_receive(logic [7:0] value);
    ring_access_t access;
    longint taken;
    ring_rx.push_back(value);
    taken = ring_tx_cycle.size() > 0 ? ring_tx_cycle[0] : -1;
    if (ring_tx_cycle.size() == 0) begin
      fail($sformatf("ring: byte %02h returned with none in flight", value));
    end else if (ring_cycle != ring_tx_cycle[0] + 6) begin
      fail($sformatf("ring: byte %02h returned %0d cycles after it was taken, expected 6",
                     value, ring_cycle - ring_tx_cycle[0]));
      void'(ring_tx_cycle.pop_front());
    end else begin
      void'(ring_tx_cycle.pop_front());
    end
    if (ring_rx.size() < 3) begin
      return;
    end
    if (ring_pending.size() == 0) begin
      fail("ring: a packet returned that was never sent");
      ring_rx.delete();
      return;
    end
    access = ring_pending.pop_front();

    if (ring_rx[0] !== access.reply_header || ring_rx[1] !== access.reply_address
        || (access.expect_value >= 0 && ring_rx[2] !== 8'(access.expect_value))) begin
      fail($sformatf("ring: sent %02h %02h %02h, got %02h %02h %02h, expected %02h %02h %s",
                     access.header, access.address, access.data, ring_rx[0], ring_rx[1], ring_rx[2],
                     access.reply_header, access.reply_address,
                     access.expect_value >= 0 ? $sformatf("%02h", access.expect_value) : "any"));
    end
    if (!access.header[7]) begin
      ring_reply[access.id] = int'(ring_rx[2]);

      // The addressed node samples a read on the edge that takes its data byte
      ring_reply_sample[access.id] = taken;
    end
    ring_rx.delete();
  endfunction

  task automatic ring_process();
    bit take;
    bit got;
    logic [7:0] value;
    int sample_mark;
    take = 1'b0;
    got = 1'b0;
    sample_mark = ring_reset_count;
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      if (sample_mark != ring_reset_count) begin
        take = 1'b0;
        got = 1'b0;
      end
      if (take) begin
        if (ring_first_take_cycle < 0) begin
          ring_first_take_cycle = ring_cycle;
        end
        void'(ring_tx.pop_front());
        ring_tx_cycle.push_back(ring_cycle);
      end
      if (got) begin
        ring_receive(value);
      end
      @(negedge ring_clk);
      if (!(ring_in_valid && !take && ring_tx.size() > 0)) begin
        ring_in_valid = ring_tx.size() > 0 && !chance(RNG_RING, ring_gap_pct);
        ring_in_data = ring_in_valid ? ring_tx[0] : 8'(draw(RNG_RING));
      end
      #(RING_PERIOD_NS / 4);
      sample_mark = ring_reset_count;
      take = ring_in_valid === 1'b1 && ring_in_ready === 1'b1;
      got = ring_out_valid === 1'b1;
      value = ring_out_data;

      // Bytes in the edges before a ring reset acts are lost with the ring
      if (ring_rst_n === 1'b0) begin
        take = 1'b0;
        got = 1'b0;
      end
      if (ring_ready_wait && ring_rst_n === 1'b1 && ring_in_ready === 1'b1) begin
        ring_ready_wait = 1'b0;
        ring_ready_up = 1'b1;
        ring_ready_delay = int'(ring_cycle + 1 - ring_release_cycle);
      end
      if (judge_ring) begin
        if ($isunknown(ring_in_ready) || $isunknown(ring_out_valid)) begin
          fail("ring_in_ready or ring_out_valid unknown");
        end
        if (ring_in_reset()) begin
          if (ring_in_ready !== 1'b0) begin
            fail("ring_in_ready high during a ring reset");
            take = 1'b0;
          end
          if (ring_out_valid !== 1'b0) begin
            fail("ring_out_valid high during a ring reset");
            got = 1'b0;
          end
        end else if (ring_ready_up && ring_in_ready !== 1'b1) begin
          fail("ring_in_ready fell outside a ring reset");
          ring_ready_up = 1'b0;
        end
        if (got && $isunknown(value)) begin
          fail("ring_out_data unknown with ring_out_valid");
        end
      end
    end
  endtask

  // Resets, asserted for their minimum length unless told otherwise
  task automatic core_reset_begin();
    rst_n = 1'b0;
    core_reset_count++;
    expected.delete();
    result_beat = 0;
    result_active = 1'b0;
    model_clear();
    body_align_known = 1'b0;
    body_place_known = 1'b0;
    ks_since_align = 0;
    ct_first_take_cycle = -1;
  endtask

  task automatic ring_reset_begin();
    ring_rst_n = 1'b0;
    ring_reset_count++;
    ring_tx.delete();
    ring_in_valid = 1'b0;
    ring_tx_cycle.delete();
    ring_rx.delete();
    ring_pending.delete();
    ring_ready_up = 1'b0;
    ring_ready_wait = 1'b0;
    ring_first_take_cycle = -1;
  endtask

  task automatic ring_reset_end();
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    ring_ready_wait = 1'b1;
    ring_ready_delay = -1;
  endtask

  // Steps of the runs; a class keeps each body compiled once, where tasks would be inlined at every call
  class steps;

    static task automatic core_reset(realtime length = RESET_NS);
      note($sformatf("core reset for %0.1f ns", length));
      core_reset_begin();
      #(length);
      rst_n = 1'b1;
    endtask

    static task automatic ring_reset(realtime length = RESET_NS);
      note($sformatf("ring reset for %0.1f ns", length));
      ring_reset_begin();
      #(length);
      ring_reset_end();
    endtask

    static task automatic both_reset(realtime length = RESET_NS);
      note($sformatf("core and ring reset for %0.1f ns", length));
      core_reset_begin();
      ring_reset_begin();
      #(length);
      rst_n = 1'b1;
      ring_reset_end();
    endtask

    // Wait for ring_in_ready after a ring reset and check its delay
    static task automatic wait_ring_ready();
      int waited;
      waited = 0;
      while (ring_ready_wait) begin
        @(posedge ring_clk);
        waited++;
        if (waited > 40) begin
          fail("ring_in_ready never rose after the ring reset");
          ring_ready_wait = 1'b0;
          return;
        end
      end
      if (ring_ready_delay > 17) begin
        fail($sformatf("ring_in_ready rose %0d ring cycles after the reset ended, limit 16", ring_ready_delay - 1));
      end else begin
        note($sformatf("ring_in_ready up %0d ring cycles after the reset ended", ring_ready_delay - 1));
      end
    endtask

    // A read returns the core's value of at most 16 ring cycles earlier and
    // samples it two edges after its header is taken, so post it 15 cycles
    // after a change, which leaves the core a ring cycle to update its count
    static task automatic settle_status();
      while ($realtime < model_change_ns + 15 * RING_PERIOD_NS) begin
        @(posedge ring_clk);
      end
    endtask

    static task automatic wait_status(int hop, int mask, int value, int timeout_ring = 400);
      int status;
      int waited;
      waited = 0;
      forever begin
        ring_read(hop, ADDR_STATUS, status);
        if ((status & mask) == value) begin
          return;
        end
        if (waited > timeout_ring) begin
          fail($sformatf("hop %0d STATUS %02h, waited for %02h under mask %02h", hop, status, value, mask));
          return;
        end
        wait_ring(4);
        waited += 10;
      end
    endtask

    // The count per ciphertext is n or n + 1, depending on whether b counts as a buffer word
    static task automatic check_ecc_count(int address, int value, int words_n, int words_n1);
      string name;
      bit match_n;
      bit match_n1;
      int pending_n;
      int pending_n1;
      name = choose(address == ADDR_ECC_CORRECTED, "ECC_CORRECTED", "ECC_UNCORRECTABLE");

      // Words of key switches still under way may or may not have been read yet
      pending_n = 0;
      pending_n1 = 0;
      foreach (expected[i]) begin
        if ((address == ADDR_ECC_CORRECTED && expected[i].ecc_kind inside {1, 2})
            || (address != ADDR_ECC_CORRECTED && expected[i].ecc_kind == 3)) begin
          pending_n += case_n[expected[i].slot];
          pending_n1 += case_n[expected[i].slot] + 1;
        end
      end
      if (result_active && ((address == ADDR_ECC_CORRECTED && current_result.ecc_kind inside {1, 2})
                            || (address != ADDR_ECC_CORRECTED && current_result.ecc_kind == 3))) begin
        pending_n += case_n[current_result.slot];
        pending_n1 += case_n[current_result.slot] + 1;
      end
      if (pending_n1 > 0) begin
        if (value < saturate(words_n) || value > saturate(words_n1 + pending_n1)) begin
          fail($sformatf("%s %0d, expected %0d to %0d with key switches under way", name, value,
                         saturate(words_n), saturate(words_n1 + pending_n1)));
        end
        return;
      end
      match_n = value == saturate(words_n);
      match_n1 = value == saturate(words_n1);
      if (!match_n && !match_n1) begin
        fail($sformatf("%s %0d, expected %0d (b counted) or %0d (b not counted)", name, value,
                       saturate(words_n1), saturate(words_n)));
      end else if (match_n != match_n1) begin
        if (ecc_words_seen == (match_n1 ? 0 : 1)) begin
          fail($sformatf("%s %0d: b counted in one check but not in another", name, value));
        end
        if (ecc_words_seen < 0) begin
          note($sformatf("%s counts %s", name, choose(match_n1, "n + 1 words a ciphertext (b included)",
                                                      "n words a ciphertext (b not included)")));
        end
        ecc_words_seen = match_n1 ? 1 : 0;
      end
    endtask

    static task automatic check_counters();
      int value;
      settle_status();
      ring_check(TOP, ADDR_CT_FRAME_ERRORS, model_ct_frame_errors);
      ring_check(TOP, ADDR_BODY_FRAME_ERRORS, model_body_frame_errors);
      ring_check(TOP, ADDR_RESULTS, model_results);
      ring_read(TOP, ADDR_ECC_CORRECTED, value);
      check_ecc_count(ADDR_ECC_CORRECTED, value, model_ecc_words_n, model_ecc_words_n1);
      ring_read(TOP, ADDR_ECC_UNCORRECTABLE, value);
      check_ecc_count(ADDR_ECC_UNCORRECTABLE, value, model_ecc_uncorr_n, model_ecc_uncorr_n1);
      ring_sync();
      note($sformatf("counters: ct framing %0d, body framing %0d, results %0d", model_ct_frame_errors,
                     model_body_frame_errors, model_results));
    endtask

    // Ciphertexts and results
    static task automatic send(int slot, int index, int kind = CT_GOOD, int beats = 0);
      ct_job_t job;
      job.slot = slot;
      job.index = index;
      job.kind = kind;
      if (beats > 0) begin
        job.beats = beats;
      end else if (kind == CT_EARLY) begin
        job.beats = case_ct_beats[slot] - 1;
      end else begin
        job.beats = case_ct_beats[slot];
      end
      ct_jobs.push_back(job);
    endtask

    static task automatic send_all(int slot);
      for (int index = 0; index < case_k[slot]; index++) begin
        send(slot, index);
      end
    endtask

    static task automatic wait_taken(int count, int timeout_cycles = 200000);
      int waited;
      waited = 0;
      while (ct_jobs_finished < count) begin
        @(posedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("only %0d of %0d ciphertexts taken", ct_jobs_finished, count));
          return;
        end
      end
    endtask

    static task automatic wait_results(int count, int timeout_cycles = 400000);
      int waited;
      waited = 0;
      while (results_done < count) begin
        @(posedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("only %0d of %0d results arrived", results_done, count));
          return;
        end
      end
    endtask

    static task automatic drain(int timeout_cycles = 400000);
      int waited;
      waited = 0;
      while (ct_jobs.size() > 0 || ct_busy || expected.size() > 0 || result_active) begin
        @(posedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("drain: %0d ciphertexts queued, %0d results outstanding",
                         ct_jobs.size() + ct_busy, expected.size()));
          return;
        end
      end
    endtask

    // Check that no ciphertext is taken for a while
    static task automatic expect_no_ct_taken(int cycles);
      int previous;
      previous = ct_beats_taken;
      if (ct_jobs.size() == 0 && !ct_busy) begin
        fail("expect_no_ct_taken needs a ciphertext offered");
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(posedge clk);
        if (ct_beats_taken != previous) begin
          fail("a ciphertext beat was taken while the top was stopped");
          return;
        end
      end
    endtask

    // Wait until every ciphertext taken has given its result; offered ones may stay
    static task automatic wait_quiet(int timeout_cycles = 400000);
      int waited;
      waited = 0;
      while ((ct_busy && ct_beat > 0) || expected.size() > 0 || result_active) begin
        @(posedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("quiet: %0d results outstanding", expected.size()));
          return;
        end
      end
    endtask

    static task automatic wait_ct_beat(int beat, int timeout_cycles = 200000);
      int waited;
      waited = 0;
      while (!(ct_busy && ct_beat == beat)) begin
        @(posedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("ciphertext stream never reached beat %0d", beat));
          return;
        end
      end
    endtask

    static task automatic wait_body_at(int chunk, int beat, int timeout_cycles = 200000);
      int waited;
      waited = 0;
      while (!(body_chunk == chunk && body_beat == beat)) begin
        @(posedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("body stream never reached beat %0d of packet %0d", beat, chunk));
          return;
        end
      end
    endtask

    // Body stream control
    static task automatic body_pause_boundary();
      int waited;
      body_pause = 1'b1;
      waited = 0;
      while (!body_paused) begin
        @(posedge clk);
        waited++;
        if (waited > 100000) begin
          fail($sformatf("body packet never finished (beat %0d of packet %0d)", body_beat, body_chunk));
          return;
        end
      end
    endtask

    static task automatic body_resume();
      body_pause = 1'b0;
      body_paused = 1'b0;
      body_run = 1'b1;
    endtask

    // Partition keys, in the order the configuration needs
    static task automatic write_partitions(int slot);
      for (int partition = 0; partition < 4; partition++) begin
        ring_write(partition + 1, ADDR_CTRL, 0);
        for (int b = 0; b < 16; b++) begin
          ring_write(partition + 1, ADDR_KEY + b, key_byte(slot, partition, 0, b));
        end
        for (int b = 0; b < 16; b++) begin
          ring_write(partition + 1, ADDR_IV0 + b, key_byte(slot, partition, 1, b));
        end
        for (int b = 0; b < 16; b++) begin
          ring_write(partition + 1, ADDR_IV1 + b, key_byte(slot, partition, 2, b));
        end
        ring_write(partition + 1, ADDR_CTRL, 1);
      end
    endtask

    static task automatic read_back_partitions(int slot);
      for (int partition = 0; partition < 4; partition++) begin
        ring_check(partition + 1, ADDR_CTRL, 1);
        for (int b = 0; b < 16; b++) begin
          ring_check(partition + 1, ADDR_KEY + b, key_byte(slot, partition, 0, b));
          ring_check(partition + 1, ADDR_IV0 + b, key_byte(slot, partition, 1, b));
          ring_check(partition + 1, ADDR_IV1 + b, key_byte(slot, partition, 2, b));
        end
      end
      ring_sync();
    endtask

    static task automatic write_top(int n, int l, int ecc);
      ring_write(TOP, ADDR_N_LO, n & 'hFF);
      ring_write(TOP, ADDR_N_HI, (n >> 8) & 'hF);
      ring_write(TOP, ADDR_LEVELS, l);
      ring_write(TOP, ADDR_ECC_TEST, ecc);
    endtask

    // Stop the top and wait until every ciphertext it took has left
    static task automatic stop_top();
      ring_write(TOP, ADDR_CTRL, 0);
      ring_sync();
      wait_ring(4);
      wait_quiet();
      model_change_ns = $realtime;
      settle_status();
      wait_status(TOP, STATUS_RUN | STATUS_BUSY, 0);
    endtask

    // Set the top's EN with the body stream paused on a packet boundary. The
    // capture then discards no packet, unless a core reset has left the top
    // without a last since, and it discards up to the next one.
    static task automatic start_top(int slot, int ecc);

      // Take the new configuration from the EN write on, since a ciphertext
      // offered while the top was stopped goes in as soon as the capture is done
      body_slot_old = body_slot_new;
      body_slot_new = slot;
      body_switch_chunk = body_chunk;
      body_align_chunk = body_place_known && body_beat == 0 ? body_chunk : body_chunk + 1;
      body_align_known = 1'b1;
      ks_since_align = 0;
      ecc_test_active = ecc;
      ring_write(TOP, ADDR_CTRL, 1);
      wait_status(TOP, STATUS_RUN | STATUS_CFG_ERR, STATUS_RUN);
      wait_ring(20);
      for (int partition = 0; partition < 4; partition++) begin
        wait_status(partition + 1, PART_READY | PART_LOADED, PART_READY | PART_LOADED);
      end
      body_resume();
    endtask

    static task automatic configure(int slot, int ecc = 0, bit keys = 1'b1);
      note($sformatf("configure %s, ECC_TEST %0d%s", case_name[slot], ecc, choose(keys, "", ", keys kept")));
      stop_top();
      body_pause_boundary();
      if (keys) begin
        write_partitions(slot);
      end
      write_top(case_n[slot], case_l[slot], ecc);
      start_top(slot, ecc);
    endtask

    // An out-of-range n or l sets CFG_ERR and takes no ciphertext
    static task automatic configure_bad(int n, int l);
      note($sformatf("configure n %0d, l %0d: out of range", n, l));
      stop_top();
      body_pause_boundary();
      write_top(n, l, 0);
      ring_write(TOP, ADDR_CTRL, 1);
      wait_status(TOP, STATUS_RUN | STATUS_CFG_ERR, STATUS_CFG_ERR);
      ring_check(TOP, ADDR_N_LO, n & 'hFF);
      ring_check(TOP, ADDR_N_HI, (n >> 8) & 'hF);
      ring_check(TOP, ADDR_LEVELS, l & 7);
      body_resume();
      if (ct_jobs.size() == 0 && !ct_busy) begin
        send(0, 0);
      end
      expect_no_ct_taken(1500);
      wait_status(TOP, STATUS_RUN | STATUS_CFG_ERR, STATUS_CFG_ERR);
    endtask

    // Reset and first accesses
    static task automatic startup();
      note($sformatf("test %s, case %s, seed %0d, clk %0.3f ns, ring phase %0.3f ns",
                     test_name, primary_case, seed, clk_period_ns, ring_phase_ns));
      wait_ring(12);
      judge_core = 1'b1;
      judge_ring = 1'b1;
      wait_ring(8);
      #(1.3);
      rst_n = 1'b1;
      ring_reset_end();
      wait_ring_ready();
      ring_check(TOP, ADDR_ID, TOP_ID);
      ring_check(TOP, ADDR_CTRL, 0);
      ring_check(TOP, ADDR_STATUS, 0);
      for (int partition = 0; partition < 4; partition++) begin
        ring_check(partition + 1, ADDR_CTRL, 0);
      end
      ring_sync();
    endtask

    static task automatic check_reset_values();
      note("register reset values");
      for (int address = ADDR_CTRL; address <= ADDR_ECC_TEST; address++) begin
        ring_check(TOP, address, 0);
      end
      for (int address = ADDR_CT_FRAME_ERRORS; address <= ADDR_RESULTS; address++) begin
        ring_check(TOP, address, 0);
      end
      ring_check(TOP, ADDR_ID, TOP_ID);
      for (int partition = 0; partition < 4; partition++) begin
        ring_check(partition + 1, ADDR_CTRL, 0);
        ring_check(partition + 1, ADDR_STATUS, 0);
        for (int address = ADDR_KEY; address < ADDR_IV1 + 16; address += 5) begin
          ring_check(partition + 1, address, 0);
        end
      end
      ring_sync();
    endtask

    static task automatic check_register_access();
      note("register widths, unknown addresses, refused writes, unaddressed packets");

      // Write every bit of the narrow registers
      ring_write(TOP, ADDR_N_HI, 'hF5);
      ring_check(TOP, ADDR_N_HI, 'h05);
      ring_write(TOP, ADDR_LEVELS, 'hFE);
      ring_check(TOP, ADDR_LEVELS, 'h06);
      ring_write(TOP, ADDR_N_LO, 'hA5);
      ring_check(TOP, ADDR_N_LO, 'hA5);
      ring_write(TOP, ADDR_CTRL, 'hFE);
      ring_check(TOP, ADDR_CTRL, 'h00);
      ring_write(3, ADDR_CTRL, 'hFE);
      ring_check(3, ADDR_CTRL, 'h00);

      // Read-only and unknown addresses are refused
      ring_write(TOP, ADDR_STATUS, 'hFF, 1'b1);
      ring_write(TOP, ADDR_RESULTS, 'h12, 1'b1);
      ring_write(TOP, ADDR_ID, 'h00, 1'b1);
      ring_write(TOP, 'h06, 'h77, 1'b1);
      ring_write(TOP, 'h40, 'h77, 1'b1);
      ring_write(2, ADDR_STATUS, 'hFF, 1'b1);
      ring_write(4, 'h0F, 'h77, 1'b1);
      ring_check(TOP, ADDR_ID, TOP_ID);
      ring_check(TOP, ADDR_STATUS, 0);
      ring_check(TOP, ADDR_RESULTS, 0);
      ring_check(2, ADDR_STATUS, 0);
      ring_check(TOP, 'h06, 0, 1'b1);
      ring_check(TOP, 'h0D, 0, 1'b1);
      ring_check(TOP, 'h40, 0, 1'b1);
      ring_check(TOP, 'h7F, 0, 1'b1);
      ring_check(1, 'h02, 0, 1'b1);
      ring_check(4, 'h0F, 0, 1'b1);
      ring_check(4, 'h40, 0, 1'b1);

      // Packets for hops 5 to 7 come back undone
      for (int hop = 5; hop < 8; hop++) begin
        ring_write(hop, ADDR_N_LO, 'h3C);
        void'(ring_post(1'b0, hop, ADDR_ID, 0, 1'b0, -1));
      end
      ring_check(TOP, ADDR_N_LO, 'hA5);

      // Restore the reset values
      write_top(0, 0, 0);
      ring_sync();
    endtask

    // Runs
    static task automatic test_smoke();
      load_case(0, primary_case);
      startup();
      check_reset_values();
      check_register_access();
      configure(0);
      read_back_partitions(0);
      ring_check(TOP, ADDR_N_LO, case_n[0] & 'hFF);
      ring_check(TOP, ADDR_N_HI, case_n[0] >> 8);
      ring_check(TOP, ADDR_LEVELS, case_l[0]);
      ring_check(TOP, ADDR_CTRL, 1);
      send_all(0);
      drain();
      check_counters();
      wait_status(TOP, STATUS_RUN | STATUS_BUSY | STATUS_CFG_ERR, STATUS_RUN);
      for (int index = case_k[0] - 1; index >= 0; index--) begin
        send(0, index);
      end
      drain();
      check_counters();
    endtask

    static task automatic set_gaps(int ct_pct, int body_pct, int ready_pct);
      ct_gap_pct = ct_pct;
      body_gap_pct = body_pct;
      ready_low_pct = ready_pct;
      ring_gap_pct = ct_pct;
      note($sformatf("gaps: ciphertext and ring %0d%%, body %0d%%, result ready low %0d%%", ct_pct, body_pct,
                     ready_pct));
    endtask

    static task automatic send_shuffled(int slot, int rounds);
      for (int round = 0; round < rounds; round++) begin
        for (int count = 0; count < case_k[slot]; count++) begin
          send(slot, pick(RNG_TEST, 0, case_k[slot] - 1));
        end
      end
    endtask

    static task automatic test_random();
      load_case(0, primary_case);
      startup();
      configure(0);
      set_gaps(pick(RNG_TEST, 20, 60), pick(RNG_TEST, 20, 60), pick(RNG_TEST, 20, 60));
      send_shuffled(0, 2);
      drain();
      set_gaps(pick(RNG_TEST, 60, 90), pick(RNG_TEST, 0, 30), pick(RNG_TEST, 70, 90));
      send_shuffled(0, 1);
      drain();
      check_counters();
    endtask

    static task automatic test_random2();
      load_case(0, primary_case);
      load_case(1, "rand_c");
      startup();
      configure(0);
      set_gaps(pick(RNG_TEST, 10, 50), pick(RNG_TEST, 10, 50), pick(RNG_TEST, 10, 50));
      send_shuffled(0, 2);
      drain();
      configure(1);
      send_shuffled(1, 2);
      drain();
      check_counters();
      load_case(0, "edge");
      configure(0);
      set_gaps(pick(RNG_TEST, 0, 40), pick(RNG_TEST, 0, 40), pick(RNG_TEST, 0, 40));
      send_shuffled(0, 2);
      drain();
      set_gaps(0, 0, 0);
      send_all(0);
      drain();
      check_counters();
    endtask

    static task automatic test_workload();
      real mean;
      longint total;
      int intervals;
      load_case(0, primary_case);
      startup();
      configure(0);
      note("sustained key switches, no gaps, m_res_tready high");
      send_all(0);
      drain();
      check_counters();
      intervals = result_start_cycles.size() - 1;
      if (intervals < 1) begin
        fail("workload needs at least two results");
        return;
      end
      total = 0;
      for (int index = 1; index <= intervals; index++) begin
        note($sformatf("key switch %0d started its result %0d cycles after the one before", index,
                       result_start_cycles[index] - result_start_cycles[index - 1]));
        total += result_start_cycles[index] - result_start_cycles[index - 1];
      end
      mean = real'(total) / intervals / case_groups[0];
      $display("FIGURE group_cycles %0.2f", mean);
      if (mean > 96.0) begin
        fail($sformatf("%0.4f cycles a group, limit 96", mean));
      end
    endtask

    static task automatic test_backpressure();
      int status;
      load_case(0, primary_case);
      startup();
      configure(0);
      note("long stall in result 0, random ready after");
      ready_stall_result = 0;
      ready_stall_beat = 200;
      ready_stall_cycles = 3000;
      ready_stall_done = 1'b0;
      for (int round = 0; round < 2; round++) begin
        send_all(0);
      end
      wait_results(1);
      wait_status(TOP, STATUS_BUSY, STATUS_BUSY);
      drain();
      note("stall on beat 384 for 6000 cycles");
      ready_low_pct = 50;
      ready_stall_result = results_done + 1;
      ready_stall_beat = RESULT_BEATS - 1;
      ready_stall_cycles = 6000;
      ready_stall_done = 1'b0;
      for (int round = 0; round < 3; round++) begin
        send_all(0);
      end
      wait_results(ready_stall_result);
      wait_core(3000);
      ring_read(TOP, ADDR_STATUS, status);
      if ((status & STATUS_BUSY) == 0) begin
        fail("STATUS.BUSY clear while a result is held back");
      end
      drain();
      note("ready mostly low, bursts");
      ready_low_pct = 85;
      set_gaps(30, 30, 85);
      send_shuffled(0, 2);
      drain();
      check_counters();
    endtask

    static task automatic test_errors();
      int value;
      load_case(0, primary_case);
      if ($test$plusargs("ecc_test_walk")) begin
        note("the buffer model moves each ECC_TEST error to a walking bit position (+ecc_test_walk)");
      end else begin
        fail("the errors run needs +ecc_test_walk, or the buffers' errors stay on data bits 0 and 1");
      end
      startup();
      configure(0);
      set_gaps(20, 20, 20);

      // Ciphertext framing
      note("ciphertext framing: last early, at beat 0, and missing");
      send(0, 0);
      send(0, 1, CT_EARLY);
      send(0, 2);
      if (case_ct_beats[0] > 2) begin
        send(0, 3, CT_EARLY, 1);
      end
      send(0, 3);
      send(0, 4, CT_MISSING);
      send(0, 0, CT_FILLER, 3);
      send(0, 5);
      send(0, 1);
      drain();
      check_counters();

      // Single errors are corrected
      note("single ECC errors");
      configure(0, 1, 1'b0);
      send_all(0);
      drain();
      check_counters();
      configure(0, 2, 1'b0);
      send(0, 2);
      drain();
      check_counters();

      // Run ECC_CORRECTED into its saturation at 255
      for (int index = 0; 7 * case_n[0] + index * case_n[0] <= 300; index++) begin
        send(0, index % case_k[0]);
      end
      drain();
      check_counters();

      // Double errors flag the result
      note("double ECC errors");
      configure(0, 3, 1'b0);
      send_all(0);
      drain();
      check_counters();

      // Body framing: packets 1 and 3 after the capture
      note("body framing: last one beat early, then one beat late");
      configure(0, 0, 1'b0);
      body_error_kind[body_align_chunk + 1] = BODY_EARLY;
      body_error_kind[body_align_chunk + 3] = BODY_LATE;
      for (int index = 0; index < 6; index++) begin
        send(0, index);
      end
      drain();
      check_counters();

      // Out-of-range n and l
      set_gaps(0, 0, 0);
      configure_bad(0, case_l[0]);
      configure_bad(2049, case_l[0]);
      configure_bad(case_n[0], 0);
      configure_bad(case_n[0], 5);
      note("valid configuration again");
      configure(0, 0, 1'b0);
      drain();

      // Configuration writes while EN is set
      note("configuration writes while EN is set");
      ring_write(TOP, ADDR_N_LO, case_n[0] ^ 'h5A, 1'b1);
      ring_write(TOP, ADDR_LEVELS, 2, 1'b1);
      ring_write(TOP, ADDR_ECC_TEST, 3, 1'b1);
      ring_write(2, ADDR_KEY + 7, key_byte(0, 1, 0, 7) ^ 'hFF, 1'b1);
      ring_write(4, ADDR_IV1 + 15, key_byte(0, 3, 2, 15) ^ 'h01, 1'b1);
      ring_check(TOP, ADDR_N_LO, case_n[0] & 'hFF);
      ring_check(TOP, ADDR_LEVELS, case_l[0]);
      ring_check(TOP, ADDR_ECC_TEST, 0);
      ring_check(2, ADDR_KEY + 7, key_byte(0, 1, 0, 7));
      ring_check(4, ADDR_IV1 + 15, key_byte(0, 3, 2, 15));
      ring_sync();
      send(0, 5);
      send(0, 2);
      drain();
      check_counters();

      // ECC_TEST written with EN clear while a ciphertext taken is still arriving
      note("ECC_TEST set with EN clear in mid ciphertext: kept for the next capture");
      ct_stall_beat = case_ct_beats[0] / 2;
      send(0, 4);
      wait_ct_beat(ct_stall_beat);
      ring_write(TOP, ADDR_CTRL, 0);
      ring_write(TOP, ADDR_ECC_TEST, 3);
      ring_check(TOP, ADDR_ECC_TEST, 3);
      ring_sync();
      wait_ring(2);
      ct_stall_beat = -1;
      wait_quiet();
      check_counters();
      stop_top();
      body_pause_boundary();
      start_top(0, 3);
      send(0, 1);
      drain();
      check_counters();
      wait_status(TOP, STATUS_RUN | STATUS_CFG_ERR | STATUS_BUSY, STATUS_RUN);
    endtask

    // Core reset in mid traffic, with the next accesses offered during it
    static task automatic core_reset_mid_traffic(int slot, int at_beat);
      int status;
      note($sformatf("core reset during result beat %0d", at_beat));
      while (!(result_active && result_beat >= at_beat)) begin
        @(posedge clk);
      end
      #(0.1);
      send(slot, 0);
      send(slot, case_k[slot] - 1);
      core_reset();
      wait_core(4);
      if (ct_first_take_cycle >= 0) begin
        note($sformatf("first ciphertext beat after the reset on clk %0d", ct_first_take_cycle));
      end
      wait_ring(20);
      ring_check(TOP, ADDR_RESULTS, 0);
      ring_check(TOP, ADDR_CT_FRAME_ERRORS, 0);
      ring_check(TOP, ADDR_CTRL, 1);
      ring_read(TOP, ADDR_STATUS, status);
      if ((status & (STATUS_RUN | STATUS_CFG_ERR)) != STATUS_RUN) begin
        fail($sformatf("STATUS %02h after a core reset with EN set: RUN expected", status));
      end
      drain();
      check_counters();
    endtask

    // Core reset in test mode, during a result's drain or, with at_beat -1,
    // during a key switch. The port reset acts and is released on the first
    // edge, so scan_mode stays high until the synchronizers have filled, and
    // the block must then recover as from a functional reset.
    static task automatic scan_mode_reset(int slot, int at_beat);
      int status;
      int errors_before;
      send(slot, 0);
      send(slot, case_k[slot] - 1);
      if (at_beat >= 0) begin
        send(slot, 0);
        while (!(result_active && result_beat >= at_beat)) begin
          @(posedge clk);
        end
      end else begin
        wait_taken(ct_jobs_finished + 1);
        wait_core(200);
      end
      @(negedge clk);
      scan_mode = 1'b1;
      wait_core(4);
      #(0.1);
      note(choose(at_beat >= 0, $sformatf("test mode: core reset at result beat %0d", result_beat),
                  "test mode: core reset in mid key switch"));
      core_reset();
      wait_core(8);
      @(negedge clk);
      scan_mode = 1'b0;

      // Check the recovery
      errors_before = error_count;
      wait_ring(20);
      ring_check(TOP, ADDR_RESULTS, 0);
      ring_check(TOP, ADDR_CTRL, 1);
      ring_read(TOP, ADDR_STATUS, status);
      if ((status & (STATUS_RUN | STATUS_CFG_ERR)) != STATUS_RUN) begin
        fail($sformatf("STATUS %02h after a core reset in test mode: RUN expected", status));
      end
      for (int partition = 0; partition < 4; partition++) begin
        wait_status(partition + 1, PART_READY | PART_LOADED, PART_READY | PART_LOADED);
      end

      // Stop at once on a partition that stayed busy, since every later step would wait on it
      if (error_count != errors_before) begin
        note("a partition was not ready after the core reset in test mode");
        finish_bench();
      end
      drain(60000);
      check_counters();
    endtask

    // Ring reset in mid key switch: the core finishes what it took, takes nothing new
    static task automatic ring_reset_mid_traffic(int slot);
      int first;
      note("ring reset in mid key switch, with accesses in flight");
      first = results_done;
      send(slot, 0);
      send(slot, case_k[slot] - 1);
      wait_taken(ct_jobs_finished + 2);
      wait_core(200);
      for (int count = 0; count < 6; count++) begin
        ring_check(TOP, ADDR_N_LO, case_n[slot] & 'hFF);
      end
      wait_ring(5);
      ring_reset_begin();
      ring_check(TOP, ADDR_CTRL, 0);
      ring_check(TOP, ADDR_N_LO, 0);
      ring_check(1, ADDR_KEY, 0);
      #(RESET_NS);
      ring_reset_end();
      wait_ring_ready();
      note($sformatf("first ring byte taken %0d ring cycles after the reset", ring_first_take_cycle - ring_release_cycle));
      ring_sync();
      wait_results(first + 2);
      send(slot, 1);
      expect_no_ct_taken(3000);
      check_counters();
      wait_status(TOP, STATUS_RUN | STATUS_BUSY, 0);
      configure(slot);
      drain();
    endtask

    static task automatic both_reset_mid_traffic(int slot);
      note("core and ring reset in mid traffic");
      send(slot, 0);
      send(slot, 1 % case_k[slot]);
      wait_taken(ct_jobs_finished + 1);
      wait_core(300);
      @(posedge ring_clk);
      #(0.2);
      ring_reset_begin();
      ring_check(TOP, ADDR_ID, TOP_ID);
      ring_check(TOP, ADDR_CTRL, 0);
      send(slot, 0);
      core_reset_begin();
      #(RESET_NS);
      rst_n = 1'b1;
      ring_reset_end();
      wait_ring_ready();
      ring_sync();
      check_reset_values();
      expect_no_ct_taken(500);
      configure(slot);
      drain();
      check_counters();
    endtask

    // Sweep a reset's start across the status transfer that follows a result's last beat
    static task automatic reset_sweep(int slot, bit ring, int steps, int step_cycles);
      int previous;
      int offset;
      int value;
      for (int step = 0; step < steps; step++) begin
        offset = step * step_cycles;
        send(slot, 0);
        send(slot, case_k[slot] - 1);
        wait_results(results_done + 1);
        previous = model_results;
        wait_core(offset);
        #(0.1);
        note($sformatf("%s reset %0d clk cycles after RESULTS went to %0d", choose(ring, "ring", "core"), offset, previous));
        if (ring) begin
          ring_reset();
          wait_ring_ready();
          ring_check(TOP, ADDR_CTRL, 0);
          ring_sync();
          wait_results(results_done + 1);
          settle_status();
          ring_check(TOP, ADDR_RESULTS, model_results);
          ring_sync();
          configure(slot);
        end else begin
          fork
            core_reset();
            for (int count = 0; count < 6; count++) begin
              ring_read(TOP, ADDR_RESULTS, value);
              if (value != 0 && value != previous && value != (previous + 255) % 256) begin
                fail($sformatf("RESULTS read %0d around a core reset, expected %0d, %0d or 0", value,
                               (previous + 255) % 256, previous));
              end
            end
          join
          wait_ring(20);
          ring_check(TOP, ADDR_RESULTS, 0);
          drain();
          check_counters();
        end
      end
    endtask

    // Sweep a core reset across the capture that follows the top's EN, from
    // the edge that took the EN write's data byte: the EN crossing, the load
    // strobe, the key initialization and the RUN status transfer
    static task automatic capture_sweep(int slot, int steps, int step_cycles);
      int previous;
      for (int step = 0; step < steps; step++) begin
        stop_top();
        body_pause_boundary();
        ring_write(TOP, ADDR_CTRL, 1);
        while (ring_tx.size() > 0) begin
          @(posedge clk);
        end
        wait_core(step * step_cycles);
        #(0.1);
        note($sformatf("core reset %0d clk cycles after the EN write reached the ring", step * step_cycles));
        core_reset();
        ring_sync();
        previous = results_done;
        start_top(slot, ecc_test_active);
        send(slot, step % case_k[slot]);
        drain();
        if (results_done != previous + 1) begin
          fail("no result after a core reset during the capture");
        end
      end
      check_counters();
    endtask

    static function automatic string register_name(int address);
      case (address)
        ADDR_STATUS: return "STATUS";
        ADDR_CT_FRAME_ERRORS: return "CT_FRAME_ERRORS";
        ADDR_ECC_CORRECTED: return "ECC_CORRECTED";
        ADDR_RESULTS: return "RESULTS";
        default: return $sformatf("register %02h", address);
      endcase
    endfunction

    // Post top reads of four registers in turn, back to back
    static function automatic void post_reset_reads(int rounds, int first, int second, int third, int fourth);
      int addresses [4];
      addresses = '{first, second, third, fourth};
      for (int round = 0; round < rounds; round++) begin
        foreach (addresses[index]) begin
          reset_read_address.push_back(addresses[index]);
          reset_read_id.push_back(ring_post(1'b0, TOP, addresses[index], 0, 1'b0, -1));
        end
      end
    endfunction

    // A read sampled 17 ring edges or more after the edge on which a reset
    // acted must give the value after it under the mask, and one sampled
    // earlier the value before or after, never a mixture. Reads sampled after
    // last_edge (unless -1) are left out.
    static task automatic judge_reset_reads(string what, longint act_edge, longint last_edge, int mask);
      int id;
      int address;
      int value;
      int judged;
      int held;
      int wrong;
      string first_wrong;
      longint sample;
      ring_sync();
      judged = 0;
      held = 0;
      wrong = 0;
      first_wrong = "";
      foreach (reset_read_id[index]) begin
        id = reset_read_id[index];
        address = reset_read_address[index];
        if (!ring_reply.exists(id)) begin
          fail($sformatf("%s: a read of %s never returned", what, register_name(address)));
          continue;
        end
        value = ring_reply[id];
        sample = ring_reply_sample[id];
        ring_reply.delete(id);
        ring_reply_sample.delete(id);
        if (last_edge >= 0 && sample > last_edge) begin
          continue;
        end
        judged++;
        if (sample >= act_edge + 17) begin
          held++;
          if ((value & mask) != (reset_new[address] & mask)) begin
            wrong++;
            if (first_wrong == "") begin
              first_wrong = $sformatf("%s read %02h on ring edge %0d after the reset acted, expected %02h",
                                      register_name(address), value, sample - act_edge, reset_new[address]);
            end
          end
        end else if ((value & mask) != (reset_old[address] & mask)
                     && (value & mask) != (reset_new[address] & mask)) begin
          wrong++;
          if (first_wrong == "") begin
            first_wrong = $sformatf("%s read %02h on ring edge %0d after the reset acted, expected %02h or %02h",
                                    register_name(address), value, sample - act_edge, reset_old[address],
                                    reset_new[address]);
          end
        end
      end
      reset_read_id.delete();
      reset_read_address.delete();
      if (held == 0) begin
        fail($sformatf("%s: none of %0d reads was sampled 17 ring edges after the reset acted", what, judged));
      end
      if (wrong > 0) begin
        fail($sformatf("%s: %0d of %0d reads wrong, the first: %s", what, wrong, judged, first_wrong));
      end
      note($sformatf("%s: %0d reads, %0d of them from ring edge 17 after the reset acted", what, judged, held));
    endtask

    // STATUS and the counters while the core is held in reset for 2 us, with
    // one ciphertext framing error, two results out, ECC_CORRECTED counting,
    // and two ciphertexts held behind a stalled result
    static task automatic status_through_core_reset(int slot);
      int value;
      longint act_edge;
      longint last_edge;
      note("STATUS and the counters through a core reset of 2 us");
      configure(slot, 1);
      send(slot, 0, CT_EARLY);
      send(slot, 1 % case_k[slot]);
      wait_results(results_done + 2);

      // Hold the next result at its first beat; the key switch after it runs to its end
      ready_stall_result = results_done;
      ready_stall_beat = 0;
      ready_stall_cycles = 2 * 96 * case_groups[slot] + 4000;
      ready_stall_done = 1'b0;
      send(slot, 0);
      send(slot, 1 % case_k[slot]);
      wait_taken(ct_jobs_finished + 2);
      wait_core(2 * 96 * case_groups[slot] + 300);
      settle_status();
      reset_old.delete();
      reset_new.delete();
      reset_old[ADDR_STATUS] = STATUS_RUN | STATUS_BUSY;
      reset_old[ADDR_RESULTS] = model_results;
      reset_old[ADDR_CT_FRAME_ERRORS] = model_ct_frame_errors;
      ring_check(TOP, ADDR_STATUS, reset_old[ADDR_STATUS]);
      ring_check(TOP, ADDR_RESULTS, reset_old[ADDR_RESULTS]);
      ring_check(TOP, ADDR_CT_FRAME_ERRORS, reset_old[ADDR_CT_FRAME_ERRORS]);
      ring_read(TOP, ADDR_ECC_CORRECTED, value);
      reset_old[ADDR_ECC_CORRECTED] = value;
      ring_sync();
      if (value == 0) begin
        fail("ECC_CORRECTED still 0 before the core reset");
      end
      foreach (reset_old[address]) begin
        reset_new[address] = 0;
      end
      note($sformatf("before the reset: STATUS %02h, RESULTS %0d, CT_FRAME_ERRORS %0d, ECC_CORRECTED %0d",
                     reset_old[ADDR_STATUS], reset_old[ADDR_RESULTS], reset_old[ADDR_CT_FRAME_ERRORS], value));

      // Read back to back while the reset is held
      @(posedge ring_clk);
      #(0.2);
      post_reset_reads(16, ADDR_STATUS, ADDR_RESULTS, ADDR_CT_FRAME_ERRORS, ADDR_ECC_CORRECTED);
      act_edge = -1;
      fork
        core_reset(2000.0);
        begin
          repeat (5) @(posedge clk);
          act_edge = ring_cycle;
        end
      join
      last_edge = ring_cycle;
      judge_reset_reads("core reset of 2 us", act_edge, last_edge, 'hFF);
      ring_check(TOP, ADDR_CTRL, 1);
      drain();
      check_counters();
      wait_status(TOP, STATUS_RUN | STATUS_BUSY | STATUS_CFG_ERR, STATUS_RUN);
    endtask

    // STATUS and the counters after a ring reset with the top running and
    // idle, read from the first edge on which ring_in_ready is high
    static task automatic status_after_ring_reset(int slot, realtime length);
      longint act_edge;
      note($sformatf("STATUS and the counters after a ring reset of %0.1f ns, the top idle", length));
      configure(slot);
      settle_status();
      reset_old.delete();
      reset_new.delete();
      reset_old[ADDR_STATUS] = STATUS_RUN;
      reset_old[ADDR_RESULTS] = model_results;
      reset_old[ADDR_CT_FRAME_ERRORS] = model_ct_frame_errors;
      ring_check(TOP, ADDR_STATUS, reset_old[ADDR_STATUS]);
      ring_sync();
      reset_new[ADDR_STATUS] = 0;
      reset_new[ADDR_RESULTS] = model_results;
      reset_new[ADDR_CT_FRAME_ERRORS] = model_ct_frame_errors;

      // Queue the reads during the reset, so that they go on the first ready edge
      @(posedge ring_clk);
      #(0.2);
      ring_reset_begin();
      act_edge = ring_cycle + 5;
      post_reset_reads(6, ADDR_STATUS, ADDR_RESULTS, ADDR_STATUS, ADDR_CT_FRAME_ERRORS);
      #(length);
      ring_reset_end();
      wait_ring_ready();
      judge_reset_reads($sformatf("ring reset of %0.1f ns", length), act_edge, -1, 'hFF);
      ring_check(TOP, ADDR_CTRL, 0);
      ring_sync();
    endtask

    // Top EN written 0 and 1 while C1 runs and C2 waits, so that the capture
    // comes as C2's last group is issued and C3 goes in just after it. A ring
    // reset then clears every EN before the partitions have loaded the key
    // that the capture asked for: they keep their keys, C3 gives its result,
    // and READY comes back. With another slot given, its keys are written and
    // every EN set again at once, and C3 must still use the keys of before.
    static task automatic ring_reset_after_capture(int slot, realtime delay, int new_slot = -1);
      int first;
      int taken;
      int errors_before;
      int waited;
      longint act_edge;
      bit ready_all;
      int status;
      note($sformatf("ring reset %0.1f ns after C3's first beat, which follows a capture held back by C2", delay));
      configure(slot);
      first = results_done;
      send(slot, 0);
      send(slot, 1 % case_k[slot]);
      wait_taken(ct_jobs_finished + 2);
      ring_write(TOP, ADDR_CTRL, 0);
      ring_write(TOP, ADDR_CTRL, 1);
      ring_sync();
      if (results_done != first || result_active) begin
        fail("C1's result began before EN was written 0 and 1");
      end

      // Start the ring reset just after C3's first beat
      taken = ct_beats_taken;
      send(slot, 2 % case_k[slot]);
      waited = 0;
      while (ct_beats_taken == taken && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (ct_beats_taken == taken) begin
        fail("C3 was never taken after the capture");
      end
      #(delay);
      note("ring reset for 80.0 ns");
      ring_reset_begin();
      act_edge = ring_cycle + 5;
      reset_old.delete();
      reset_new.delete();
      reset_old[ADDR_STATUS] = STATUS_RUN;
      reset_new[ADDR_STATUS] = 0;
      post_reset_reads(2, ADDR_STATUS, ADDR_STATUS, ADDR_STATUS, ADDR_STATUS);
      #(RESET_NS);
      ring_reset_end();
      wait_ring_ready();
      judge_reset_reads("STATUS.RUN after the ring reset", act_edge, -1, STATUS_RUN);
      if (new_slot >= 0) begin
        ring_reset_rekey(slot, new_slot, first);
        return;
      end

      // Every ciphertext taken gives its result
      errors_before = error_count;
      wait_results(first + 3, 3 * (96 * case_groups[slot] + RESULT_BEATS) + 3000);
      ready_all = 1'b1;
      for (int partition = 0; partition < 4; partition++) begin
        ring_read(partition + 1, ADDR_STATUS, status);
        ready_all = ready_all && (status & PART_READY) != 0;
      end
      if (!ready_all) begin
        fail("a partition is not READY after the ring reset");
      end
      wait_status(TOP, STATUS_RUN | STATUS_BUSY, 0, 100);

      // Let a load left pending run from the same keys, so that the run can go on
      if (error_count != errors_before) begin
        note("C3 stranded: partition keys written and EN set again");
        write_partitions(slot);
        ring_sync();
        wait_results(first + 3);
      end
      check_counters();
    endtask

    // Write the keys of another case over the cleared ones while C3 may still
    // wait, set every EN, and run the new case after C3
    static task automatic ring_reset_rekey(int slot, int new_slot, int first);
      if (case_n[new_slot] != case_n[slot] || case_l[new_slot] != case_l[slot]) begin
        fail("ring_reset_rekey needs a second case with the same n and l");
      end
      note($sformatf("%s keys written and every EN set after the ring reset", case_name[new_slot]));
      write_partitions(new_slot);
      write_top(case_n[new_slot], case_l[new_slot], 0);
      body_pause_boundary();
      start_top(new_slot, 0);
      wait_results(first + 3, 3 * (96 * case_groups[slot] + RESULT_BEATS) + 3000);
      send_all(new_slot);
      drain();
      check_counters();
    endtask

    // Ring reset swept across the key load that a capture held back by C2
    // asks for, with the same keys throughout, from last_entry down to
    // first_entry clk cycles between C3's first beat and the top's node
    // entering reset. The partitions either cancel the load or take the bytes
    // of before the reset, so C3 must give the result of those keys. Every
    // step writes the keys and sets every EN again.
    static task automatic ring_reset_load_sweep(int slot, int first_entry, int last_entry);
      int first;
      int taken;
      int shift;
      int reset_edges;
      longint first_beat;
      longint entry;
      realtime start_ns;
      realtime entry_ns;
      note($sformatf("ring reset swept across the held-back key load, %0d to %0d clk cycles after C3's first beat",
                     last_entry, first_entry));
      configure(slot);
      shift = 0;
      reset_edges = 0;
      for (int step = 0; step <= last_entry - first_entry; step++) begin

        // Start the traffic one clk cycle later against the ring clock at each
        // step, and reset the ring on the same ring edge counted from the
        // start. The node enters reset only on a ring edge, so moving the
        // reset itself would step it by a whole ring cycle.
        @(posedge ring_clk);
        start_ns = $realtime;
        wait_core(shift);

        // Take C1 and C2, then clear and set the top's EN while C1 runs
        first = results_done;
        send(slot, 0);
        send(slot, 1 % case_k[slot]);
        wait_taken(ct_jobs_finished + 2);
        ring_write(TOP, ADDR_CTRL, 0);
        ring_write(TOP, ADDR_CTRL, 1);
        ring_sync();
        if (results_done != first || result_active) begin
          fail("C1's result began before EN was written 0 and 1");
        end

        // Offer C3 with C1's result, and reset the ring while it goes in
        while (!result_active && results_done == first) begin
          @(posedge clk);
        end
        taken = ct_beats_taken;
        send(slot, 2 % case_k[slot]);
        first_beat = -1;
        fork
          begin
            for (int waited = 0; ct_beats_taken == taken && waited < 20000; waited++) begin
              @(posedge clk);
              #(clk_high_ns / 2);
            end
            first_beat = core_cycle;
          end
          begin

            // Place the first step from its own first beat, the others from their start
            if (step == 0) begin
              wait (first_beat >= 0);
              reset_edges = int'($ceil(($realtime - start_ns + last_entry * clk_period_ns) / RING_PERIOD_NS));
            end
            entry_ns = start_ns + reset_edges * RING_PERIOD_NS;
            #(entry_ns - 4.5 * RING_PERIOD_NS - $realtime);
            ring_reset_begin();

            // Count the clk edges up to the ring edge on which the node enters reset
            #(4.5 * RING_PERIOD_NS + 0.01);
            entry = core_cycle;
            #(RESET_NS - 4.5 * RING_PERIOD_NS - 0.01);
            ring_reset_end();
          end
        join
        if (ct_beats_taken == taken) begin
          fail("C3 was never taken after the capture");
        end
        entry -= first_beat;
        note($sformatf("step %0d: top node in ring reset %0d clk cycles after C3's first beat", step, entry));
        if (step == 0) begin
          shift = int'(entry) - last_entry;
        end
        shift++;
        wait_ring_ready();

        // C1, C2 and C3 give their results, then BUSY clears
        wait_results(first + 3, 3 * (96 * case_groups[slot] + RESULT_BEATS) + 3000);
        wait_status(TOP, STATUS_RUN | STATUS_BUSY, 0, 100);

        // Write the keys and set every EN again
        write_partitions(slot);
        write_top(case_n[slot], case_l[slot], 0);
        body_pause_boundary();
        start_top(slot, 0);
      end

      // A later ciphertext under the keys written last
      send(slot, 0);
      drain();
      check_counters();
    endtask

    // Non-zero and different at every configuration address of the four partitions
    static function automatic int config_pattern(int partition, int b);
      return 1 + 48 * partition + b;
    endfunction

    // Read EN and the 48 configuration bytes of every partition, all posted
    // back to back, and report the wrong ones by partition
    static task automatic check_partition_config(string what, bit kept);
      int ids [4][49];
      int address;
      int expected_value;
      int value;
      int wrong;
      string list;
      for (int partition = 0; partition < 4; partition++) begin
        ids[partition][0] = ring_post(1'b0, partition + 1, ADDR_CTRL, 0, 1'b0, -1);
        for (int b = 0; b < 48; b++) begin
          ids[partition][b + 1] = ring_post(1'b0, partition + 1, ADDR_KEY + b, 0, 1'b0, -1);
        end
      end
      ring_sync();
      for (int partition = 0; partition < 4; partition++) begin
        wrong = 0;
        list = "";
        for (int index = 0; index < 49; index++) begin
          address = index == 0 ? ADDR_CTRL : ADDR_KEY + index - 1;
          if (index == 0) begin
            expected_value = kept ? 1 : 0;
          end else begin
            expected_value = kept ? config_pattern(partition, index - 1) : 0;
          end
          if (!ring_reply.exists(ids[partition][index])) begin
            fail($sformatf("%s: read of partition %0d address %02h never returned", what, partition + 1, address));
            continue;
          end
          value = ring_reply[ids[partition][index]];
          ring_reply.delete(ids[partition][index]);
          ring_reply_sample.delete(ids[partition][index]);
          if (value != expected_value) begin
            wrong++;
            list = {list, $sformatf(" %02h:%02h", address, value)};
          end
        end
        if (wrong > 0) begin
          fail($sformatf("%s: partition %0d reads %0d of EN and its 48 bytes wrong, expected %s (address:value)%s",
                         what, partition + 1, wrong, choose(kept, "the written values", "0"), list));
        end
      end
      note($sformatf("%s: EN and 48 configuration bytes read in every partition", what));
    endtask

    // A core reset alone keeps every partition's EN and configuration bytes,
    // and a ring reset clears them. The top is left stopped, and the next step
    // writes the keys again.
    static task automatic ring_reset_clears_config();
      note("partition configuration through a core reset, then a ring reset");
      stop_top();
      body_pause_boundary();

      // Write every configuration byte, then set EN
      for (int partition = 0; partition < 4; partition++) begin
        ring_write(partition + 1, ADDR_CTRL, 0);
        for (int b = 0; b < 48; b++) begin
          ring_write(partition + 1, ADDR_KEY + b, config_pattern(partition, b));
        end
        ring_write(partition + 1, ADDR_CTRL, 1);
      end
      ring_sync();

      core_reset();
      check_partition_config("after a core reset", 1'b1);
      ring_reset();
      wait_ring_ready();
      check_partition_config("after a ring reset", 1'b0);
    endtask

    static task automatic test_resets();
      load_case(0, primary_case);
      startup();
      configure(0);
      set_gaps(10, 10, 10);

      // Give the counters something to lose
      send(0, 0, CT_EARLY);
      for (int round = 0; round < 2; round++) begin
        send_all(0);
      end
      wait_results(2);
      core_reset_mid_traffic(0, 100);
      send_all(0);
      send_all(0);
      wait_results(results_done + 1);
      core_reset_mid_traffic(0, 380);
      ring_reset_mid_traffic(0);
      both_reset_mid_traffic(0);
      set_gaps(0, 0, 0);
      reset_sweep(0, 1'b0, 23, 4);
      reset_sweep(0, 1'b1, 8, 10);
      capture_sweep(0, 21, 3);
      send_all(0);
      drain();
      check_counters();

      // Ring reset after a capture that a key switch held back
      ring_reset_after_capture(0, 0.2);
      ring_reset_after_capture(0, 10.0);
      ring_reset_load_sweep(0, 68, 85);

      // Partition configuration through a core reset and a ring reset
      ring_reset_clears_config();

      // Status copy across resets
      status_after_ring_reset(0, 200.0);
      status_after_ring_reset(0, 330.0);
      status_through_core_reset(0);
    endtask

    // Stall the body stream in the middle of the first packet not yet sent
    // that far, and return how many key switches come before the stalled one
    static function automatic int stall_next_packet(int slot);
      body_stall_beat = case_body_beats[slot] / 2;
      body_stall_chunk = body_beat < body_stall_beat ? body_chunk : body_chunk + 1;
      if (body_align_known && body_stall_chunk < body_align_chunk + ks_since_align) begin
        body_stall_chunk = body_align_chunk + ks_since_align;
      end
      return body_stall_chunk - (body_align_chunk + ks_since_align);
    endfunction

    static task automatic release_body();
      body_stall_chunk = -1;
      body_stall_beat = -1;
      body_hold = 1'b0;
    endtask

    // Reconfigure to slot_b while C1 of slot_a runs and C2 waits loaded
    static task automatic reconfigure_under_way(int slot_a, int slot_b, bit use_ring_reset);
      int first;
      int align;
      note($sformatf("C1 running, C2 loaded under %s; %s, then %s written and enabled", case_name[slot_a],
                     choose(use_ring_reset, "ring reset", "EN cleared"), case_name[slot_b]));
      if (!body_align_known) begin
        fail("reconfigure_under_way needs a known body alignment");
      end
      first = stall_next_packet(slot_a);
      for (int index = first; index > 0; index--) begin
        send(slot_a, index % case_k[slot_a]);
      end
      wait_taken(ct_jobs_finished + first);
      wait_quiet();
      first = results_done;
      align = body_stall_chunk;
      send(slot_a, 0);
      send(slot_a, 1);
      wait_taken(ct_jobs_finished + 2);
      if (use_ring_reset) begin
        @(posedge ring_clk);
        #(0.3);
        ring_reset();
        wait_ring_ready();
      end else begin
        ring_write(TOP, ADDR_CTRL, 0);
      end
      write_partitions(slot_b);
      write_top(case_n[slot_b], case_l[slot_b], 0);
      ring_write(TOP, ADDR_CTRL, 1);
      ring_sync();
      if (results_done != first) begin
        fail("C1 finished before the reconfiguration was written");
      end

      // Later packets carry the new bodies; the capture discards the rest of any packet under way
      body_slot_old = slot_a;
      body_slot_new = slot_b;
      body_switch_chunk = align + 2;
      body_align_known = 1'b0;
      for (int index = 0; index < case_k[slot_b]; index++) begin
        send(slot_b, index);
      end
      wait_core(500);
      release_body();
      wait_results(first + 2);
      drain();
      wait_status(TOP, STATUS_RUN | STATUS_CFG_ERR, STATUS_RUN);
      ecc_test_active = 0;
    endtask

    static task automatic test_r1();
      int previous;
      load_case(0, primary_case);
      load_case(1, "cfg_b");
      startup();
      configure(0);
      set_gaps(10, 10, 10);

      // Writes while enabled are refused
      note("configuration writes while enabled");
      send_all(0);
      wait_taken(1);
      ring_write(TOP, ADDR_N_LO, 'h99, 1'b1);
      ring_write(TOP, ADDR_N_HI, 'h07, 1'b1);
      ring_write(1, ADDR_KEY, key_byte(0, 0, 0, 0) ^ 'h10, 1'b1);
      ring_write(3, ADDR_IV0 + 9, key_byte(0, 2, 1, 9) ^ 'h80, 1'b1);
      ring_check(TOP, ADDR_N_LO, case_n[0] & 'hFF);
      ring_check(TOP, ADDR_N_HI, case_n[0] >> 8);
      ring_check(1, ADDR_KEY, key_byte(0, 0, 0, 0));
      ring_check(3, ADDR_IV0 + 9, key_byte(0, 2, 1, 9));
      ring_sync();
      wait_status(TOP, STATUS_RUN | STATUS_CFG_ERR, STATUS_RUN);
      drain();

      // Ring reset in mid key switch, then cfg_b
      set_gaps(0, 0, 0);
      reconfigure_under_way(0, 1, 1'b1);

      // Core reset during a key write: a half-written key must not be loaded
      note("core reset while partition 2 is rewritten, top enabled");
      configure(0);
      send(0, 0);
      drain();
      ring_write(3, ADDR_CTRL, 0);
      for (int b = 0; b < 8; b++) begin
        ring_write(3, ADDR_KEY + b, key_byte(1, 2, 0, b));
      end
      for (int b = 0; b < 12; b++) begin
        ring_write(3, ADDR_IV0 + b, key_byte(1, 2, 1, b));
      end
      wait_ring(14);
      core_reset();
      send(0, 1);
      send(0, 0);
      previous = results_done;
      ring_sync();
      wait_ring(30);
      wait_status(3, PART_READY, 0);
      for (int b = 0; b < 16; b++) begin
        ring_write(3, ADDR_KEY + b, key_byte(0, 2, 0, b));
        ring_write(3, ADDR_IV0 + b, key_byte(0, 2, 1, b));
      end
      ring_sync();
      if (results_done != previous || result_active) begin
        fail("a key switch finished while partition 2 waited for EN");
      end
      ring_write(3, ADDR_CTRL, 1);
      ring_sync();
      drain();
      check_counters();

      // Same with the top stopped, ending on cfg_b
      note("core reset during a full reconfiguration to cfg_b");
      stop_top();
      body_pause_boundary();
      for (int partition = 0; partition < 4; partition++) begin
        ring_write(partition + 1, ADDR_CTRL, 0);
        for (int b = 0; b < 16; b++) begin
          ring_write(partition + 1, ADDR_KEY + b, key_byte(1, partition, 0, b));
        end
        if (partition == 1) begin
          wait_ring(30);
          core_reset();
        end
        for (int b = 0; b < 16; b++) begin
          ring_write(partition + 1, ADDR_IV0 + b, key_byte(1, partition, 1, b));
          ring_write(partition + 1, ADDR_IV1 + b, key_byte(1, partition, 2, b));
        end
        ring_write(partition + 1, ADDR_CTRL, 1);
      end
      write_top(case_n[1], case_l[1], 0);
      start_top(1, 0);
      send_all(1);
      drain();
      check_counters();
    endtask

    static task automatic test_r2();
      load_case(0, primary_case);
      startup();
      configure(0);
      set_gaps(20, 20, 20);

      // Core reset with the body stream inside a packet
      for (int step = 0; step < 3; step++) begin
        send_all(0);
        wait_taken(ct_jobs_finished + 1);
        wait_body_at(body_chunk + 1, 3 + step * (case_body_beats[0] / 3));
        note($sformatf("core reset at body beat %0d of %0d", body_beat, case_body_beats[0]));
        #(0.1);
        core_reset();
        send_all(0);
        drain();
        check_counters();
      end

      // Body framing, each followed by good results
      configure(0);
      body_error_kind[body_align_chunk + 1] = BODY_EARLY;
      body_error_kind[body_align_chunk + 2] = BODY_LATE;
      body_error_kind[body_align_chunk + 5] = BODY_LATE;
      body_error_kind[body_align_chunk + 6] = BODY_EARLY;
      send_shuffled(0, 3);
      drain();
      check_counters();
    endtask

    // First ring accesses right after a ring reset, at several release phases
    static task automatic test_r5();
      realtime phases [6] = '{0.02, 0.5, 2.5, 5.0, 9.5, 9.98};
      load_case(0, primary_case);
      startup();
      for (int step = 0; step < 12; step++) begin
        bit both;
        int value;
        both = step % 2 == 1;
        @(posedge ring_clk);
        #(0.2);
        note($sformatf("%s, released %0.2f ns after a ring edge", choose(both, "ring and core reset", "ring reset"),
                       phases[step / 2]));
        ring_reset_begin();
        if (both) begin
          core_reset_begin();
        end
        value = pick(RNG_TEST, 1, 254);
        ring_write(TOP, ADDR_N_LO, value);
        ring_write(4, ADDR_KEY + 15, value ^ 'hFF);
        ring_check(TOP, ADDR_N_LO, value);
        ring_check(4, ADDR_KEY + 15, value ^ 'hFF);
        ring_check(TOP, ADDR_ID, TOP_ID);
        #(RESET_NS - 0.2);
        @(posedge ring_clk);
        #(phases[step / 2]);
        if (both) begin
          rst_n = 1'b1;
        end
        ring_reset_end();
        wait_ring_ready();
        ring_sync();
        note($sformatf("first byte taken on ring edge %0d after the release", ring_first_take_cycle - ring_release_cycle));
      end
      configure(0);
      set_gaps(10, 10, 10);
      send_all(0);
      drain();
      check_counters();

      // A ciphertext offered from the end of a core reset goes in on the first ready edge
      for (int step = 0; step < 3; step++) begin
        ct_hold = 1'b1;
        send(0, step % case_k[0]);
        @(posedge clk);
        #(0.1);
        core_reset_begin();
        ct_hold = 1'b0;
        #(RESET_NS + step * 3.1);
        rst_n = 1'b1;
        note("core reset ended with a ciphertext offered");
        wait_taken(ct_jobs_finished + 1);
        note($sformatf("first ciphertext beat taken on clk %0d", ct_first_take_cycle));
        drain();
      end
      check_counters();

      // The same through both resets, then a configuration
      note("both resets with a ciphertext offered and ring accesses queued");
      ct_hold = 1'b1;
      send(0, 0);
      @(posedge ring_clk);
      #(0.4);
      core_reset_begin();
      ring_reset_begin();
      ct_hold = 1'b0;
      ring_check(TOP, ADDR_ID, TOP_ID);
      ring_check(TOP, ADDR_CTRL, 0);
      #(RESET_NS);
      rst_n = 1'b1;
      ring_reset_end();
      wait_ring_ready();
      ring_sync();
      expect_no_ct_taken(300);
      configure(0);
      drain();
      check_counters();

      // Core resets in test mode
      set_gaps(10, 10, 10);
      scan_mode_reset(0, 40);
      scan_mode_reset(0, -1);
      set_gaps(0, 0, 0);
      send_all(0);
      drain();
      check_counters();
    endtask

    static task automatic test_r6();
      load_case(0, primary_case);
      startup();

      // Out-of-range n and l, with a ciphertext offered throughout
      configure_bad(0, 1);
      configure_bad(2049, 1);
      configure_bad(2048, 0);
      configure_bad(2048, 5);

      // A long body stall with the next ciphertext loaded, then a body framing error
      note("n = 2048: body stall in mid key switch with the next ciphertext loaded, then a framing error");
      configure(0);
      if (stall_next_packet(0) != 0) begin
        fail("n2048: the body stream ran ahead of the first key switch");
      end
      body_error_kind[body_stall_chunk + 1] = BODY_EARLY;
      ring_check(TOP, ADDR_N_LO, case_n[0] & 'hFF);
      ring_check(TOP, ADDR_N_HI, case_n[0] >> 8);
      send(0, 0);
      send(0, 0);
      wait_taken(2);
      wait_body_at(body_stall_chunk, body_stall_beat);
      wait_core(4000);
      release_body();
      drain();
      check_counters();
    endtask

    // A status read during a core reset gives the old value or zero, never a mixture
    static task automatic status_read_under_reset(int slot, int steps, int step_cycles);
      int old_results;
      int old_ecc;
      int value;
      configure(slot, 1, 1'b0);
      for (int step = 0; step < steps; step++) begin
        ready_stall_result = results_done + 2;
        ready_stall_beat = RESULT_BEATS - 1;
        ready_stall_cycles = 150;
        ready_stall_done = 1'b0;
        send(slot, 0);
        send(slot, 1 % case_k[slot]);
        send(slot, 0);
        wait_results(results_done + 2);
        settle_status();
        ring_read(TOP, ADDR_ECC_CORRECTED, old_ecc);
        check_ecc_count(ADDR_ECC_CORRECTED, old_ecc, model_ecc_words_n, model_ecc_words_n1);
        old_results = model_results;
        while (!ready_stall_done) begin
          @(posedge clk);
        end
        wait_core(150 + step * step_cycles);
        #(0.1);
        note($sformatf("core reset %0d clk cycles after RESULTS went to %0d, ECC_CORRECTED at %0d",
                       step * step_cycles, (old_results + 1) % 256, old_ecc));
        fork
          core_reset();
          for (int count = 0; count < 5; count++) begin
            ring_read(TOP, ADDR_RESULTS, value);
            if (value != 0 && value != old_results && value != (old_results + 1) % 256) begin
              fail($sformatf("RESULTS read %02h, expected %02h, %02h or 0", value, old_results,
                             (old_results + 1) % 256));
            end
            ring_read(TOP, ADDR_ECC_CORRECTED, value);
            if (value != 0 && value != old_ecc) begin
              fail($sformatf("ECC_CORRECTED read %02h, expected %02h or 0", value, old_ecc));
            end
          end
        join
        drain();
        check_counters();
      end
    endtask

    // Configure by the procedure with the body stream stopped after a last,
    // then send three ciphertexts and exactly three body packets, the first
    // after RUN reads 1. Each key switch takes its own packet.
    static task automatic capture_at_boundary(int slot);
      int first;
      note($sformatf("capture with the body stream stopped after a last, then three packets for three %s ciphertexts",
                     case_name[slot]));
      stop_top();
      body_pause_boundary();
      write_partitions(slot);
      write_top(case_n[slot], case_l[slot], 0);
      body_stall_chunk = body_chunk + 3;
      body_stall_beat = 0;
      start_top(slot, 0);
      if (body_align_chunk != body_chunk) begin
        fail("capture_at_boundary needs a top that knows where the body stream stands");
      end
      first = results_done;
      for (int index = 0; index < 3; index++) begin
        send(slot, index % case_k[slot]);
      end
      wait_results(first + 3, 3 * (96 * case_groups[slot] + RESULT_BEATS) + 3000);
      wait_status(TOP, STATUS_BUSY, 0, 100);

      // Send more bodies, so that a ciphertext left waiting can finish
      release_body();
      drain();
      check_counters();
    endtask

    // Clear the top's EN as a ciphertext's first beat is taken, with two beats
    // of the next body packet held, by a write of CTRL or by a ring reset
    // alone. The release of the ciphertext moves by a clk period a step across
    // the ring edge that clears EN. A ciphertext taken is taken whole and
    // switched with its own bodies in order.
    static task automatic en_clear_at_first_beat(int slot, int steps, bit use_ring_reset);
      realtime clear_edge_ns;
      realtime fall_ns;
      realtime take_ns;
      int taken;
      string cause;
      cause = choose(use_ring_reset, "a ring reset", "a write of CTRL");
      note($sformatf("top's EN cleared by %s as a ciphertext's first beat is taken, %0d steps", cause, steps));
      set_gaps(0, 0, 0);
      for (int step = 0; step < steps; step++) begin

        // Take a ciphertext left from the step before, then let the body path fill
        configure(slot, 0, use_ring_reset);
        drain();
        wait_core(200);
        ct_hold = 1'b1;
        send(slot, step % case_k[slot]);
        taken = ct_beats_taken;

        // Find the edge that clears EN: a write's data byte follows its header
        // by two edges, and a ring reset acts on the fifth edge after its fall
        clear_edge_ns = 0.0;
        fall_ns = 0.0;
        if (use_ring_reset) begin
          ring_sync();
          @(posedge ring_clk);
          #(0.2);
          fall_ns = $realtime;
          ring_reset_begin();
          clear_edge_ns = fall_ns - 0.2 + 5 * RING_PERIOD_NS;
        end else begin
          ring_write(TOP, ADDR_CTRL, 0);
          while (ring_tx.size() > 2) begin
            @(posedge ring_clk);
            clear_edge_ns = $realtime + 2 * RING_PERIOD_NS;
            #(0.01);
          end
        end
        #(clear_edge_ns + (step - 3) * clk_period_ns - $realtime);
        ct_hold = 1'b0;
        take_ns = -1.0;
        for (int cycle = 0; cycle < 12 && take_ns < 0.0; cycle++) begin
          @(posedge clk);
          #(0.01);
          if (ct_beats_taken != taken) begin
            take_ns = $realtime - 0.01;
          end
        end
        if (take_ns < 0.0) begin
          note("first beat not taken: the ciphertext waits for the next capture");
        end else begin
          note($sformatf("first beat taken %0.1f clk periods after the edge on which %s cleared EN",
                         (take_ns - clear_edge_ns) / clk_period_ns, cause));
        end
        if (use_ring_reset) begin
          #(fall_ns + RESET_NS - $realtime);
          ring_reset_end();
          wait_ring_ready();
        end
        ring_sync();
        wait_quiet();
      end
      configure(slot, 0, use_ring_reset);
      drain();
    endtask

    static task automatic test_review();
      int first;
      load_case(0, primary_case);
      load_case(1, "cfg_b");
      startup();
      configure(0);

      // Capture at a packet boundary, and EN cleared as a first beat is taken
      capture_at_boundary(0);
      en_clear_at_first_beat(0, 7, 1'b0);
      en_clear_at_first_beat(0, 7, 1'b1);

      // Ring reset after a held-back capture, then other keys
      ring_reset_after_capture(0, 0.2, 1);
      configure(0);

      // (a) reconfiguration written while C1 runs and C2 waits
      reconfigure_under_way(0, 1, 1'b0);
      configure(0);
      reconfigure_under_way(0, 1, 1'b1);

      // (b) new bodies from row 0 after a key change
      note("body stream stalled inside a packet when the last cfg_a key switch ends");
      configure(0);
      set_gaps(10, 10, 0);
      send_all(0);
      wait_taken(ct_jobs_finished + case_k[0]);
      wait_results(results_done + case_k[0] - 1);
      while (!result_active) begin
        @(posedge clk);
      end
      body_hold = 1'b1;
      wait_core(2);
      note($sformatf("body stream held at beat %0d of packet %0d", body_beat, body_chunk));
      ring_write(TOP, ADDR_CTRL, 0);
      write_partitions(1);
      write_top(case_n[1], case_l[1], 0);
      ring_sync();
      body_hold = 1'b0;
      drain();
      body_pause_boundary();
      start_top(1, 0);
      send_all(1);
      send_all(1);
      drain();
      check_counters();

      // (c) long body stall with the next ciphertext loaded, framing error after
      note("long body stall in mid key switch, next ciphertext loaded, then a body framing error");
      first = stall_next_packet(1);
      body_error_kind[body_stall_chunk + 1] = BODY_LATE;
      for (int index = 0; index < first + 3; index++) begin
        send(1, index % case_k[1]);
      end
      wait_taken(ct_jobs_finished + first + 2);
      wait_body_at(body_stall_chunk, body_stall_beat);
      wait_core(3000);
      release_body();
      drain();
      check_counters();

      // (d) status read under a core reset
      status_read_under_reset(1, 6, 12);
    endtask

  endclass

  // Main sequence
  initial begin : main
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("case=%s", primary_case)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
    end
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    ring_phase_ns = 3.0 + real'((seed * 389) % 943) / 1000.0;
    for (int stream = 0; stream < 5; stream++) begin
      rng_state[stream] = (seed + 1) * 32'h9E37_79B9 + stream * 32'h7F4A_7C15 + 1;
    end
    fork
      run_core_clock();
      run_ring_clock();
      ct_driver();
      body_driver();
      result_monitor();
      ring_process();
    join_none
    if ($test$plusargs("watchdog_ns")) begin
      void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    end
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none
    case (test_name)
      "smoke": steps::test_smoke();
      "random": steps::test_random();
      "random2": steps::test_random2();
      "workload": steps::test_workload();
      "backpressure": steps::test_backpressure();
      "errors": steps::test_errors();
      "resets": steps::test_resets();
      "r1": steps::test_r1();
      "r2": steps::test_r2();
      "r5": steps::test_r5();
      "r6": steps::test_r6();
      "review": steps::test_review();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
