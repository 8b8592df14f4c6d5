// Assens-KSE top level

module assens_kse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [63:0]  s_ct_tdata,
  input  logic         s_ct_tvalid,
  input  logic         s_ct_tlast,
  output logic         s_ct_tready,

  input  logic [127:0] s_body_tdata,
  input  logic         s_body_tvalid,
  input  logic         s_body_tlast,
  output logic         s_body_tready,

  output logic [63:0]  m_res_tdata,
  output logic         m_res_tvalid,
  output logic         m_res_tlast,
  output logic         m_res_tuser,
  input  logic         m_res_tready,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [49:0]  scan_in,
  output logic [49:0]  scan_out
);

  localparam int GROUP_ROWS = kse_pkg::GROUP_ROWS;
  localparam int PART_CHAINS = kse_pkg::PART_SCAN_CHAINS;

  // Resets
  logic core_rst_n;
  logic ring_rst_n_int;

  // Configuration and status
  logic        ring_enable;
  logic [11:0] ring_coeff_count;
  logic [2:0]  ring_levels;
  logic [1:0]  ring_ecc_test;
  logic        status_request;
  logic [42:0] status_bus;
  logic        status_valid;
  logic        status_ack;
  logic        run;
  logic        stopped_idle;
  logic        load;
  logic        realign;
  logic [11:0] coeff_count;
  logic [10:0] coeff_last;
  logic [2:0]  levels;
  logic [1:0]  ecc_test;
  logic [12:0] rows_last;
  logic [10:0] body_last_beat;

  // Events
  logic ct_arriving;
  logic ct_taken;
  logic rows_done;
  logic result_sent;
  logic ct_frame_error;
  logic ecc_corrected;
  logic ecc_uncorrectable;
  logic body_frame_error;

  // Input buffers
  logic [1:0]  write_enable;
  logic [10:0] write_address;
  logic [38:0] write_data;
  logic [1:0]  read_enable;
  logic [10:0] read_address;
  logic [38:0] read_data0;
  logic [38:0] read_data1;
  logic [1:0]  buffer_full;
  logic [1:0]  buffer_error;
  logic [1:0]  buffer_release;
  logic [38:0] b_word0;
  logic [38:0] b_word1;

  // Groups
  logic                    group_valid;
  logic [4*GROUP_ROWS-1:0] group_digits;
  logic                    group_first;
  logic                    group_last;
  logic                    group_take;
  logic                    grp_valid;
  logic                    grp_first;
  logic                    grp_last;
  logic [4*GROUP_ROWS-1:0] grp_digit;
  logic                    grp_load;
  logic [3:0]              grp_ready;
  logic                    digit_room;
  logic                    mac_free;

  // Body MAC
  logic        b_valid;
  logic [31:0] b_value;
  logic        b_flag;
  logic        b_take;
  logic        result_valid;
  logic [31:0] result_value;
  logic        result_flag;
  logic        result_take;

  // Handshakes before the reset gating
  logic ct_ready;
  logic body_ready;
  logic result_out_valid;
  logic ring_ready;
  logic ring_return_valid;

  // Partition drain and ring
  logic [3:0][63:0] res_tdata;
  logic [3:0]       res_tvalid;
  logic [3:0]       res_tready;
  logic [4:0]       hop_valid;
  logic [4:0][7:0]  hop_data;

  // Synchronize each reset, with one stage more for the partitions' distribution
  kse_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  kse_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_n_int)
  );

  // Handshakes from registers, cleared by the synchronized resets
  assign s_ct_tready = ct_ready;
  assign s_body_tready = body_ready;
  assign m_res_tvalid = result_out_valid;
  assign ring_in_ready = ring_ready;
  assign ring_out_valid = ring_return_valid;

  kse_ring_top u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_int),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_ready),
    .node_valid     (hop_valid[0]),
    .node_data      (hop_data[0]),
    .return_valid   (hop_valid[4]),
    .return_data    (hop_data[4]),
    .ring_out_valid (ring_return_valid),
    .ring_out_data  (ring_out_data),
    .enable         (ring_enable),
    .coeff_count    (ring_coeff_count),
    .levels         (ring_levels),
    .ecc_test       (ring_ecc_test),
    .status_request (status_request),
    .status_bus     (status_bus),
    .status_valid   (status_valid),
    .status_ack     (status_ack)
  );

  kse_control u_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_enable       (ring_enable),
    .ring_coeff_count  (ring_coeff_count),
    .ring_levels       (ring_levels),
    .ring_ecc_test     (ring_ecc_test),
    .ring_status_ack   (status_ack),
    .status_request    (status_request),
    .status_bus        (status_bus),
    .status_valid      (status_valid),
    .ct_arriving       (ct_arriving),
    .ct_taken          (ct_taken),
    .rows_done         (rows_done),
    .result_sent       (result_sent),
    .ct_frame_error    (ct_frame_error),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .body_frame_error  (body_frame_error),
    .run               (run),
    .stopped_idle      (stopped_idle),
    .load              (load),
    .realign           (realign),
    .coeff_count       (coeff_count),
    .coeff_last        (coeff_last),
    .levels            (levels),
    .ecc_test          (ecc_test),
    .rows_last         (rows_last),
    .body_last_beat    (body_last_beat)
  );

  kse_ct_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s_ct_tdata     (s_ct_tdata),
    .s_ct_tvalid    (s_ct_tvalid),
    .s_ct_tlast     (s_ct_tlast),
    .s_ct_tready    (ct_ready),
    .run            (run),
    .coeff_count    (coeff_count),
    .ecc_test       (ecc_test),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .buffer_full    (buffer_full),
    .buffer_error   (buffer_error),
    .b_word0        (b_word0),
    .b_word1        (b_word1),
    .buffer_release (buffer_release),
    .ct_arriving    (ct_arriving),
    .ct_taken       (ct_taken),
    .ct_frame_error (ct_frame_error)
  );

  kse_ibuf_ram u_ibuf0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data0)
  );

  kse_ibuf_ram u_ibuf1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data1)
  );

  kse_digit_unit u_digit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .coeff_last        (coeff_last),
    .levels            (levels),
    .buffer_full       (buffer_full),
    .buffer_error      (buffer_error),
    .b_word0           (b_word0),
    .b_word1           (b_word1),
    .buffer_release    (buffer_release),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data0        (read_data0),
    .read_data1        (read_data1),
    .group_valid       (group_valid),
    .group_digits      (group_digits),
    .group_first       (group_first),
    .group_last        (group_last),
    .group_take        (group_take),
    .b_valid           (b_valid),
    .b_value           (b_value),
    .b_flag            (b_flag),
    .b_take            (b_take),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  kse_group_issue u_issue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .group_valid  (group_valid),
    .group_digits (group_digits),
    .group_first  (group_first),
    .group_last   (group_last),
    .group_take   (group_take),
    .load         (load),
    .part_ready   (grp_ready),
    .digit_room   (digit_room),
    .mac_free     (mac_free),
    .grp_valid    (grp_valid),
    .grp_first    (grp_first),
    .grp_last     (grp_last),
    .grp_digit    (grp_digit),
    .grp_load     (grp_load)
  );

  kse_body_mac u_body (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .s_body_tdata     (s_body_tdata),
    .s_body_tvalid    (s_body_tvalid),
    .s_body_tlast     (s_body_tlast),
    .s_body_tready    (body_ready),
    .stopped_idle     (stopped_idle),
    .realign          (realign),
    .body_last_beat   (body_last_beat),
    .rows_last        (rows_last),
    .grp_valid        (grp_valid),
    .grp_digit        (grp_digit),
    .digit_room       (digit_room),
    .mac_free         (mac_free),
    .b_valid          (b_valid),
    .b_value          (b_value),
    .b_flag           (b_flag),
    .b_take           (b_take),
    .rows_done        (rows_done),
    .body_frame_error (body_frame_error),
    .result_valid     (result_valid),
    .result_value     (result_value),
    .result_flag      (result_flag),
    .result_take      (result_take)
  );

  kse_result_mux u_result (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_value (result_value),
    .result_flag  (result_flag),
    .result_take  (result_take),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .m_res_tdata  (m_res_tdata),
    .m_res_tvalid (result_out_valid),
    .m_res_tlast  (m_res_tlast),
    .m_res_tuser  (m_res_tuser),
    .m_res_tready (m_res_tready),
    .result_sent  (result_sent)
  );

  // Partitions, threaded on the ring in order
  kse_partition u_part0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_rst_n_int),
    .grp_valid      (grp_valid),
    .grp_first      (grp_first),
    .grp_last       (grp_last),
    .grp_digit      (grp_digit),
    .grp_load       (grp_load),
    .grp_ready      (grp_ready[0]),
    .res_tdata      (res_tdata[0]),
    .res_tvalid     (res_tvalid[0]),
    .res_tready     (res_tready[0]),
    .ring_in_valid  (hop_valid[0]),
    .ring_in_data   (hop_data[0]),
    .ring_out_valid (hop_valid[1]),
    .ring_out_data  (hop_data[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[0*PART_CHAINS +: PART_CHAINS])
  );

  kse_partition u_part1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_rst_n_int),
    .grp_valid      (grp_valid),
    .grp_first      (grp_first),
    .grp_last       (grp_last),
    .grp_digit      (grp_digit),
    .grp_load       (grp_load),
    .grp_ready      (grp_ready[1]),
    .res_tdata      (res_tdata[1]),
    .res_tvalid     (res_tvalid[1]),
    .res_tready     (res_tready[1]),
    .ring_in_valid  (hop_valid[1]),
    .ring_in_data   (hop_data[1]),
    .ring_out_valid (hop_valid[2]),
    .ring_out_data  (hop_data[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[1*PART_CHAINS +: PART_CHAINS])
  );

  kse_partition u_part2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_rst_n_int),
    .grp_valid      (grp_valid),
    .grp_first      (grp_first),
    .grp_last       (grp_last),
    .grp_digit      (grp_digit),
    .grp_load       (grp_load),
    .grp_ready      (grp_ready[2]),
    .res_tdata      (res_tdata[2]),
    .res_tvalid     (res_tvalid[2]),
    .res_tready     (res_tready[2]),
    .ring_in_valid  (hop_valid[2]),
    .ring_in_data   (hop_data[2]),
    .ring_out_valid (hop_valid[3]),
    .ring_out_data  (hop_data[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[2*PART_CHAINS +: PART_CHAINS])
  );

  kse_partition u_part3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_rst_n_int),
    .grp_valid      (grp_valid),
    .grp_first      (grp_first),
    .grp_last       (grp_last),
    .grp_digit      (grp_digit),
    .grp_load       (grp_load),
    .grp_ready      (grp_ready[3]),
    .res_tdata      (res_tdata[3]),
    .res_tvalid     (res_tvalid[3]),
    .res_tready     (res_tready[3]),
    .ring_in_valid  (hop_valid[3]),
    .ring_in_data   (hop_data[3]),
    .ring_out_valid (hop_valid[4]),
    .ring_out_data  (hop_data[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[3*PART_CHAINS +: PART_CHAINS])
  );

  // Top chains are stitched in layout
  assign scan_out[49:4*PART_CHAINS] = '0;

endmodule
