// Register ring framing, hop count and register access on the ring clock.
module evr_ring_link #(
  parameter int                       RW_COUNT     = 1,
  parameter int                       STATUS_COUNT = 1,
  parameter logic [16*RW_COUNT-1:0]   RW_RESET     = '0,
  parameter logic [16*RW_COUNT-1:0]   RW_MASK      = '1,
  parameter bit                       BROADCAST    = 1'b0
) (
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        scan_en,

  // RING BYTES
  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_frame,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_frame,

  // WRITE VALUE
  output logic [6:0]                  write_address,
  output logic [15:0]                 write_word,
  input  logic [15:0]                 store_word,

  // REGISTERS
  output logic [16*RW_COUNT-1:0]      config_shadow,
  output logic                        config_written,
  input  logic [16*STATUS_COUNT-1:0]  status_shadow
);

  // BYTE POSITION
  // The count stops at four, so bytes past the fourth in one frame pass unchanged.
  logic [2:0] byte_index;
  logic       header_byte;
  logic       command_byte;
  logic       high_byte;
  logic       low_byte;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_index <= '0;
    end else if (!ring_in_frame) begin
      byte_index <= '0;
    end else if (byte_index != 3'd4) begin
      byte_index <= byte_index + 3'd1;
    end
  end

  assign header_byte = ring_in_frame && (byte_index == 3'd0);
  assign command_byte = ring_in_frame && (byte_index == 3'd1);
  assign high_byte = ring_in_frame && (byte_index == 3'd2);
  assign low_byte = ring_in_frame && (byte_index == 3'd3);

  // PACKET STATE
  logic        selected;
  logic        packet_write;
  logic [6:0]  packet_address;
  logic [7:0]  write_high;
  logic [15:0] read_word;
  logic [15:0] read_value;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      selected <= 1'b0;
    end else if (header_byte) begin
      selected <= (ring_in_data == 8'd0);
    end
  end

  // A node with broadcast aliases keeps the command of every packet, since it takes an alias
  // write whatever the hop count.
  logic command_load;

  assign command_load = command_byte && (selected || BROADCAST);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_write <= 1'b0;
      packet_address <= '0;
    end else if (command_load) begin
      packet_write <= ring_in_data[7];
      packet_address <= ring_in_data[6:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      read_word <= '0;
    end else if (command_byte && selected) begin
      read_word <= read_value;
    end
  end

  // BROADCAST ALIASES
  // With the parameter set, addresses 0x40 to 0x42 write registers 0 to 2 at every node. They
  // read as unknown. The high byte is kept for every write, since only a taken write uses it.
  logic write_taken;

  assign write_taken = packet_write && (packet_address[6] ? BROADCAST : selected);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_high <= '0;
    end else if (high_byte && packet_write && (selected || BROADCAST)) begin
      write_high <= ring_in_data;
    end
  end

  // READ SELECT
  // Unknown addresses read as zero.
  always_comb begin
    read_value = '0;
    for (int r = 0; r < RW_COUNT; r++) begin
      if (ring_in_data[6:0] == 7'(r)) begin
        read_value = config_shadow[16*r +: 16];
      end
    end
    for (int s = 0; s < STATUS_COUNT; s++) begin
      if (ring_in_data[6:0] == 7'(16 + s)) begin
        read_value = status_shadow[16*s +: 16];
      end
    end
  end

  // SHADOW REGISTERS
  logic [RW_COUNT-1:0] shadow_write;

  assign write_address = packet_address;
  assign write_word = {write_high, ring_in_data};

  for (genvar r = 0; r < RW_COUNT; r++) begin : g_shadow
    logic        shadow_clk;
    logic [15:0] shadow_word;

    assign shadow_write[r] = low_byte && write_taken && (packet_address[5:0] == 6'(r));

    evr_clock_gate u_shadow_gate (
      .clk         (ring_clk),
      .enable      (shadow_write[r] || !ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!ring_rst_n) begin
        shadow_word <= RW_RESET[16*r +: 16] & RW_MASK[16*r +: 16];
      end else begin
        shadow_word <= store_word & RW_MASK[16*r +: 16];
      end
    end

    assign config_shadow[16*r +: 16] = shadow_word;
  end

  assign config_written = |shadow_write;

  // FORWARDING
  logic [7:0] forward_data;

  always_comb begin
    forward_data = ring_in_data;
    if (header_byte) begin
      forward_data = ring_in_data - 8'd1;
    end else if (high_byte && selected && !packet_write) begin
      forward_data = read_word[15:8];
    end else if (low_byte && selected && !packet_write) begin
      forward_data = read_word[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_frame <= ring_in_frame;
      ring_out_data <= forward_data;
    end
  end

endmodule
