// One hardened readout slice serving a 64-column strip of the pixel array.
module evr_slice (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // ROW INTERFACE
  input  logic [63:0]  row_req,
  output logic [63:0]  row_grant,
  input  logic [2:0]   row_sel,
  input  logic [127:0] row_data,
  input  logic         row_strobe,

  // TIME BASE
  input  logic [15:0]  time_now,

  // SLICE EVENT PORT
  output logic         sev_valid,
  input  logic         sev_ready,
  output logic [89:0]  sev_data,
  output logic [15:0]  sev_wm,

  // REGISTER RING
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // EDGE LINKS
  output logic         edge_west_out_valid,
  output logic [6:0]   edge_west_out_row,
  output logic [15:0]  edge_west_out_word,
  output logic         edge_east_out_valid,
  output logic [6:0]   edge_east_out_row,
  output logic [15:0]  edge_east_out_word,
  input  logic         edge_west_in_valid,
  input  logic [6:0]   edge_west_in_row,
  input  logic [15:0]  edge_west_in_word,
  input  logic         edge_east_in_valid,
  input  logic [6:0]   edge_east_in_row,
  input  logic [15:0]  edge_east_in_word,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  localparam int FIFO_DEPTH = 20;  // set after trial synthesis
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);

  // RESETS
  logic reset_n;
  logic ring_reset_n;

  evr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  evr_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // TIME BASE
  logic [15:0] time_local;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_local <= '0;
    end else begin
      time_local <= time_now;
    end
  end

  // REGISTER RING
  logic        config_loaded;
  logic        refractory_enable;
  logic        activity_enable;
  logic [3:0]  refractory_period;
  logic [3:0]  coarse_shift;
  logic [15:0] activity_window;
  logic [15:0] strobe_count;
  logic [15:0] event_count;
  logic [15:0] dropped_count;
  logic        initialized;

  evr_slice_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .config_loaded     (config_loaded),
    .refractory_enable (refractory_enable),
    .activity_enable   (activity_enable),
    .refractory_period (refractory_period),
    .coarse_shift      (coarse_shift),
    .activity_window   (activity_window),
    .strobe_count      (strobe_count),
    .event_count       (event_count),
    .dropped_count     (dropped_count),
    .state             ({initialized, config_loaded})
  );

  // ROW INTERFACE
  logic [63:0]            request;
  logic                   grant_outstanding;
  logic [5:0]             grant_group;
  logic                   capture_now;
  logic                   capture_release;
  logic [2:0]             capture_sel;
  logic [127:0]           capture_data;
  logic                   quiet_done;
  logic [1:0]             empty_halves;
  logic                   run;
  logic                   settings_hold;
  logic [COUNT_WIDTH-1:0] stored_count;
  logic                   decision_valid;

  evr_row_sync u_row_sync (
    .clk     (clk),
    .row_req (row_req),
    .request (request)
  );

  evr_row_arbiter #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_row_arbiter (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .request           (request),
    .row_grant         (row_grant),
    .grant_outstanding (grant_outstanding),
    .grant_group       (grant_group),
    .run               (run),
    .quiet_done        (quiet_done),
    .settings_hold     (settings_hold),
    .capture_now       (capture_now),
    .stored_count      (stored_count),
    .empty_halves      (empty_halves),
    .decision_valid    (decision_valid)
  );

  evr_row_capture u_row_capture (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .row_strobe        (row_strobe),
    .row_sel           (row_sel),
    .row_data          (row_data),
    .grant_outstanding (grant_outstanding),
    .capture_release   (capture_release),
    .capture_now       (capture_now),
    .capture_sel       (capture_sel),
    .capture_data      (capture_data),
    .quiet_done        (quiet_done),
    .strobe_count      (strobe_count)
  );

  // SLOT SCHEDULE
  logic        init_active;
  logic [7:0]  init_address;
  logic        slot_start;
  logic        start_half;
  logic [8:0]  start_row;
  logic        start_half_index;
  logic        second_issue;
  logic        second_pending;
  logic        stage_read;
  logic        stage_write;
  logic        stage_init;
  logic        slot_half_valid;
  logic [8:0]  slot_row;
  logic        slot_half;
  logic [15:0] slot_ts;
  logic [31:0] slot_on;
  logic [31:0] slot_off;
  logic [7:0]  second_tiles;
  logic [15:0] decision_ts;
  logic [15:0] floor_ts;

  evr_col_arbiter u_col_arbiter (
    .clk              (clk),
    .reset_n          (reset_n),
    .capture_now      (capture_now),
    .capture_sel      (capture_sel),
    .capture_data     (capture_data),
    .grant_group      (grant_group),
    .time_local       (time_local),
    .capture_release  (capture_release),
    .empty_halves     (empty_halves),
    .run              (run),
    .init_active      (init_active),
    .slot_start       (slot_start),
    .start_half       (start_half),
    .start_row        (start_row),
    .start_half_index (start_half_index),
    .second_issue     (second_issue),
    .second_pending   (second_pending),
    .stage_read       (stage_read),
    .stage_write      (stage_write),
    .stage_init       (stage_init),
    .slot_half_valid  (slot_half_valid),
    .slot_row         (slot_row),
    .slot_half        (slot_half),
    .slot_ts          (slot_ts),
    .slot_on          (slot_on),
    .slot_off         (slot_off),
    .second_tiles     (second_tiles),
    .decision_valid   (decision_valid),
    .decision_ts      (decision_ts),
    .floor_ts         (floor_ts)
  );

  // SCRUB
  logic [3:0]      applied_period;
  logic [3:0]      applied_shift;
  logic [15:0]     applied_window;
  logic [3:0]      pair_serving;
  logic [3:0][7:0] pair_address;
  logic            activity_ready;
  logic [6:0]      activity_address;

  evr_scrub u_scrub (
    .clk               (clk),
    .reset_n           (reset_n),
    .config_loaded     (config_loaded),
    .refractory_period (refractory_period),
    .coarse_shift      (coarse_shift),
    .activity_window   (activity_window),
    .applied_period    (applied_period),
    .applied_shift     (applied_shift),
    .applied_window    (applied_window),
    .grant_outstanding (grant_outstanding),
    .second_pending    (second_pending),
    .slot_start        (slot_start),
    .start_half        (start_half),
    .second_issue      (second_issue),
    .stage_write       (stage_write),
    .stage_init        (stage_init),
    .pair_serving      (pair_serving),
    .slot_half_valid   (slot_half_valid),
    .slot_tile_row     (slot_row[8:2]),
    .initialized       (initialized),
    .run               (run),
    .init_active       (init_active),
    .init_address      (init_address),
    .pair_address      (pair_address),
    .activity_ready    (activity_ready),
    .activity_address  (activity_address),
    .settings_hold     (settings_hold)
  );

  // EDGE MIRRORS
  logic        mirror_read;
  logic [6:0]  mirror_address;
  logic        west_live;
  logic [15:0] west_word;
  logic        east_live;
  logic [15:0] east_word;

  evr_edge_mirror u_west_mirror (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .link_valid   (edge_west_in_valid),
    .link_row     (edge_west_in_row),
    .link_word    (edge_west_in_word),
    .read_enable  (mirror_read),
    .read_address (mirror_address),
    .read_live    (west_live),
    .read_word    (west_word)
  );

  evr_edge_mirror u_east_mirror (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .link_valid   (edge_east_in_valid),
    .link_row     (edge_east_in_row),
    .link_word    (edge_east_in_word),
    .read_enable  (mirror_read),
    .read_address (mirror_address),
    .read_live    (east_live),
    .read_word    (east_word)
  );

  // EDGE LINKS
  logic        bank_write;
  logic [6:0]  bank_address;
  logic [15:0] west_edge_word;
  logic [15:0] east_edge_word;

  evr_edge_forward u_west_forward (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .bank_write   (bank_write),
    .bank_address (bank_address),
    .edge_word    (west_edge_word),
    .link_valid   (edge_west_out_valid),
    .link_row     (edge_west_out_row),
    .link_word    (edge_west_out_word)
  );

  evr_edge_forward u_east_forward (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .bank_write   (bank_write),
    .bank_address (bank_address),
    .edge_word    (east_edge_word),
    .link_valid   (edge_east_out_valid),
    .link_row     (edge_east_out_row),
    .link_word    (edge_east_out_word)
  );

  // FILTERS
  logic [31:0] slot_events;
  logic [31:0] fresh;
  logic [7:0]  tile_pass;

  assign slot_events = slot_on | slot_off;

  evr_refractory u_refractory (
    .clk               (clk),
    .reset_n           (reset_n),
    .refractory_enable (refractory_enable),
    .refractory_period (applied_period),
    .coarse_shift      (applied_shift),
    .init_active       (init_active),
    .init_address      (init_address),
    .slot_start        (slot_start),
    .start_half        (start_half),
    .start_row         (start_row),
    .start_half_index  (start_half_index),
    .scrub_address     (pair_address),
    .stage_read        (stage_read),
    .stage_write       (stage_write),
    .stage_init        (stage_init),
    .slot_ts           (slot_ts),
    .slot_events       (slot_events),
    .pair_serving      (pair_serving),
    .fresh             (fresh)
  );

  evr_activity u_activity (
    .clk             (clk),
    .reset_n         (reset_n),
    .activity_enable (activity_enable),
    .activity_window (applied_window),
    .init_active     (init_active),
    .init_address    (init_address[6:0]),
    .slot_start      (slot_start),
    .start_half      (start_half),
    .second_issue    (second_issue),
    .start_tile_row  (start_row[8:2]),
    .scrub_start     (activity_ready),
    .scrub_address   (activity_address),
    .stage_read      (stage_read),
    .stage_write     (stage_write),
    .stage_init      (stage_init),
    .slot_ts         (slot_ts),
    .slot_half       (slot_half),
    .slot_events     (slot_events),
    .second_tiles    (second_tiles),
    .mirror_read     (mirror_read),
    .mirror_address  (mirror_address),
    .west_live       (west_live),
    .west_word       (west_word),
    .east_live       (east_live),
    .east_word       (east_word),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .west_edge_word  (west_edge_word),
    .east_edge_word  (east_edge_word),
    .tile_pass       (tile_pass)
  );

  // DECISION
  logic        write_valid;
  logic [89:0] write_data;

  evr_decision u_decision (
    .clk             (clk),
    .reset_n         (reset_n),
    .stage_write     (stage_write),
    .slot_half_valid (slot_half_valid),
    .slot_row        (slot_row),
    .slot_half       (slot_half),
    .slot_ts         (slot_ts),
    .slot_on         (slot_on),
    .slot_off        (slot_off),
    .fresh           (fresh),
    .tile_pass       (tile_pass),
    .decision_valid  (decision_valid),
    .decision_ts     (decision_ts),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .event_count     (event_count),
    .dropped_count   (dropped_count)
  );

  // EVENT FIFO
  evr_event_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_event_fifo (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .floor_ts     (floor_ts),
    .stored_count (stored_count),
    .sev_valid    (sev_valid),
    .sev_ready    (sev_ready),
    .sev_data     (sev_data),
    .sev_wm       (sev_wm)
  );

  // TEST
  // Chains are stitched in the layout.
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

endmodule
