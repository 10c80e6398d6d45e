// Event readout top: time base, merge tree, event port and register ring over eight slices.
module evr_top (
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // ROW INTERFACE
  input  logic [511:0]  row_req,
  output logic [511:0]  row_grant,
  input  logic [23:0]   row_sel,
  input  logic [1023:0] row_data,
  input  logic [7:0]    row_strobe,

  // EVENT PORT
  output logic          evt_valid,
  input  logic          evt_ready,
  output logic [95:0]   evt_data,

  // REGISTER RING
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_frame,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_frame,

  // TEST
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          scan_ring_in,
  output logic          scan_ring_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  evr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  evr_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // TOP RING NODE
  logic [15:0] prescale;
  logic [6:0]  unused_write_address;
  logic        unused_config_loaded;
  logic [15:0] write_word;
  logic [7:0]  node_ring_data;
  logic        node_ring_frame;
  logic        old_event;
  logic [15:0] events_out;

  evr_ring_node #(
    .RW_COUNT     (1),
    .STATUS_COUNT (2),
    .RW_RESET     (16'h0352)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (node_ring_data),
    .ring_out_frame (node_ring_frame),
    .write_address  (unused_write_address),
    .write_word     (write_word),
    .store_word     (write_word),
    .config_value   (prescale),
    .config_loaded  (unused_config_loaded),
    .status_value   ({events_out, 15'd0, old_event})
  );

  // TIME BASE
  logic [7:0][15:0] time_copy;

  evr_time_base u_time_base (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .prescale  (prescale),
    .time_copy (time_copy)
  );

  // SLICES
  logic [7:0]       slice_valid;
  logic [7:0]       slice_ready;
  logic [7:0][89:0] slice_data;
  logic [7:0][15:0] slice_wm;
  logic [8:0][7:0]  ring_data;
  logic [8:0]       ring_frame;
  logic [8:0][7:0]  scan_chain;
  logic [8:0]       scan_ring_chain;

  // EDGE LINKS
  // Slice s sends its tile-15 writes east to slice s + 1 and its tile-0 writes west to slice
  // s - 1. The outer inputs of slices 0 and 7 are tied low, so their mirrors stay inactive, and
  // their outer outputs are left open.
  logic [7:0]       east_valid;
  logic [7:0][6:0]  east_row;
  logic [7:0][15:0] east_word;
  logic [7:0]       west_valid;
  logic [7:0][6:0]  west_row;
  logic [7:0][15:0] west_word;

  assign ring_data[0] = node_ring_data;
  assign ring_frame[0] = node_ring_frame;
  assign scan_chain[0] = scan_in;
  assign scan_ring_chain[0] = scan_ring_in;

  evr_slice u_slice_0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .row_req        (row_req[63:0]),
    .row_grant      (row_grant[63:0]),
    .row_sel        (row_sel[2:0]),
    .row_data       (row_data[127:0]),
    .row_strobe     (row_strobe[0]),
    .time_now       (time_copy[0]),
    .sev_valid      (slice_valid[0]),
    .sev_ready      (slice_ready[0]),
    .sev_data       (slice_data[0]),
    .sev_wm         (slice_wm[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_frame (ring_frame[1]),
    .edge_west_out_valid (west_valid[0]),
    .edge_west_out_row   (west_row[0]),
    .edge_west_out_word  (west_word[0]),
    .edge_east_out_valid (east_valid[0]),
    .edge_east_out_row   (east_row[0]),
    .edge_east_out_word  (east_word[0]),
    .edge_west_in_valid  (1'b0),
    .edge_west_in_row    (7'd0),
    .edge_west_in_word   (16'd0),
    .edge_east_in_valid  (west_valid[1]),
    .edge_east_in_row    (west_row[1]),
    .edge_east_in_word   (west_word[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .scan_ring_in   (scan_ring_chain[0]),
    .scan_ring_out  (scan_ring_chain[1])
  );

  evr_slice u_slice_1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .row_req        (row_req[127:64]),
    .row_grant      (row_grant[127:64]),
    .row_sel        (row_sel[5:3]),
    .row_data       (row_data[255:128]),
    .row_strobe     (row_strobe[1]),
    .time_now       (time_copy[1]),
    .sev_valid      (slice_valid[1]),
    .sev_ready      (slice_ready[1]),
    .sev_data       (slice_data[1]),
    .sev_wm         (slice_wm[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_frame (ring_frame[2]),
    .edge_west_out_valid (west_valid[1]),
    .edge_west_out_row   (west_row[1]),
    .edge_west_out_word  (west_word[1]),
    .edge_east_out_valid (east_valid[1]),
    .edge_east_out_row   (east_row[1]),
    .edge_east_out_word  (east_word[1]),
    .edge_west_in_valid  (east_valid[0]),
    .edge_west_in_row    (east_row[0]),
    .edge_west_in_word   (east_word[0]),
    .edge_east_in_valid  (west_valid[2]),
    .edge_east_in_row    (west_row[2]),
    .edge_east_in_word   (west_word[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .scan_ring_in   (scan_ring_chain[1]),
    .scan_ring_out  (scan_ring_chain[2])
  );

  evr_slice u_slice_2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .row_req        (row_req[191:128]),
    .row_grant      (row_grant[191:128]),
    .row_sel        (row_sel[8:6]),
    .row_data       (row_data[383:256]),
    .row_strobe     (row_strobe[2]),
    .time_now       (time_copy[2]),
    .sev_valid      (slice_valid[2]),
    .sev_ready      (slice_ready[2]),
    .sev_data       (slice_data[2]),
    .sev_wm         (slice_wm[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_frame (ring_frame[3]),
    .edge_west_out_valid (west_valid[2]),
    .edge_west_out_row   (west_row[2]),
    .edge_west_out_word  (west_word[2]),
    .edge_east_out_valid (east_valid[2]),
    .edge_east_out_row   (east_row[2]),
    .edge_east_out_word  (east_word[2]),
    .edge_west_in_valid  (east_valid[1]),
    .edge_west_in_row    (east_row[1]),
    .edge_west_in_word   (east_word[1]),
    .edge_east_in_valid  (west_valid[3]),
    .edge_east_in_row    (west_row[3]),
    .edge_east_in_word   (west_word[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .scan_ring_in   (scan_ring_chain[2]),
    .scan_ring_out  (scan_ring_chain[3])
  );

  evr_slice u_slice_3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .row_req        (row_req[255:192]),
    .row_grant      (row_grant[255:192]),
    .row_sel        (row_sel[11:9]),
    .row_data       (row_data[511:384]),
    .row_strobe     (row_strobe[3]),
    .time_now       (time_copy[3]),
    .sev_valid      (slice_valid[3]),
    .sev_ready      (slice_ready[3]),
    .sev_data       (slice_data[3]),
    .sev_wm         (slice_wm[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_frame  (ring_frame[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_frame (ring_frame[4]),
    .edge_west_out_valid (west_valid[3]),
    .edge_west_out_row   (west_row[3]),
    .edge_west_out_word  (west_word[3]),
    .edge_east_out_valid (east_valid[3]),
    .edge_east_out_row   (east_row[3]),
    .edge_east_out_word  (east_word[3]),
    .edge_west_in_valid  (east_valid[2]),
    .edge_west_in_row    (east_row[2]),
    .edge_west_in_word   (east_word[2]),
    .edge_east_in_valid  (west_valid[4]),
    .edge_east_in_row    (west_row[4]),
    .edge_east_in_word   (west_word[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .scan_ring_in   (scan_ring_chain[3]),
    .scan_ring_out  (scan_ring_chain[4])
  );

  evr_slice u_slice_4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .row_req        (row_req[319:256]),
    .row_grant      (row_grant[319:256]),
    .row_sel        (row_sel[14:12]),
    .row_data       (row_data[639:512]),
    .row_strobe     (row_strobe[4]),
    .time_now       (time_copy[4]),
    .sev_valid      (slice_valid[4]),
    .sev_ready      (slice_ready[4]),
    .sev_data       (slice_data[4]),
    .sev_wm         (slice_wm[4]),
    .ring_in_data   (ring_data[4]),
    .ring_in_frame  (ring_frame[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_frame (ring_frame[5]),
    .edge_west_out_valid (west_valid[4]),
    .edge_west_out_row   (west_row[4]),
    .edge_west_out_word  (west_word[4]),
    .edge_east_out_valid (east_valid[4]),
    .edge_east_out_row   (east_row[4]),
    .edge_east_out_word  (east_word[4]),
    .edge_west_in_valid  (east_valid[3]),
    .edge_west_in_row    (east_row[3]),
    .edge_west_in_word   (east_word[3]),
    .edge_east_in_valid  (west_valid[5]),
    .edge_east_in_row    (west_row[5]),
    .edge_east_in_word   (west_word[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5]),
    .scan_ring_in   (scan_ring_chain[4]),
    .scan_ring_out  (scan_ring_chain[5])
  );

  evr_slice u_slice_5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .row_req        (row_req[383:320]),
    .row_grant      (row_grant[383:320]),
    .row_sel        (row_sel[17:15]),
    .row_data       (row_data[767:640]),
    .row_strobe     (row_strobe[5]),
    .time_now       (time_copy[5]),
    .sev_valid      (slice_valid[5]),
    .sev_ready      (slice_ready[5]),
    .sev_data       (slice_data[5]),
    .sev_wm         (slice_wm[5]),
    .ring_in_data   (ring_data[5]),
    .ring_in_frame  (ring_frame[5]),
    .ring_out_data  (ring_data[6]),
    .ring_out_frame (ring_frame[6]),
    .edge_west_out_valid (west_valid[5]),
    .edge_west_out_row   (west_row[5]),
    .edge_west_out_word  (west_word[5]),
    .edge_east_out_valid (east_valid[5]),
    .edge_east_out_row   (east_row[5]),
    .edge_east_out_word  (east_word[5]),
    .edge_west_in_valid  (east_valid[4]),
    .edge_west_in_row    (east_row[4]),
    .edge_west_in_word   (east_word[4]),
    .edge_east_in_valid  (west_valid[6]),
    .edge_east_in_row    (west_row[6]),
    .edge_east_in_word   (west_word[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6]),
    .scan_ring_in   (scan_ring_chain[5]),
    .scan_ring_out  (scan_ring_chain[6])
  );

  evr_slice u_slice_6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .row_req        (row_req[447:384]),
    .row_grant      (row_grant[447:384]),
    .row_sel        (row_sel[20:18]),
    .row_data       (row_data[895:768]),
    .row_strobe     (row_strobe[6]),
    .time_now       (time_copy[6]),
    .sev_valid      (slice_valid[6]),
    .sev_ready      (slice_ready[6]),
    .sev_data       (slice_data[6]),
    .sev_wm         (slice_wm[6]),
    .ring_in_data   (ring_data[6]),
    .ring_in_frame  (ring_frame[6]),
    .ring_out_data  (ring_data[7]),
    .ring_out_frame (ring_frame[7]),
    .edge_west_out_valid (west_valid[6]),
    .edge_west_out_row   (west_row[6]),
    .edge_west_out_word  (west_word[6]),
    .edge_east_out_valid (east_valid[6]),
    .edge_east_out_row   (east_row[6]),
    .edge_east_out_word  (east_word[6]),
    .edge_west_in_valid  (east_valid[5]),
    .edge_west_in_row    (east_row[5]),
    .edge_west_in_word   (east_word[5]),
    .edge_east_in_valid  (west_valid[7]),
    .edge_east_in_row    (west_row[7]),
    .edge_east_in_word   (west_word[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7]),
    .scan_ring_in   (scan_ring_chain[6]),
    .scan_ring_out  (scan_ring_chain[7])
  );

  evr_slice u_slice_7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .row_req        (row_req[511:448]),
    .row_grant      (row_grant[511:448]),
    .row_sel        (row_sel[23:21]),
    .row_data       (row_data[1023:896]),
    .row_strobe     (row_strobe[7]),
    .time_now       (time_copy[7]),
    .sev_valid      (slice_valid[7]),
    .sev_ready      (slice_ready[7]),
    .sev_data       (slice_data[7]),
    .sev_wm         (slice_wm[7]),
    .ring_in_data   (ring_data[7]),
    .ring_in_frame  (ring_frame[7]),
    .ring_out_data  (ring_data[8]),
    .ring_out_frame (ring_frame[8]),
    .edge_west_out_valid (west_valid[7]),
    .edge_west_out_row   (west_row[7]),
    .edge_west_out_word  (west_word[7]),
    .edge_east_out_valid (east_valid[7]),
    .edge_east_out_row   (east_row[7]),
    .edge_east_out_word  (east_word[7]),
    .edge_west_in_valid  (east_valid[6]),
    .edge_west_in_row    (east_row[6]),
    .edge_west_in_word   (east_word[6]),
    .edge_east_in_valid  (1'b0),
    .edge_east_in_row    (7'd0),
    .edge_east_in_word   (16'd0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8]),
    .scan_ring_in   (scan_ring_chain[7]),
    .scan_ring_out  (scan_ring_chain[8])
  );

  assign scan_out = scan_chain[8];
  assign scan_ring_out = scan_ring_chain[8];

  // RING RETURN
  // The last slice's bytes are registered once more at the lower-left corner.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= ring_data[8];
      ring_out_frame <= ring_frame[8];
    end
  end

  // MERGE TREE
  logic        root_valid;
  logic        root_ready;
  logic [92:0] root_data;

  evr_merge_tree u_merge_tree (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .time_copy   (time_copy[6:0]),
    .slice_valid (slice_valid),
    .slice_ready (slice_ready),
    .slice_data  (slice_data),
    .slice_wm    (slice_wm),
    .root_valid  (root_valid),
    .root_ready  (root_ready),
    .root_data   (root_data)
  );

  // EVENT PORT
  evr_event_port u_event_port (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .time_now   (time_copy[0]),
    .in_valid   (root_valid),
    .in_ready   (root_ready),
    .in_data    (root_data),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .old_event  (old_event),
    .events_out (events_out)
  );

endmodule
