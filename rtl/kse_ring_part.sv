// Partition ring node

module kse_ring_part (
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // Status from the core clock
  input  logic         ready,
  input  logic         loaded,

  // Configuration
  output logic         node_up,
  output logic         enable,
  output logic [127:0] key,
  output logic [127:0] iv0,
  output logic [127:0] iv1
);

  localparam int CONFIG_BYTES = 48;
  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] ADDRESS = 2'd1;
  localparam logic [1:0] DATA = 2'd2;

  logic [1:0]                  position;
  logic                        packet_mine;
  logic                        packet_write;
  logic                        packet_refused;
  logic [7:0]                  packet_address;
  logic                        header_mine;
  logic                        address_ctrl;
  logic                        address_status;
  logic                        address_config;
  logic                        address_refused;
  logic                        write_ctrl;
  logic                        write_config;
  logic [7:0]                  read_value;
  logic [7:0]                  out_byte;
  logic [1:0]                  status;
  logic [CONFIG_BYTES-1:0][7:0] config_bytes;
  logic                        config_rst_n;

  // Count header, address and data bytes
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      position <= HEADER;
    end else if (ring_in_valid) begin
      position <= (position == DATA) ? HEADER : position + 1'b1;
    end
  end

  // Decode the header and the address
  assign header_mine = !ring_in_data[6] && ring_in_data[2:0] == 3'd0;

  assign address_ctrl = ring_in_data == 8'h00;
  assign address_status = ring_in_data == 8'h01;
  assign address_config = ring_in_data[7:6] == 2'b00 && ring_in_data[5:4] != 2'b00;

  always_comb begin
    if (packet_write) begin
      address_refused = !(address_ctrl || (address_config && !enable));
    end else begin
      address_refused = !(address_ctrl || address_status || address_config);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      packet_mine <= 1'b0;
      packet_write <= 1'b0;
      packet_refused <= 1'b0;
      packet_address <= '0;
    end else if (ring_in_valid && position == HEADER) begin
      packet_mine <= header_mine;
      packet_write <= ring_in_data[7];
    end else if (ring_in_valid && position == ADDRESS) begin
      packet_refused <= packet_mine && address_refused;
      packet_address <= ring_in_data;
    end
  end

  // Read the addressed register
  always_comb begin
    read_value = '0;
    if (packet_address == 8'h00) begin
      read_value = {7'b0, enable};
    end else if (packet_address == 8'h01) begin
      read_value = {6'b0, status};
    end
    for (int i = 0; i < CONFIG_BYTES; i++) begin
      if (packet_address == 8'(16 + i)) begin
        read_value = config_bytes[i];
      end
    end
  end

  // Pass the byte on. The addressed node sets DONE in the header, and flags a
  // refused access in bit 7 of the address byte, because the header has left
  // before the address is known (addresses use bits 5:0).
  always_comb begin
    out_byte = ring_in_data;
    case (position)
      HEADER: begin
        if (header_mine) begin
          out_byte[6] = 1'b1;
        end else if (!ring_in_data[6]) begin
          out_byte[2:0] = ring_in_data[2:0] - 3'd1;
        end
      end
      ADDRESS: begin
        if (packet_mine && address_refused) begin
          out_byte[7] = 1'b1;
        end
      end
      default: begin
        if (packet_mine && !packet_write) begin
          out_byte = packet_refused ? 8'h00 : read_value;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= out_byte;
      end
    end
  end

  // Write CTRL and the configuration bytes
  assign write_ctrl = ring_in_valid && position == DATA && packet_mine && packet_write
                      && !packet_refused && packet_address == 8'h00;
  assign write_config = ring_in_valid && position == DATA && packet_mine && packet_write
                        && !packet_refused && packet_address != 8'h00;

  // Tell the core clock that the ring is out of reset
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      node_up <= 1'b0;
    end else begin
      node_up <= 1'b1;
    end
  end

  // Clear the configuration one cycle after node_up falls. A key load that
  // the core began while it still saw the node up takes its bytes within
  // five clk cycles of the fall, well inside the 10 ns ring cycle.
  assign config_rst_n = rst_n || node_up;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_ctrl) begin
      enable <= ring_in_data[0];
    end
  end

  for (genvar i = 0; i < CONFIG_BYTES; i++) begin : g_config
    logic       byte_clk;
    logic [7:0] value;

    kse_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    ((write_config && packet_address[5:0] == 6'(16 + i)) || !config_rst_n),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (!config_rst_n) begin
        value <= '0;
      end else begin
        value <= ring_in_data;
      end
    end

    assign config_bytes[i] = value;
  end

  assign key = config_bytes[15:0];
  assign iv0 = config_bytes[31:16];
  assign iv1 = config_bytes[47:32];

  // Synchronize READY and LOADED
  kse_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     ({loaded, ready}),
    .q     (status)
  );

endmodule
