// Register ring node of the slice with its configuration and status registers.
module evr_slice_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // RING BYTES
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // CONFIGURATION
  output logic        config_loaded,
  output logic        refractory_enable,
  output logic        activity_enable,
  output logic [3:0]  refractory_period,
  output logic [3:0]  coarse_shift,
  output logic [15:0] activity_window,

  // STATUS
  input  logic [15:0] strobe_count,
  input  logic [15:0] event_count,
  input  logic [15:0] dropped_count,
  input  logic [1:0]  state
);

  // REGISTER MAP
  localparam logic [6:0] REFRACTORY_ADDRESS = 7'h01;

  localparam logic [47:0] RW_RESET = {16'h07D0, 16'h0078, 16'h0003};
  localparam logic [47:0] RW_MASK = {16'hFFFF, 16'h00FF, 16'h0003};

  // PERIOD LIMIT
  // A period of 15 would let a rewritten expired age wrap back inside it after one coarse
  // tick, so a write of 15 stores 14, through the broadcast alias too. The low byte comes from
  // the ring port rather than from the node's write word, because Verilator missed updates on
  // a combinational path that left the node and re-entered it.
  logic [6:0]  write_address;
  logic [15:0] write_word;
  logic [15:0] store_word;

  always_comb begin
    store_word = {write_word[15:8], ring_in_data};
    if ((write_address[5:0] == REFRACTORY_ADDRESS[5:0]) && (ring_in_data[3:0] == 4'hF)) begin
      store_word[3:0] = 4'hE;
    end
  end

  // NODE
  logic [47:0] config_value;

  evr_ring_node #(
    .RW_COUNT     (3),
    .STATUS_COUNT (4),
    .RW_RESET     (RW_RESET),
    .RW_MASK      (RW_MASK),
    .BROADCAST    (1'b1)
  ) u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .write_address  (write_address),
    .write_word     (write_word),
    .store_word     (store_word),
    .config_value   (config_value),
    .config_loaded  (config_loaded),
    .status_value   ({14'd0, state, dropped_count, event_count, strobe_count})
  );

  // FIELDS
  assign refractory_enable = config_value[0];
  assign activity_enable = config_value[1];
  assign refractory_period = config_value[19:16];
  assign coarse_shift = config_value[23:20];
  assign activity_window = config_value[47:32];

endmodule
