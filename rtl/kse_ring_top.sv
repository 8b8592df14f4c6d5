// Top ring node

module kse_ring_top (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_in_ready,

  output logic        node_valid,
  output logic [7:0]  node_data,
  input  logic        return_valid,
  input  logic [7:0]  return_data,

  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        enable,
  output logic [11:0] coeff_count,
  output logic [2:0]  levels,
  output logic [1:0]  ecc_test,

  input  logic        status_request,
  input  logic [42:0] status_bus,
  input  logic        status_valid,
  output logic        status_ack
);

  localparam logic [6:0] ADDRESS_CTRL = 7'h00;
  localparam logic [6:0] ADDRESS_STATUS = 7'h01;
  localparam logic [6:0] ADDRESS_N_LO = 7'h02;
  localparam logic [6:0] ADDRESS_N_HI = 7'h03;
  localparam logic [6:0] ADDRESS_LEVELS = 7'h04;
  localparam logic [6:0] ADDRESS_ECC_TEST = 7'h05;
  localparam logic [6:0] ADDRESS_CT_FRAME = 7'h08;
  localparam logic [6:0] ADDRESS_CORRECTED = 7'h09;
  localparam logic [6:0] ADDRESS_UNCORRECTABLE = 7'h0A;
  localparam logic [6:0] ADDRESS_BODY_FRAME = 7'h0B;
  localparam logic [6:0] ADDRESS_RESULTS = 7'h0C;
  localparam logic [6:0] ADDRESS_ID = 7'h0F;
  localparam logic [7:0] IDENTIFICATION = 8'h4B;

  // Reset release
  logic [3:0]  ready_delay;

  // Packet state
  logic        take;
  logic [1:0]  position;
  logic        access;
  logic        access_write;
  logic        access_refused;
  logic [6:0]  address;
  logic        address_known;
  logic        address_config;
  logic        refuse;
  logic [7:0]  read_value;
  logic [7:0]  byte_out;
  logic        header_done;
  logic [2:0]  header_hop;
  logic        write_allowed;

  // Registers
  logic [7:0]  n_low;
  logic [3:0]  n_high;
  logic        status_seen;
  logic        status_armed;
  logic        core_seen;
  logic [42:0] status_copy;

  // Raise ready a few cycles after the partitions, which register this reset once more
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[2:0], 1'b1};
    end
  end

  assign ring_in_ready = ready_delay[3];
  assign take = ring_in_valid && ring_in_ready;

  // Count header, address and data bytes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= '0;
    end else if (take) begin
      position <= (position == 2'd2) ? 2'd0 : position + 2'd1;
    end
  end

  assign header_done = ring_in_data[6];
  assign header_hop = ring_in_data[2:0];

  // Decide on the address byte whether the access is refused, since the header has already left
  always_comb begin
    case (ring_in_data[6:0])
      ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_N_LO, ADDRESS_N_HI, ADDRESS_LEVELS, ADDRESS_ECC_TEST,
      ADDRESS_CT_FRAME, ADDRESS_CORRECTED, ADDRESS_UNCORRECTABLE, ADDRESS_BODY_FRAME, ADDRESS_RESULTS,
      ADDRESS_ID: address_known = 1'b1;
      default:    address_known = 1'b0;
    endcase
  end

  assign address_config = (ring_in_data[6:0] == ADDRESS_N_LO) || (ring_in_data[6:0] == ADDRESS_N_HI)
                          || (ring_in_data[6:0] == ADDRESS_LEVELS) || (ring_in_data[6:0] == ADDRESS_ECC_TEST);
  assign refuse = access_write ? !((ring_in_data[6:0] == ADDRESS_CTRL) || (address_config && !enable))
                               : !address_known;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access <= 1'b0;
      access_write <= 1'b0;
      access_refused <= 1'b0;
      address <= '0;
    end else if (take && (position == 2'd0)) begin
      access <= !header_done && (header_hop == 3'd0);
      access_write <= ring_in_data[7];
    end else if (take && (position == 2'd1)) begin
      address <= ring_in_data[6:0];
      access_refused <= refuse;
    end
  end

  // Read the addressed register
  always_comb begin
    case (address)
      ADDRESS_CTRL:          read_value = {7'd0, enable};
      ADDRESS_STATUS:        read_value = {5'd0, status_copy[2:0]};
      ADDRESS_N_LO:          read_value = n_low;
      ADDRESS_N_HI:          read_value = {4'd0, n_high};
      ADDRESS_LEVELS:        read_value = {5'd0, levels};
      ADDRESS_ECC_TEST:      read_value = {6'd0, ecc_test};
      ADDRESS_CT_FRAME:      read_value = status_copy[10:3];
      ADDRESS_CORRECTED:     read_value = status_copy[18:11];
      ADDRESS_UNCORRECTABLE: read_value = status_copy[26:19];
      ADDRESS_BODY_FRAME:    read_value = status_copy[34:27];
      ADDRESS_RESULTS:       read_value = status_copy[42:35];
      ADDRESS_ID:            read_value = IDENTIFICATION;
      default:               read_value = 8'd0;
    endcase
  end

  // Mark the header done here or count down its hop, flag a refusal in the address byte
  // and answer reads in the data byte
  always_comb begin
    byte_out = ring_in_data;
    if ((position == 2'd0) && !header_done) begin
      if (header_hop == 3'd0) begin
        byte_out[6] = 1'b1;
      end else begin
        byte_out[2:0] = header_hop - 3'd1;
      end
    end else if ((position == 2'd1) && access) begin
      byte_out[7] = refuse;
    end else if ((position == 2'd2) && access && !access_write) begin
      byte_out = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= take;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      node_data <= byte_out;
    end
  end

  // Write CTRL at any time and the configuration only while EN is clear
  assign write_allowed = take && (position == 2'd2) && access && access_write && !access_refused;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable <= 1'b0;
      n_low <= '0;
      n_high <= '0;
      levels <= '0;
      ecc_test <= '0;
    end else begin
      if (write_allowed && (address == ADDRESS_CTRL)) begin
        enable <= ring_in_data[0];
      end
      if (write_allowed && (address == ADDRESS_N_LO)) begin
        n_low <= ring_in_data;
      end
      if (write_allowed && (address == ADDRESS_N_HI)) begin
        n_high <= ring_in_data[3:0];
      end
      if (write_allowed && (address == ADDRESS_LEVELS)) begin
        levels <= ring_in_data[2:0];
      end
      if (write_allowed && (address == ADDRESS_ECC_TEST)) begin
        ecc_test <= ring_in_data[1:0];
      end
    end
  end

  assign coeff_count = {n_high, n_low};

  // Take the core's status when its request rises, since the bus is held until the acknowledge
  kse_sync u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_seen)
  );

  kse_sync u_valid_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_valid),
    .q     (core_seen)
  );

  // Read 0 while the core is in reset
  // After a ring reset the first request may hold a bus loaded before the reset, so it is acknowledged without a
  // copy and the copy waits for the next one.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
      status_armed <= 1'b0;
      status_copy <= '0;
    end else begin
      status_ack <= status_seen;
      if (!status_seen && status_ack) begin
        status_armed <= 1'b1;
      end
      if (!core_seen) begin
        status_copy <= '0;
      end else if (status_seen && !status_ack && status_armed) begin
        status_copy <= status_bus;
      end
    end
  end

  // Output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= return_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (return_valid) begin
      ring_out_data <= return_data;
    end
  end

endmodule
