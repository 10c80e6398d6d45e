// Self-checking testbench of the event readout top with eight pixel-die strips.
module evr_top_tb;

  import evr_ref_pkg::*;
  import evr_top_edge_pkg::*;

  // RING NODES
  localparam int NODES = 9;
  localparam int TOP_NODE = 0;
  localparam real RING_HALF_NS = 10.0;

  // CLOCKS AND RESETS
  real         period_ns;
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        power_up;                 // until the first core reset has acted
  logic [63:0] cycle;
  logic [63:0] ring_cycle;
  logic [31:0] seed;
  string       test_name;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_HALF_NS);
      ring_clk = !ring_clk;
    end
  end

  // DEVICE
  wire  [511:0]  row_req;
  wire  [511:0]  row_grant;
  wire  [23:0]   row_sel;
  wire  [1023:0] row_data;
  wire  [7:0]    row_strobe;
  logic          evt_valid;
  logic          evt_ready;
  logic [95:0]   evt_data;
  logic [7:0]    ring_in_data;
  logic          ring_in_frame;
  logic [7:0]    ring_out_data;
  logic          ring_out_frame;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_out;
  logic          scan_ring_out;

  evr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .row_req        (row_req),
    .row_grant      (row_grant),
    .row_sel        (row_sel),
    .row_data       (row_data),
    .row_strobe     (row_strobe),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
  );

  // TEST PINS
  // Every run of this bench is functional, so both pins must be low at every edge of either clock
  // and after every change, from time 0 to the end.
  always @(posedge clk or posedge ring_clk or scan_en or test_mode) begin
    assert (scan_en === 1'b0 && test_mode === 1'b0)
    else fail($sformatf("scan_en %b and test_mode %b in a functional run", scan_en, test_mode));
  end

  // PIXEL DIE
  logic         strip_storm [8];
  logic         strip_hold [8];
  int           strip_delay [8];
  logic         strip_post_valid [8];
  logic [8:0]   strip_post_row [8];
  logic [127:0] strip_post_data [8];
  logic         strip_stray [8];
  logic         handed [8];
  logic         handed_stray [8];
  logic [8:0]   handed_row [8];
  logic [127:0] handed_data [8];
  logic [63:0]  handed_grant_cycle [8];
  int           strip_outstanding [8];
  int           strip_pending [8];
  int           strip_errors [8];

  for (genvar k = 0; k < 8; k++) begin : gen_strip
    evr_top_tb_strip #(
      .STRIP (k)
    ) u_strip (
      .clk                (clk),
      .checking           (rst_n),
      .power_up           (power_up),
      .cycle              (cycle),
      .seed               (seed),
      .row_grant          (row_grant[64 * k +: 64]),
      .row_req            (row_req[64 * k +: 64]),
      .row_sel            (row_sel[3 * k +: 3]),
      .row_data           (row_data[128 * k +: 128]),
      .row_strobe         (row_strobe[k]),
      .storm              (strip_storm[k]),
      .hold               (strip_hold[k]),
      .delay_max          (strip_delay[k]),
      .post_valid         (strip_post_valid[k]),
      .post_row           (strip_post_row[k]),
      .post_data          (strip_post_data[k]),
      .stray              (strip_stray[k]),
      .handed             (handed[k]),
      .handed_stray       (handed_stray[k]),
      .handed_row         (handed_row[k]),
      .handed_data        (handed_data[k]),
      .handed_grant_cycle (handed_grant_cycle[k]),
      .outstanding        (strip_outstanding[k]),
      .pending_rows       (strip_pending[k]),
      .errors             (strip_errors[k])
    );
  end

  // ERRORS
  int        errors;
  evr_random random_source;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [127:0] random_row();
    return {random_source.next(), random_source.next()};
  endfunction

  // TIME BASE MODEL
  // Within an epoch (PRESCALE settled) ts rises by one every PRESCALE cycles, so an event's ts is
  // the anchor's ts plus the tick edges between the two capture edges. The phase of the tick
  // edges, register stages included, is learnt: the first event anchors the epoch and each later
  // one strikes the phases it contradicts, so no phase left means a wrong timestamp. After a core
  // reset the count is also known outright: it first advances at A + PRESCALE - 1 and reaches the
  // capture flops two cycles late, so ts = (c0 - A - 1) / PRESCALE.
  localparam int EPOCHS = 16;

  int          epoch_count;
  int          epoch_now;
  int          epoch_prescale [EPOCHS];
  bit          epoch_anchored [EPOCHS];
  bit          epoch_failed [EPOCHS];
  logic [63:0] epoch_origin [EPOCHS];      // first active edge, or 0 when unknown
  logic [63:0] epoch_anchor_cycle [EPOCHS];
  logic [15:0] epoch_anchor_ts [EPOCHS];
  int          epoch_phases [EPOCHS][$];
  logic [15:0] time_seen;

  function automatic void time_begin(input int prescale, input logic [63:0] origin);
    epoch_now = epoch_count;
    epoch_count++;
    epoch_prescale[epoch_now] = (prescale < 1) ? 1 : prescale;
    epoch_anchored[epoch_now] = 1'b0;
    epoch_failed[epoch_now] = 1'b0;
    epoch_origin[epoch_now] = origin;
  endfunction

  function automatic void time_pause();
    epoch_now = -1;
  endfunction

  function automatic logic [15:0] tick_predict(input int epoch, input int phase,
                                               input logic [63:0] capture);
    longint prescale;
    longint offset;
    longint ticks_capture;
    longint ticks_anchor;
    prescale = longint'(epoch_prescale[epoch]);
    offset = prescale * 64'd1000000;
    ticks_capture = (longint'(capture) - longint'(phase) + offset) / prescale;
    ticks_anchor = (longint'(epoch_anchor_cycle[epoch]) - longint'(phase) + offset) / prescale;
    return epoch_anchor_ts[epoch] + 16'(ticks_capture - ticks_anchor);
  endfunction

  function automatic void time_anchor(input int epoch, input logic [63:0] capture,
                                      input logic [15:0] ts, input int slice, input int row);
    epoch_anchored[epoch] = 1'b1;
    epoch_anchor_cycle[epoch] = capture;
    epoch_anchor_ts[epoch] = ts;
    epoch_phases[epoch].delete();
    for (int phase = 0; phase < epoch_prescale[epoch]; phase++) begin
      epoch_phases[epoch].push_back(phase);
    end
  endfunction

  function automatic void time_check(input int epoch, input logic [63:0] capture,
                                     input logic [15:0] ts, input int slice, input int row);
    int survivors [$];
    longint since;
    if (epoch < 0 || epoch >= EPOCHS || epoch_failed[epoch]) begin
      return;
    end
    if (epoch_origin[epoch] != '0) begin
      since = longint'(capture) - longint'(epoch_origin[epoch]) - 1;
      if (16'(since / epoch_prescale[epoch]) != ts) begin
        fail($sformatf("slice %0d row %0d captured %0d edges after the first active edge has ts %0d, not %0d",
                       slice, row, capture - epoch_origin[epoch], ts,
                       16'(since / epoch_prescale[epoch])));
        epoch_failed[epoch] = 1'b1;
        return;
      end
    end
    if (!epoch_anchored[epoch]) begin
      time_anchor(epoch, capture, ts, slice, row);
      return;
    end
    for (int index = 0; index < epoch_phases[epoch].size(); index++) begin
      if (tick_predict(epoch, epoch_phases[epoch][index], capture) == ts) begin
        survivors.push_back(epoch_phases[epoch][index]);
      end
    end
    if (survivors.size() == 0) begin
      fail($sformatf("slice %0d row %0d captured at cycle %0d has ts %0d, which no tick phase of prescale %0d gives (anchor ts %0d at cycle %0d)",
                     slice, row, capture, ts, epoch_prescale[epoch], epoch_anchor_ts[epoch],
                     epoch_anchor_cycle[epoch]));
      epoch_failed[epoch] = 1'b1;
    end else begin
      epoch_phases[epoch] = survivors;
    end
  endfunction

  function automatic logic [15:0] time_estimate(input logic [63:0] at_cycle);
    if (epoch_now >= 0 && epoch_anchored[epoch_now] && !epoch_failed[epoch_now]) begin
      return tick_predict(epoch_now, epoch_phases[epoch_now][0], at_cycle);
    end
    if (epoch_now >= 0 && epoch_origin[epoch_now] != '0 && at_cycle > epoch_origin[epoch_now]) begin
      return 16'((at_cycle - epoch_origin[epoch_now]) / 64'(epoch_prescale[epoch_now]));
    end
    return time_seen;
  endfunction

  // REFERENCE FILTERS
  // The core copy of each slice's registers follows every ring write (tests write only while the
  // slice is idle), returns to the ring shadow at a core reset, and survives a ring reset.
  evr_slice_model   slice_model [8];
  slice_registers_t slice_shadow [8];
  logic [15:0]      prescale_shadow;
  bit               scenario_pass [int];   // key slice * 1024 + row * 2 + half

  // SCOREBOARD
  // Pixels whose edge decision is free stand in may_on and may_off. A half-row with no other pixel
  // is optional: it may come out or be dropped.
  typedef struct packed {
    logic [63:0] capture;
    logic [7:0]  epoch;
    logic [8:0]  row;
    logic        half;
    logic [31:0] on;
    logic [31:0] off;
    logic [31:0] may_on;
    logic [31:0] may_off;
    logic        optional;
  } expected_t;

  expected_t   expected [8][$];
  logic [63:0] departed_cycle [$];
  logic [15:0] departed_ts [$];
  logic [2:0]  departed_slice [$];
  logic [15:0] last_ts;
  bit          last_ts_valid;
  logic [63:0] captured_at [int];        // key slice * 1024 + row * 2 + half, since the last core reset
  logic [63:0] handover_cycle [int];     // capture edge, key slice * 1024 + row
  logic [63:0] departed_at [int];

  int          events_out;               // since the last core reset
  int          events_out_total;
  realtime     count_time [$];           // when events_out took each value, the oldest first
  logic [15:0] count_value [$];
  int          events_expected;
  int          events_lost;
  int          events_flushed;
  int          slice_strays [8];
  logic [63:0] last_release_cycle;
  int          reset_edges;
  logic        hold_valid;
  logic [95:0] hold_data;

  // EDGE DECISIONS
  // A pixel event in tile 0 or 15 that the refractory filter lets through, with its own tile and
  // the inner neighbor idle, is decided by the mirror of the slice across the edge. The die
  // toggles the strobe half a cycle from any rising edge, so c0 is exact and so is every read edge
  // (c2) and write edge (c3): the link window is taken as the specification gives it, not
  // widened. The settings interval is widened instead (see wait_passes).
  evr_edge_columns edge_columns;
  longint          edge_free_from [SLICES - 1];    // by edge between slice s and s + 1
  longint          edge_free_until [SLICES - 1];
  int              edge_judged_passed;
  int              edge_judged_dropped;
  int              edge_free_link;
  int              edge_free_windows;
  int              edge_free_settings;
  int              edge_free_kept;                 // free pixels that the design let through
  longint          settings_returned = EDGE_FOREVER;   // the last settings write came back
  int              edge_free_after_return = 0;

  // SETTINGS LOADED IN RUN
  // A row granted up to the latest edge at which its slice can load the new value is filtered
  // under the old settings. One granted later follows the pass, which keeps grants back for at
  // least 256 cycles after the load, and the latest edge lies less than that after the load.
  slice_registers_t load_next [SLICES];
  bit               load_waiting [SLICES];
  logic [63:0]      load_latest [SLICES];
  int               load_sequence [int];          // slice by ring sequence number
  bit               load_all [int];               // broadcasts, by ring sequence number

  // CONTROL BROADCAST IN RUN
  // A new CONTROL acts on the half-rows issued after it lands, and each slice lands it somewhere
  // between the last byte leaving the bench and its load deadline. A row captured in that span may
  // be filtered under either value. Only the activity enable may differ between the two, so the
  // filter state moves the same way under both and only the row's own pixels are in doubt.
  logic [15:0]      control_next [SLICES];
  bit               control_waiting [SLICES];
  logic [63:0]      control_from [SLICES];
  logic [63:0]      control_until [SLICES];
  bit               control_all [int];            // by ring sequence number
  int               control_free_halves = 0;

  function automatic void edge_reset();
    edge_columns.clear_all();
    for (int boundary = 0; boundary < SLICES - 1; boundary++) begin
      edge_free_from[boundary] = EDGE_FOREVER;
      edge_free_until[boundary] = EDGE_FOREVER;
    end
    load_waiting = '{default: 1'b0};
    control_waiting = '{default: 1'b0};
  endfunction

  function automatic void apply_load(input int slice);
    if (slice_model[slice].load(load_next[slice])) begin
      edge_columns.clear(slice);
    end
    load_waiting[slice] = 1'b0;
  endfunction

  function automatic mirror_state_t edge_decision(input int slice, input int side,
                                                  input int tile_row, input logic [63:0] capture,
                                                  input longint ts, input int pixels);
    int            neighbor;
    int            boundary;
    longint        read_edge;
    mirror_state_t state;
    neighbor = (side == 0) ? slice - 1 : slice + 1;
    boundary = (side == 0) ? slice - 1 : slice;
    read_edge = longint'(capture) + READ_EDGE;
    if (read_edge >= edge_free_from[boundary] && read_edge <= edge_free_until[boundary]) begin
      edge_free_settings += pixels;
      if (read_edge > settings_returned) begin
        edge_free_after_return += pixels;
      end
      return MIRROR_FREE;
    end
    if (slice_model[neighbor].registers.activity_window != slice_model[slice].registers.activity_window) begin
      edge_free_windows += pixels;
      return MIRROR_FREE;
    end
    state = edge_columns.read(neighbor, 1 - side, tile_row, read_edge, ts,
                              longint'(slice_model[slice].registers.activity_window));
    case (state)
      MIRROR_ACTIVE: edge_judged_passed += pixels;
      MIRROR_INACTIVE: edge_judged_dropped += pixels;
      default: edge_free_link += pixels;
    endcase
    return state;
  endfunction

  // Bits of each half, in the row's format, that the mirrors let through (must) or may let
  // through (may). The reference model drops all of them, as it sees no tile across an edge.
  function automatic void edge_rule(input int slice, input logic [8:0] row, input logic [127:0] data,
                                    input logic [63:0] capture, input longint ts,
                                    output logic [63:0] must [2], output logic [63:0] may [2]);
    slice_registers_t registers;
    int               tile_row;
    longint           coarse;
    logic [63:0]      decided;
    logic [1:0]       pixel;
    int               column;
    int               pixels;
    mirror_state_t    state;

    must = '{default: '0};
    may = '{default: '0};
    registers = slice_model[slice].registers;
    if (!registers.control[1]) begin
      return;
    end
    tile_row = int'(row[8:2]);
    coarse = ts >>> coarse_shift(registers);
    for (int side = 0; side < 2; side++) begin
      if ((side == 0 && slice == 0) || (side == 1 && slice == SLICES - 1)) begin
        continue;
      end
      if (slice_model[slice].tile_recent(tile_row, (side == 0) ? 0 : 15, ts) ||
          slice_model[slice].tile_recent(tile_row, (side == 0) ? 1 : 14, ts)) begin
        continue;
      end
      decided = '0;
      pixels = 0;
      for (int index = 0; index < 4; index++) begin
        column = 60 * side + index;
        pixel = data[2 * column +: 2];
        if (pixel != 2'b00 && (!registers.control[0] ||
            coarse - slice_model[slice].pixel_passed[row][column] >= refractory_period(registers))) begin
          decided[2 * (column % 32) +: 2] = pixel;
          pixels++;
        end
      end
      if (pixels > 0) begin
        state = edge_decision(slice, side, tile_row, capture, ts, pixels);
        if (state == MIRROR_ACTIVE) begin
          must[side] = decided;
        end else if (state == MIRROR_FREE) begin
          may[side] = decided;
        end
      end
    end
  endfunction

  function automatic logic [31:0] even_bits(input logic [63:0] bits);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = bits[2 * i];
    end
    return result;
  endfunction

  function automatic logic [31:0] odd_bits(input logic [63:0] bits);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = bits[2 * i + 1];
    end
    return result;
  endfunction

  // Pixels of a row that the refractory filter alone lets through under the given CONTROL, taken
  // before the model records the row.
  function automatic logic [127:0] refractory_survivors(input int slice, input logic [8:0] row,
                                                        input logic [127:0] data, input longint ts,
                                                        input logic [15:0] control);
    slice_registers_t registers;
    longint           coarse;
    logic [127:0]     kept;
    registers = slice_model[slice].registers;
    coarse = ts >>> coarse_shift(registers);
    kept = '0;
    for (int column = 0; column < STRIP_COLUMNS; column++) begin
      if (!control[0] || coarse - slice_model[slice].pixel_passed[row][column] >= refractory_period(registers)) begin
        kept[2 * column +: 2] = data[2 * column +: 2];
      end
    end
    return kept;
  endfunction

  function automatic void take_handover(input int slice, input logic [8:0] row,
                                        input logic [127:0] data, input logic [63:0] capture,
                                        input logic [63:0] grant_cycle);
    logic [1:0]   made;
    logic [63:0]  must [2];
    logic [63:0]  may [2];
    longint       ts;
    expected_t    entry;
    int           key;
    int           kept_across;
    bit           control_free;
    logic [15:0]  control_old;
    logic [127:0] either;

    if (load_waiting[slice] && grant_cycle > load_latest[slice]) begin
      apply_load(slice);
    end
    if (control_waiting[slice] && capture > control_until[slice]) begin
      slice_model[slice].registers.control = control_next[slice];
      control_waiting[slice] = 1'b0;
    end
    handover_cycle[slice * 1024 + int'(row)] = capture;
    ts = longint'(time_estimate(capture));

    // rows that a CONTROL load in flight may filter either way
    control_free = control_waiting[slice] && capture + 64'(LATENCY_BOUND) >= control_from[slice];
    control_old = slice_model[slice].registers.control;
    if (control_free) begin
      either = refractory_survivors(slice, row, data, ts, control_old & control_next[slice]);
      slice_model[slice].registers.control = control_old | control_next[slice];
    end
    edge_rule(slice, row, data, capture, ts, must, may);
    made = slice_model[slice].filter_row(row, data, ts);
    slice_model[slice].registers.control = control_old;

    // own edge words, as the neighbors will see them
    if (data != '0) begin
      if (data[7:0] != '0) begin
        edge_columns.write(slice, 0, int'(row[8:2]), longint'(capture) + WRITE_EDGE, ts);
      end
      if (data[127:120] != '0) begin
        edge_columns.write(slice, 1, int'(row[8:2]), longint'(capture) + WRITE_EDGE, ts);
      end
    end

    for (int half = 0; half < 2; half++) begin
      key = slice * 1024 + int'(row) * 2 + half;
      entry.capture = capture;
      entry.epoch = (epoch_now < 0) ? 8'hff : 8'(epoch_now);
      entry.row = row;
      entry.half = 1'(half);
      entry.on = slice_model[slice].produced[half].on | even_bits(must[half]);
      entry.off = slice_model[slice].produced[half].off | odd_bits(must[half]);
      entry.may_on = even_bits(may[half]);
      entry.may_off = odd_bits(may[half]);
      if (control_free) begin
        entry.may_on |= even_bits(either[64 * half +: 64]) & ~entry.on;
        entry.may_off |= odd_bits(either[64 * half +: 64]) & ~entry.off;
        control_free_halves += int'((entry.may_on | entry.may_off) != '0);
      end
      kept_across = $countones(even_bits(must[half]) | odd_bits(must[half]));
      slice_model[slice].activity_fails -= kept_across;
      slice_model[slice].edge_fails -= kept_across;
      if (!made[half] && must[half] != '0) begin
        made[half] = 1'b1;
        slice_model[slice].events_written++;
        slice_model[slice].half_rows_dropped--;
      end
      entry.optional = !made[half] && (entry.may_on | entry.may_off) != '0;
      if (scenario_pass.exists(key) && (entry.optional || scenario_pass[key] != made[half])) begin
        fail($sformatf("reference model says %0s for slice %0d row %0d half %0d, the scenario %0d",
                       entry.optional ? "free" : $sformatf("%0d", made[half]), slice, row, half,
                       scenario_pass[key]));
      end
      if (made[half] || entry.optional) begin
        if (made[half]) begin
          captured_at[key] = capture;
          events_expected++;
        end
        expected[slice].push_back(entry);
      end
    end
  endfunction

  // Whether the time model allows ts for a row captured at the entry's edge.
  function automatic bit ts_fits(input expected_t entry, input logic [15:0] ts);
    int     epoch;
    longint since;
    epoch = (entry.epoch == 8'hff) ? -1 : int'(entry.epoch);
    if (epoch < 0 || epoch >= EPOCHS || epoch_failed[epoch]) begin
      return 1'b1;
    end
    if (epoch_origin[epoch] != '0) begin
      since = longint'(entry.capture) - longint'(epoch_origin[epoch]) - 1;
      return 16'(since / epoch_prescale[epoch]) == ts;
    end
    if (!epoch_anchored[epoch]) begin
      return 1'b1;
    end
    for (int index = 0; index < epoch_phases[epoch].size(); index++) begin
      if (tick_predict(epoch, epoch_phases[epoch][index], entry.capture) == ts) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Free pixels come out whole or not at all. An optional half-row also needs a fitting ts, so
  // that a later capture of the same row is not taken for it.
  function automatic bit entry_matches(input expected_t entry, input logic [8:0] row,
                                       input logic half, input logic [15:0] ts,
                                       input logic [31:0] on, input logic [31:0] off);
    logic [31:0] free_pixels;
    logic [31:0] kept;
    free_pixels = entry.may_on | entry.may_off;
    kept = (on | off) & free_pixels;
    return entry.row == row && entry.half == half &&
           (on & ~free_pixels) == entry.on && (off & ~free_pixels) == entry.off &&
           (on & free_pixels) == (entry.may_on & kept) && (off & free_pixels) == (entry.may_off & kept) &&
           (on | off) != '0 && (!entry.optional || ts_fits(entry, ts));
  endfunction

  function automatic bit older(input logic [15:0] first, input logic [15:0] second,
                               input logic [15:0] now);
    return 16'(now - first) > 16'(now - second);
  endfunction

  function automatic void take_event(input logic [95:0] word);
    logic [2:0]  slice;
    logic [8:0]  row;
    logic        half;
    logic [15:0] ts;
    logic [31:0] on;
    logic [31:0] off;
    logic [15:0] now;
    int          found;
    int          skipped;
    int          first_skipped;
    expected_t   entry;

    // lanes and parity
    if (!port_parity_ok(word)) begin
      fail($sformatf("odd lane parity in event %h", word));
    end
    {slice, row, half, ts, on, off} = port_data(word);

    // slice order, loss and duplication
    // An optional half-row passed over was dropped by the design, which its free pixels allow.
    found = -1;
    skipped = 0;
    for (int index = 0; index < expected[slice].size(); index++) begin
      if (found < 0 && entry_matches(expected[slice][index], row, half, ts, on, off)) begin
        found = index;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected event slice %0d row %0d half %0d ts %0d on %h off %h", slice, row,
                     half, ts, on, off));
      return;
    end
    first_skipped = -1;
    for (int index = 0; index < found; index++) begin
      if (!expected[slice][index].optional) begin
        skipped++;
        if (first_skipped < 0) begin
          first_skipped = index;
        end
      end
    end
    if (skipped > 0) begin
      fail($sformatf("slice %0d row %0d half %0d left ahead of %0d older events of its slice (first row %0d half %0d)",
                     slice, row, half, skipped, expected[slice][first_skipped].row,
                     expected[slice][first_skipped].half));
      events_lost += skipped;
    end
    for (int index = 0; index < found; index++) begin
      void'(expected[slice].pop_front());
    end
    entry = expected[slice].pop_front();
    edge_free_kept += $countones((on | off) & (entry.may_on | entry.may_off));
    if (entry.optional) begin
      events_expected++;
      slice_model[slice].events_written++;
      slice_model[slice].half_rows_dropped--;
    end

    // timestamp
    time_check((entry.epoch == 8'hff) ? -1 : int'(entry.epoch), entry.capture, ts, int'(slice),
               int'(row));

    // merge order
    now = time_estimate(cycle);
    if (16'(ts - now) < 16'h8000) begin
      now = ts;
    end
    if (last_ts_valid && older(ts, last_ts, now)) begin
      fail($sformatf("slice %0d row %0d half %0d ts %0d left after ts %0d", slice, row, half, ts,
                     last_ts));
    end
    for (int index = departed_cycle.size() - 1; index >= 0; index--) begin
      if (departed_cycle[index] <= entry.capture) begin
        break;
      end
      if (older(ts, departed_ts[index], now)) begin
        fail($sformatf("slice %0d row %0d ts %0d, inside since cycle %0d, was passed by slice %0d ts %0d at cycle %0d",
                       slice, row, ts, entry.capture, departed_slice[index], departed_ts[index],
                       departed_cycle[index]));
        break;
      end
    end
    departed_at[int'(slice) * 1024 + int'(row) * 2 + int'(half)] = cycle;
    departed_cycle.push_back(cycle);
    departed_ts.push_back(ts);
    departed_slice.push_back(slice);
    last_ts = ts;
    last_ts_valid = 1'b1;
    if (16'(ts - time_seen) < 16'h8000) begin
      time_seen = ts;
    end
    events_out++;
    events_out_total++;
  endfunction

  // DIRECTED ORDER CHECKS
  function automatic int event_key(input int slice, input int row, input int half);
    return slice * 1024 + row * 2 + half;
  endfunction

  function automatic void expect_first(input int first, input int second, input string name);
    if (!departed_at.exists(first) || !departed_at.exists(second)) begin
      fail($sformatf("%s: event %0d or %0d never left", name, first, second));
    end else if (departed_at[first] >= departed_at[second]) begin
      fail($sformatf("%s: slice %0d row %0d half %0d left at cycle %0d, not before slice %0d row %0d half %0d at cycle %0d",
                     name, first / 1024, (first % 1024) / 2, first % 2, departed_at[first],
                     second / 1024, (second % 1024) / 2, second % 2, departed_at[second]));
    end
  endfunction

  function automatic void expect_within(input int key, input logic [63:0] from, input int cycles,
                                        input string name);
    if (!departed_at.exists(key)) begin
      fail($sformatf("%s: slice %0d row %0d half %0d never left", name, key / 1024, (key % 1024) / 2,
                     key % 2));
    end else if (departed_at[key] > from + 64'(cycles)) begin
      fail($sformatf("%s: slice %0d row %0d half %0d left %0d cycles after cycle %0d, more than %0d",
                     name, key / 1024, (key % 1024) / 2, key % 2, departed_at[key] - from, from, cycles));
    end
  endfunction

  // MONITOR
  logic [511:0] grant_previous;
  logic [63:0]  quiet_until [8];
  bit           quiet_watch [8];

  initial begin
    cycle = '0;
    errors = 0;
    epoch_count = 0;
    epoch_now = -1;
    time_seen = '0;
    last_ts = '0;
    last_ts_valid = 1'b0;
    events_out = 0;
    events_out_total = 0;
    count_time = '{0.0};
    count_value = '{16'd0};
    events_expected = 0;
    events_lost = 0;
    events_flushed = 0;
    slice_strays = '{default: 0};
    last_release_cycle = '0;
    reset_edges = 0;
    hold_valid = 1'b0;
    quiet_watch = '{default: 1'b0};
    grant_previous = '0;
    prescale_shadow = PRESCALE_RESET;
    for (int slice = 0; slice < 8; slice++) begin
      slice_model[slice] = new();
      slice_shadow[slice] = SLICE_REGISTERS_RESET;
    end
    edge_columns = new();
    edge_reset();
    edge_judged_passed = 0;
    edge_judged_dropped = 0;
    edge_free_link = 0;
    edge_free_windows = 0;
    edge_free_settings = 0;
    edge_free_kept = 0;
    power_up = 1'b1;
    evt_ready = 1'b0;
    for (int slice = 0; slice < 8; slice++) begin
      strip_storm[slice] = 1'b0;
      strip_hold[slice] = 1'b0;
      strip_delay[slice] = 0;
      strip_post_valid[slice] = 1'b0;
      strip_post_row[slice] = '0;
      strip_post_data[slice] = '0;
      strip_stray[slice] = 1'b0;
    end

    // both resets fall after time 0, so that they assert whatever state the flops start in
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  always @(posedge clk) begin
    cycle = cycle + 64'd1;

    // event port
    if (hold_valid && rst_n && reset_edges == 0) begin
      if (!evt_valid) begin
        fail("evt_valid fell without a transfer");
      end else if (evt_data != hold_data) begin
        fail("evt_data changed while evt_ready was low");
      end
    end
    hold_valid = evt_valid && !evt_ready;
    hold_data = evt_data;
    if (evt_valid && evt_ready && reset_edges == 0) begin
      take_event(evt_data);
    end

    // core reset
    if (!rst_n) begin
      if (reset_edges > 0) begin
        if (evt_valid) begin
          fail("evt_valid high in core reset");
        end
        if (row_grant != '0) begin
          fail("row_grant not 0 in core reset");
        end
      end
      if (reset_edges == 0) begin
        events_flushed += expected_inside();
        for (int slice = 0; slice < 8; slice++) begin
          expected[slice].delete();
          slice_model[slice].clear();
          slice_model[slice].registers = slice_shadow[slice];
        end
        edge_reset();
      end
      reset_edges++;
      for (int slice = 0; slice < 8; slice++) begin
        slice_strays[slice] = 0;
      end
      departed_cycle.delete();
      departed_ts.delete();
      departed_slice.delete();
      captured_at.delete();
      handover_cycle.delete();
      departed_at.delete();
      last_ts_valid = 1'b0;
      events_out = 0;
      hold_valid = 1'b0;
    end else if (reset_edges > 0) begin
      reset_edges = 0;
      last_release_cycle = cycle;
      for (int slice = 0; slice < 8; slice++) begin
        quiet_watch[slice] = 1'b1;
        quiet_until[slice] = cycle + 64'(ACTIVE_EDGE - 1 + QUIET_CYCLES);
      end
    end

    // hand-over from the pixel die
    // A strobe seen here toggled after the previous edge. It counts as unsolicited when it comes
    // after the first active edge, which is two edges after the first edge with rst_n high.
    for (int slice = 0; slice < 8; slice++) begin
      if (handed[slice] && rst_n && reset_edges == 0 &&
          handed_grant_cycle[slice] > last_release_cycle) begin
        take_handover(slice, handed_row[slice], handed_data[slice], cycle + 64'd1,
                      handed_grant_cycle[slice]);
      end else if ((handed[slice] || handed_stray[slice]) && rst_n && reset_edges == 0 &&
                   cycle >= last_release_cycle + 64'(ACTIVE_EDGE)) begin
        slice_strays[slice]++;
      end
    end

    // quiet time after a core reset
    for (int slice = 0; slice < 8; slice++) begin
      if (rst_n && reset_edges == 0 && quiet_watch[slice]) begin
        if (row_grant[64 * slice +: 64] != grant_previous[64 * slice +: 64]) begin
          if (cycle - 64'd1 < quiet_until[slice]) begin
            fail($sformatf("slice %0d granted %0d cycles before the quiet time ended", slice,
                           quiet_until[slice] - cycle + 64'd1));
          end
          quiet_watch[slice] = 1'b0;
        end else if (handed[slice] || handed_stray[slice]) begin
          quiet_until[slice] = cycle + 64'(QUIET_CYCLES);
        end
      end
    end
    grant_previous = row_grant;

    // port count history, kept for twice the status age bound
    if (16'(events_out) != count_value[$]) begin
      count_time.push_back($realtime);
      count_value.push_back(16'(events_out));
    end
    while (count_time.size() > 1 && count_time[1] <= $realtime - 4.0 * CROSSING_RING_CYCLES * RING_HALF_NS) begin
      void'(count_time.pop_front());
      void'(count_value.pop_front());
    end
  end

  // REGISTER RING
  typedef struct packed {
    logic [7:0]  hop;
    logic        write;
    logic [6:0]  address;
    logic [15:0] data;
  } packet_t;

  localparam logic [15:0] EXTRA_BYTES = 16'ha55a;   // bytes five and six of a long frame

  packet_t     ring_outbox [$];
  logic [15:0] ring_check_value [int];
  string       ring_check_name [int];
  int          ring_outbox_length [$];
  packet_t     ring_sent [$];
  int          ring_sent_length [$];
  packet_t     ring_back [$];
  logic [63:0] ring_send_from;
  int          ring_byte;
  int          ring_length;
  packet_t     ring_current;
  int          ring_current_sequence;
  logic [7:0]  ring_frame_bytes [$];
  int          ring_reset_edges;
  int          ring_frames_ended = 0;    // frames whose last byte has been driven

  // LIVE STATUS READS
  // A read of EVENTS_OUT taken while events flow must return a count that the port had at some
  // instant within the status age bound before byte 1 reached the top's node, never a later one.
  localparam realtime STATUS_AGE_NS = 2.0 * CROSSING_RING_CYCLES * RING_HALF_NS;

  bit          live_read [int];          // by ring sequence number
  logic [15:0] live_oldest [int];        // the port's count at the start of the bound
  logic [15:0] live_newest [int];        // the port's count as byte 1 was sampled
  int          live_armed;
  int          live_checked;
  int          live_moving;

  function automatic logic [15:0] count_at(input realtime at);
    logic [15:0] value;
    if (count_time[0] > at) begin
      fail($sformatf("the port count history starts at %0.3f ns, after %0.3f ns", count_time[0], at));
    end
    value = count_value[0];
    for (int index = 1; index < count_time.size() && count_time[index] <= at; index++) begin
      value = count_value[index];
    end
    return value;
  endfunction

  function automatic void live_check(input int sequence_number, input logic [15:0] value);
    logic [15:0] oldest;
    logic [15:0] newest;
    if (!live_oldest.exists(sequence_number)) begin
      fail("a live EVENTS_OUT read came back without its byte 1 being seen");
      return;
    end
    oldest = live_oldest[sequence_number];
    newest = live_newest[sequence_number];
    live_checked++;
    live_moving += int'(newest != oldest);
    if (16'(value - oldest) > 16'(newest - oldest)) begin
      if (16'(value - newest) < 16'h8000) begin
        fail($sformatf("EVENTS_OUT read %0d while events flow, ahead of the port's count %0d",
                       value, newest));
      end else begin
        fail($sformatf("EVENTS_OUT read %0d while events flow, older than %0d ring_clk cycles (the port counted %0d then and %0d at the read)",
                       value, CROSSING_RING_CYCLES, oldest, newest));
      end
    end
  endfunction

  initial begin
    live_armed = -1;
    live_checked = 0;
    live_moving = 0;
    ring_current_sequence = -1;
  end

  // STATUS AGE
  // A count that changes at a core edge reaches a read only through a snapshot taken at a later
  // edge, whose request passes at least one ring flop before the shadow loads at a later ring
  // edge, and the read takes the shadow as it stood before the edge at which its node samples
  // byte 1. So no read may hold a count less than two ring cycles old at that edge. A slice
  // decides a half-row at c3 at the earliest, more than four cycles after its row's strobe, and
  // the port counts a transfer two cycles after its edge. With both filters off every non-empty
  // half of an answered row is an event, so the n-th event of a slice since the core reset comes
  // from a row strobed no later than the n-th non-empty half. A dropped strobe only adds early
  // entries, which loosens the bound.
  localparam realtime STATUS_MIN_AGE_NS = 4.0 * RING_HALF_NS;

  bit          age_read [int];           // by ring sequence number
  int          age_node [int];
  realtime     age_sample [int];         // edge at which the read's node sampled byte 1
  logic [15:0] age_allowed [int];        // latest count of the port that an EVENTS_OUT read may hold
  int          age_armed;
  int          age_checked;
  bit          age_seen [NODES];
  logic [15:0] age_first [NODES];        // first and last value read from each node
  logic [15:0] age_last [NODES];
  realtime     age_closest;
  realtime     half_log [8][$];          // strobe time of each non-empty half since the core reset

  initial begin
    age_armed = -1;
    age_checked = 0;
    age_closest = 1.0e9;
  end

  // The row is sampled at the next rising edge, inside its hold time.
  for (genvar k = 0; k < 8; k++) begin : gen_half_log
    always @(row_strobe[k] or negedge rst_n) begin
      realtime toggle;
      if (!rst_n) begin
        half_log[k].delete();
      end else begin
        toggle = $realtime;
        @(posedge clk);
        for (int half = 0; half < 2; half++) begin
          if (row_data[128 * k + 64 * half +: 64] != '0) begin
            half_log[k].push_back(toggle);
          end
        end
      end
    end
  end

  function automatic void age_check(input int sequence_number, input logic [15:0] value);
    int node;
    int count;
    realtime latest;
    realtime strobe;
    node = age_node[sequence_number];
    if (!age_sample.exists(sequence_number)) begin
      fail("a status age read came back without its byte 1 being seen");
      return;
    end
    age_checked++;
    if (!age_seen[node]) begin
      age_first[node] = value;
      age_seen[node] = 1'b1;
    end
    age_last[node] = value;
    if (node == TOP_NODE) begin
      if (value != age_allowed[sequence_number] && 16'(value - age_allowed[sequence_number]) < 16'h8000) begin
        fail($sformatf("EVENTS_OUT read %0d, but the port counted only %0d two ring cycles before byte 1 reached the node",
                       value, age_allowed[sequence_number]));
      end
      return;
    end
    count = int'(value);
    if (count == 0) begin
      return;
    end
    if (count > half_log[node - 1].size()) begin
      fail($sformatf("slice %0d STATUS_EVENTS read %0d after %0d non-empty halves", node - 1, count,
                     half_log[node - 1].size()));
      return;
    end
    latest = age_sample[sequence_number] - STATUS_MIN_AGE_NS - 4.0 * period_ns;
    strobe = half_log[node - 1][count - 1];
    if (strobe > latest) begin
      fail($sformatf("slice %0d STATUS_EVENTS read %0d at %0.3f ns counts the row strobed at %0.3f ns, %0.3f ns before byte 1",
                     node - 1, value, age_sample[sequence_number], strobe,
                     age_sample[sequence_number] - strobe));
    end else if (latest - strobe < age_closest) begin
      age_closest = latest - strobe;
    end
  endfunction

  initial begin
    ring_cycle = '0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    ring_send_from = '0;
    ring_byte = 0;
    ring_length = 0;
    ring_reset_edges = 0;
  end

  always @(negedge ring_clk) begin
    if (ring_byte == 0 && !ring_in_frame && ring_outbox.size() > 0 &&
        ring_cycle >= ring_send_from) begin
      ring_current = ring_outbox.pop_front();
      ring_length = ring_outbox_length.pop_front();
      if (ring_length > 0) begin
        ring_sent.push_back(ring_current);
        ring_sent_length.push_back(ring_length);
        ring_current_sequence = ring_sent.size() - 1;
      end else begin
        ring_length = -ring_length;
        ring_current_sequence = -1;
      end
      ring_byte = 1;
    end
    if (ring_byte >= 1) begin
      ring_in_frame <= 1'b1;
      case (ring_byte)
        1: ring_in_data <= ring_current.hop;
        2: ring_in_data <= {ring_current.write, ring_current.address};
        3: ring_in_data <= ring_current.data[15:8];
        4: ring_in_data <= ring_current.data[7:0];
        5: ring_in_data <= EXTRA_BYTES[15:8];
        default: ring_in_data <= EXTRA_BYTES[7:0];
      endcase
      if (ring_byte == 2 && live_read.exists(ring_current_sequence)) begin
        live_armed = ring_current_sequence;
      end
      if (ring_byte == 2 && age_read.exists(ring_current_sequence)) begin
        age_armed = ring_current_sequence;
      end
      if (ring_byte == 4 && load_sequence.exists(ring_current_sequence)) begin
        load_latest[load_sequence[ring_current_sequence]] = load_deadline(load_sequence[ring_current_sequence]);
      end
      if (ring_byte == 4 && load_all.exists(ring_current_sequence)) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          if (load_waiting[slice]) begin
            load_latest[slice] = load_deadline(slice);
          end
        end
      end
      if (ring_byte == 4 && control_all.exists(ring_current_sequence)) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          control_from[slice] = cycle;
          control_until[slice] = load_deadline(slice);
        end
      end
      if (ring_byte == ring_length) begin
        ring_frames_ended++;
      end
      ring_byte = (ring_byte == ring_length) ? 0 : ring_byte + 1;
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= '0;
    end
  end

  function automatic void ring_compare(input logic [7:0] bytes [$]);
    packet_t sent;
    packet_t back;
    int length;
    if (ring_back.size() >= ring_sent.size()) begin
      fail($sformatf("ring returned a frame of %0d bytes that was never sent", bytes.size()));
      return;
    end
    sent = ring_sent[ring_back.size()];
    length = ring_sent_length[ring_back.size()];
    back = sent;
    back.hop = bytes[0];
    if (bytes.size() > 1) begin
      {back.write, back.address} = bytes[1];
    end
    if (bytes.size() > 3) begin
      back.data = {bytes[2], bytes[3]};
    end
    if (bytes.size() != length) begin
      fail($sformatf("ring frame of %0d bytes came back with %0d", length, bytes.size()));
    end
    if (back.hop != sent.hop - 8'(NODES)) begin
      fail($sformatf("ring packet came back with hop %0d for hop %0d", back.hop, sent.hop));
    end
    if (back.write != sent.write || back.address != sent.address) begin
      fail($sformatf("ring packet %h came back as %h", sent, back));
    end
    if ((sent.write || length < 4 || sent.hop >= 8'(NODES)) && back.data != sent.data) begin
      fail($sformatf("ring packet %h came back with data %h", sent, back.data));
    end
    if (bytes.size() == 6 && {bytes[4], bytes[5]} != EXTRA_BYTES) begin
      fail($sformatf("bytes past the fourth came back as %h%h", bytes[4], bytes[5]));
    end
    if (ring_check_value.exists(ring_back.size()) &&
        back.data !== ring_check_value[ring_back.size()]) begin
      fail($sformatf("%s reads %h, expected %h", ring_check_name[ring_back.size()], back.data,
                     ring_check_value[ring_back.size()]));
    end
    if (live_read.exists(ring_back.size())) begin
      live_check(ring_back.size(), back.data);
    end
    if (age_read.exists(ring_back.size())) begin
      age_check(ring_back.size(), back.data);
    end
    ring_back.push_back(back);
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 64'd1;
    if (live_armed >= 0) begin
      live_oldest[live_armed] = count_at($realtime - STATUS_AGE_NS);
      live_newest[live_armed] = 16'(events_out);
      live_armed = -1;
    end
    if (age_armed >= 0) begin
      age_sample[age_armed] = $realtime + 2.0 * RING_HALF_NS * real'(age_node[age_armed]);
      age_allowed[age_armed] = count_at($realtime - STATUS_MIN_AGE_NS);
      age_armed = -1;
    end
    if (!ring_rst_n) begin
      if (ring_reset_edges > 0 && ring_out_frame) begin
        fail("ring_out_frame high in ring reset");
      end
      ring_reset_edges++;
      ring_frame_bytes.delete();
    end else begin
      ring_reset_edges = 0;
      if (ring_out_frame) begin
        ring_frame_bytes.push_back(ring_out_data);
      end else if (ring_frame_bytes.size() != 0) begin
        ring_compare(ring_frame_bytes);
        ring_frame_bytes.delete();
      end
    end
  end

  // A negative length sends a frame that is not expected back.
  task automatic ring_frame(input int node, input logic write, input logic [6:0] address,
                            input logic [15:0] data, input int length);
    packet_t packet;
    packet.hop = 8'(node);
    packet.write = write;
    packet.address = address;
    packet.data = data;
    ring_outbox.push_back(packet);
    ring_outbox_length.push_back(length);
  endtask

  // The bench's copy of the core registers follows at once; tests write only while idle. A changed
  // filter setting runs a pass, which also leaves the slice's edge words expired.
  task automatic ring_write(input int node, input logic [6:0] address, input logic [15:0] data);
    ring_frame(node, 1'b1, address, data, 4);
    if (node == TOP_NODE && address == REG_PRESCALE) begin
      prescale_shadow = data;
    end else if (node >= 1 && node <= 8) begin
      slice_shadow[node - 1] = slice_register_write(slice_shadow[node - 1], address, data);
      load_next[node - 1] = slice_shadow[node - 1];
      apply_load(node - 1);
    end
  endtask

  // The top's node samples the last byte half a ring cycle after it is driven, and slice k's node
  // k + 1 ring cycles later. The write then acts in the core within 10 ring cycles.
  function automatic logic [63:0] load_deadline(input int slice);
    real span_ns;
    span_ns = RING_HALF_NS + 2.0 * RING_HALF_NS * real'(slice + 1 + CROSSING_RING_CYCLES);
    return cycle + 64'(longint'($ceil(span_ns / period_ns))) + 64'd2;
  endfunction

  task automatic ring_wait_back();
    int waited;
    waited = 0;
    while ((ring_outbox.size() > 0 || ring_back.size() < ring_sent.size() || ring_byte != 0) &&
           waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (waited >= 400) begin
      fail("ring packets did not come back");
    end
  endtask

  task automatic ring_flush();
    ring_wait_back();
    repeat (CROSSING_RING_CYCLES + 2) @(posedge ring_clk);
  endtask

  task automatic ring_read(input int node, input logic [6:0] address, output logic [15:0] data);
    int sequence_number;
    int waited;
    sequence_number = ring_sent.size() + ring_outbox.size();
    ring_frame(node, 1'b0, address, 16'hdead, 4);
    waited = 0;
    while (ring_back.size() <= sequence_number && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_back.size() <= sequence_number) begin
      fail($sformatf("ring read of node %0d address %h did not come back", node, address));
      data = 'x;
    end else begin
      data = ring_back[sequence_number].data;
    end
  endtask

  // The read is checked when it comes back, so that reads follow each other on the ring.
  task automatic ring_expect(input int node, input logic [6:0] address, input logic [15:0] value,
                             input string name);
    int sequence_number;
    sequence_number = ring_sent.size() + ring_outbox.size();
    ring_frame(node, 1'b0, address, 16'hdead, 4);
    ring_check_value[sequence_number] = value;
    ring_check_name[sequence_number] = $sformatf("%s of node %0d", name, node);
  endtask

  task automatic status_age_read(input int node);
    int sequence_number;
    sequence_number = ring_sent.size() + ring_outbox.size();
    ring_frame(node, 1'b0, (node == TOP_NODE) ? REG_EVENTS_OUT : REG_STATUS_EVENTS, 16'hdead, 4);
    age_read[sequence_number] = 1'b1;
    age_node[sequence_number] = node;
  endtask

  task automatic events_out_live_read();
    int sequence_number;
    sequence_number = ring_sent.size() + ring_outbox.size();
    ring_frame(TOP_NODE, 1'b0, REG_EVENTS_OUT, 16'hdead, 4);
    live_read[sequence_number] = 1'b1;
  endtask

  // A PRESCALE write sent while the ring is in reset must be ignored and must not come back.
  task automatic ring_reset();
    ring_flush();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_frame(TOP_NODE, 1'b1, REG_PRESCALE, 16'd5, -4);
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    prescale_shadow = PRESCALE_RESET;
    for (int slice = 0; slice < 8; slice++) begin
      slice_shadow[slice] = SLICE_REGISTERS_RESET;
    end

    // byte 0 of the next packet arrives at the first active edge
    ring_send_from = ring_cycle + 64'(ACTIVE_EDGE - 1);
  endtask

  // STIMULUS HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic post_rows(input logic [7:0] slices, input int row [8], input logic [127:0] data [8]);
    @(posedge clk);
    for (int slice = 0; slice < 8; slice++) begin
      strip_post_valid[slice] = slices[slice];
      strip_post_row[slice] = 9'(row[slice]);
      strip_post_data[slice] = data[slice];
    end
    @(posedge clk);
    for (int slice = 0; slice < 8; slice++) begin
      strip_post_valid[slice] = 1'b0;
    end
  endtask

  task automatic post_row(input int slice, input int row, input logic [127:0] data);
    int rows [8];
    logic [127:0] pixels [8];
    rows = '{default: 0};
    pixels = '{default: '0};
    rows[slice] = row;
    pixels[slice] = data;
    post_rows(8'h1 << slice, rows, pixels);
  endtask

  task automatic stray_strobe(input int slice);
    @(posedge clk);
    strip_stray[slice] = 1'b1;
    @(posedge clk);
    strip_stray[slice] = 1'b0;
  endtask

  task automatic storm_all(input logic on);
    @(posedge clk);
    for (int slice = 0; slice < 8; slice++) begin
      strip_storm[slice] = on;
    end
    @(negedge clk);
  endtask

  task automatic set_hold(input logic [7:0] slices, input logic value);
    @(posedge clk);
    for (int slice = 0; slice < 8; slice++) begin
      if (slices[slice]) begin
        strip_hold[slice] = value;
      end
    end
    @(negedge clk);
  endtask

  // EDGE TRAFFIC
  // While edge_rate is above 0, each slice posts a row with that chance in a thousand at every
  // cycle. The rows fall on a few tile rows, and most pixels on the edge tiles and the tiles next
  // to them, so that neighbors' rows meet across every edge at all distances of their captures.
  localparam int EDGE_TILE_ROWS [6] = '{3, 24, 45, 66, 87, 108};

  int   edge_rate = 0;
  logic edge_posting = 1'b0;

  always @(posedge clk) begin
    logic [127:0] data;
    int           column;
    int           pixels;
    if (edge_rate > 0) begin
      for (int slice = 0; slice < 8; slice++) begin
        strip_post_valid[slice] = 1'b0;
        if (random_source.below(1000) < edge_rate) begin
          data = '0;
          pixels = 1 + random_source.below(2);
          for (int pixel = 0; pixel < pixels; pixel++) begin
            case (random_source.below(5))
              0, 1: column = random_source.below(8);
              2, 3: column = 56 + random_source.below(8);
              default: column = random_source.below(64);
            endcase
            data[2 * column +: 2] = 2'(1 + random_source.below(3));
          end
          strip_post_valid[slice] = 1'b1;
          strip_post_row[slice] = 9'(4 * EDGE_TILE_ROWS[random_source.below(6)] + random_source.below(4));
          strip_post_data[slice] = data;
        end
      end
      edge_posting = 1'b1;
    end else if (edge_posting) begin
      for (int slice = 0; slice < 8; slice++) begin
        strip_post_valid[slice] = 1'b0;
      end
      edge_posting = 1'b0;
    end
  end

  // SETTINGS CHANGE WITH TRAFFIC
  // The writes go out while rows flow. The edge decisions of every pair of neighbors with a
  // changed slice are free from now until wait_passes has seen the passes end.
  task automatic settings_change(input logic [7:0] slices, input logic [6:0] address,
                                 input logic [15:0] data);
    for (int boundary = 0; boundary < SLICES - 1; boundary++) begin
      if (slices[boundary] || slices[boundary + 1]) begin
        edge_free_from[boundary] = longint'(cycle);
        edge_free_until[boundary] = EDGE_FOREVER;
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slices[slice]) begin
        load_latest[slice] = '1;
        load_sequence[ring_sent.size() + ring_outbox.size()] = slice;
        ring_frame(slice + 1, 1'b1, address, data, 4);
        slice_shadow[slice] = slice_register_write(slice_shadow[slice], address, data);
        load_next[slice] = slice_shadow[slice];
        load_waiting[slice] = 1'b1;
      end
    end
  endtask

  // STATUS_STATE[1] = 1 marks the end of a slice's pass once an earlier read of the change gave 0,
  // or once the read goes out 4,096 cycles after the slice's latest load, when the pass has surely
  // started. The bit is seen through the status shadow, so the end is taken as the edge at which
  // the read came back. That widens the interval by the shadow's age and the ring's round trip, a
  // few hundred cycles, and by up to 4,096 cycles when no read caught the pass running.
  localparam int PASS_START_CYCLES = 4096;
  localparam int PASS_WAIT_LIMIT = 40000;

  task automatic wait_passes(input logic [7:0] slices);
    logic [7:0]  waiting;
    bit          low_seen [SLICES];
    logic [63:0] ended [SLICES];
    int          sequence_number [SLICES];
    logic [63:0] sent_at [SLICES];
    int          last;
    int          waited;
    logic [15:0] state;
    longint      free_end;

    waiting = slices;
    low_seen = '{default: 1'b0};
    ended = '{default: '0};
    waited = 0;
    while (waiting != '0 && waited < PASS_WAIT_LIMIT) begin
      last = -1;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (waiting[slice]) begin
          sequence_number[slice] = ring_sent.size() + ring_outbox.size();
          sent_at[slice] = cycle;
          last = sequence_number[slice];
          ring_frame(slice + 1, 1'b0, REG_STATUS_STATE, 16'hdead, 4);
        end
      end
      while (ring_back.size() <= last && waited < PASS_WAIT_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (waiting[slice] && ring_back.size() > sequence_number[slice]) begin
          state = ring_back[sequence_number[slice]].data;
          if (!state[1]) begin
            low_seen[slice] = 1'b1;
          end else if (low_seen[slice] || (load_latest[slice] != '1 &&
                       sent_at[slice] >= load_latest[slice] + 64'(PASS_START_CYCLES))) begin
            ended[slice] = cycle;
            waiting[slice] = 1'b0;
          end
        end
      end
    end
    if (waiting != '0) begin
      fail($sformatf("STATUS_STATE never showed the end of the pass in slices %b", waiting));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slices[slice]) begin
        $display("slice %0d: pass over by cycle %0d, %0s", slice, ended[slice],
                 low_seen[slice] ? "seen running" : "by the start bound");
      end
    end

    for (int boundary = 0; boundary < SLICES - 1; boundary++) begin
      if (slices[boundary] || slices[boundary + 1]) begin
        free_end = 0;
        if (slices[boundary]) begin
          free_end = longint'(ended[boundary]);
        end
        if (slices[boundary + 1] && longint'(ended[boundary + 1]) > free_end) begin
          free_end = longint'(ended[boundary + 1]);
        end
        edge_free_until[boundary] = free_end + NEIGHBOR_SEEN;
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slices[slice] && load_waiting[slice]) begin
        apply_load(slice);
      end
    end
  endtask

  // BROADCAST WRITES
  // Every slice takes a write to an alias whatever hop count it receives, and the top's node
  // ignores it. The bench's copies follow at once, as for ring_write, so the slices must be idle.
  task automatic ring_broadcast(input logic [7:0] hop, input logic [6:0] address,
                                input logic [15:0] data);
    ring_frame(int'(hop), 1'b1, address, data, 4);
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_shadow[slice] = slice_register_write(slice_shadow[slice], address, data);
      load_next[slice] = slice_shadow[slice];
      apply_load(slice);
    end
  endtask

  // A filter setting broadcast while rows flow, as settings_change does it for unicast writes.
  // Back-to-back changes share one free interval, which opens at the first of them.
  task automatic broadcast_change(input logic [7:0] hop, input logic [6:0] address,
                                  input logic [15:0] data);
    for (int boundary = 0; boundary < SLICES - 1; boundary++) begin
      if (edge_free_from[boundary] == EDGE_FOREVER || edge_free_until[boundary] != EDGE_FOREVER) begin
        edge_free_from[boundary] = longint'(cycle);
        edge_free_until[boundary] = EDGE_FOREVER;
      end
    end
    load_all[ring_sent.size() + ring_outbox.size()] = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      load_latest[slice] = '1;
      slice_shadow[slice] = slice_register_write(slice_shadow[slice], address, data);
      load_next[slice] = slice_shadow[slice];
      load_waiting[slice] = 1'b1;
    end
    ring_frame(int'(hop), 1'b1, address, data, 4);
  endtask

  task automatic broadcast_control(input logic [7:0] hop, input logic [15:0] data);
    control_all[ring_sent.size() + ring_outbox.size()] = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_shadow[slice] = slice_register_write(slice_shadow[slice], REG_BROADCAST_CONTROL, data);
      load_next[slice] = slice_shadow[slice];
      control_next[slice] = slice_shadow[slice].control;
      if (((control_next[slice] ^ slice_model[slice].registers.control) & 16'h0001) != '0) begin
        fail("a CONTROL broadcast while rows flow may change the activity enable alone");
      end
      control_waiting[slice] = 1'b1;
      control_from[slice] = '1;
      control_until[slice] = '1;
    end
    ring_frame(int'(hop), 1'b1, REG_BROADCAST_CONTROL, data, 4);
  endtask

  // Ring reset cutting a broadcast (design review R33)
  // The top's node samples the last byte at the first rising ring edge after it is driven and slice
  // k at the k + 1st after that. The reset falls half a cycle after slice 2 has sampled it, when
  // slices 0 and 1 have already loaded the value and slice 2 has not raised its request yet. Which
  // slices keep the value is left open until the rewrite, so no row may flow meanwhile.
  task automatic broadcast_cut(input logic [7:0] hop, input logic [6:0] address,
                               input logic [15:0] data);
    int ended;
    ring_flush();
    ended = ring_frames_ended;
    ring_frame(int'(hop), 1'b1, address, data, -4);
    wait (ring_frames_ended > ended);
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    prescale_shadow = PRESCALE_RESET;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_shadow[slice] = SLICE_REGISTERS_RESET;
    end
    ring_send_from = ring_cycle + 64'(ACTIVE_EDGE - 1);
  endtask

  // Idle slices start the pass at the load, and the last load follows the returned packets within
  // the crossing bound that ring_flush waits out.
  task automatic wait_idle_passes();
    ring_flush();
    wait_cycles(INIT_CYCLES + NEIGHBOR_SEEN + 16);
  endtask

  // RELEASE 1.2 ROUNDS
  // Each round names itself and counts its own errors, once its reads are back and, where rows
  // flowed, the events have drained.
  string round_name;
  int    round_errors;

  task automatic round_begin(input string name);
    ring_wait_back();
    round_name = name;
    round_errors = errors;
    $display("round %s", name);
  endtask

  task automatic round_end();
    ring_wait_back();
    settle_optional();
    if (expected_inside() != 0) begin
      fail($sformatf("%s: %0d events never left", round_name, expected_inside()));
    end
    if (errors == round_errors) begin
      $display("round %s passed", round_name);
    end else begin
      $display("round %s failed with %0d errors", round_name, errors - round_errors);
    end
  endtask

  function automatic bit die_idle();
    for (int slice = 0; slice < 8; slice++) begin
      if (strip_storm[slice] || strip_outstanding[slice] != 0 || strip_pending[slice] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int expected_inside();
    int count;
    count = 0;
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index < expected[slice].size(); index++) begin
        count += int'(!expected[slice][index].optional);
      end
    end
    return count;
  endfunction

  // Optional half-rows still waiting once everything else has left were dropped by the design.
  function automatic void settle_optional();
    expected_t kept [$];
    for (int slice = 0; slice < 8; slice++) begin
      kept.delete();
      for (int index = 0; index < expected[slice].size(); index++) begin
        if (!expected[slice][index].optional) begin
          kept.push_back(expected[slice][index]);
        end
      end
      expected[slice] = kept;
    end
  endfunction

  task automatic wait_handed(input int limit);
    int waited;
    waited = 0;
    while (!die_idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!die_idle()) begin
      fail("the pixel die still holds rows that were never granted");
    end
  endtask

  // Once the die is idle and every required event has left, only optional half-rows can still be
  // inside, and each of those leaves within about 30 cycles (filter, FIFO and three merge levels).
  // The counters must then stand still for the status age bound before a read is exact.
  localparam int DRAIN_TAIL_CYCLES = 100;

  task automatic drain(input int limit);
    int waited;
    storm_all(1'b0);
    evt_ready = 1'b1;
    waited = 0;
    while ((!die_idle() || expected_inside() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(DRAIN_TAIL_CYCLES);
    repeat (CROSSING_RING_CYCLES + 1) @(posedge ring_clk);
    settle_optional();
  endtask

  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 1'b0;
    time_pause();
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic logic [63:0] active_edge();
    return last_release_cycle + 64'(ACTIVE_EDGE - 1);
  endfunction

  task automatic start_up();
    start_ring();
    core_reset_end();
    @(posedge clk);
    @(negedge clk);
  endtask

  // The core stays in reset, so that ring writes reach its first configuration load.
  task automatic start_ring();
    repeat (3) @(negedge ring_clk);
    power_up = 1'b0;
    ring_rst_n = 1'b1;
    ring_send_from = ring_cycle + 64'(ACTIVE_EDGE - 1);
    evt_ready = 1'b1;
  endtask

  task automatic bypass_filters();
    for (int slice = 0; slice < 8; slice++) begin
      ring_write(slice + 1, REG_CONTROL, 16'h0000);
    end
  endtask

  // With a tick every cycle the default coarse_shift of 7 breaks the scrub bound while rows flow.
  // coarse_shift 8 at period 8 meets it exactly: 7 x 2^8 x 1 = 1,792 cycles.
  task automatic scrub_bound_at_full_rate();
    for (int slice = 0; slice < 8; slice++) begin
      ring_write(slice + 1, REG_REFRACTORY, 16'h0088);
    end
  endtask

  // The configuration load and the initialization pass end inside the quiet time, so a slice can
  // grant as soon as its quiet time is over. A strobe in the quiet time restarts it.
  localparam int GRANT_SLACK_CYCLES = 16;

  function automatic bit quiet_left();
    for (int slice = 0; slice < 8; slice++) begin
      if (quiet_watch[slice] && cycle < quiet_until[slice] + 64'(GRANT_SLACK_CYCLES)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_first_grants();
    while (quiet_left()) begin
      @(negedge clk);
    end
  endtask

  task automatic check_events_out();
    ring_expect(TOP_NODE, REG_EVENTS_OUT, 16'(events_out), "EVENTS_OUT");
  endtask

  task automatic check_status(input int slice);
    ring_expect(slice + 1, REG_STATUS_EVENTS, 16'(slice_model[slice].events_written),
                "STATUS_EVENTS");
    ring_expect(slice + 1, REG_STATUS_DROPPED, 16'(slice_model[slice].half_rows_dropped),
                "STATUS_DROPPED");
    ring_expect(slice + 1, REG_STATUS_STROBES, 16'(slice_strays[slice]), "STATUS_STROBES");
  endtask

  // FINAL REPORT
  // Decisions are counted by pixel event. A round without the activity filter on has none and
  // prints no figure.
  function automatic void edge_report();
    int judged;
    int free;
    judged = edge_judged_passed + edge_judged_dropped;
    free = edge_free_link + edge_free_windows + edge_free_settings;
    if (judged + free == 0) begin
      $display("edge decisions: none");
      return;
    end
    $display("edge decisions: %0d judged (%0d passed, %0d dropped), %0d free (%0d in the link window, %0d between unequal windows, %0d in a settings change), %0d free ones passed",
             judged, edge_judged_passed, edge_judged_dropped, free, edge_free_link,
             edge_free_windows, edge_free_settings, edge_free_kept);
    $display("FIGURE edge_decisions_judged %0d", judged);
    $display("FIGURE edge_decisions_free %0d", free);
  endfunction

  task automatic finish_run();
    int remaining;
    ring_wait_back();
    settle_optional();
    remaining = expected_inside();
    for (int slice = 0; slice < 8; slice++) begin
      errors += strip_errors[slice];
      for (int index = 0; index < expected[slice].size(); index++) begin
        if (index < 4) begin
          fail($sformatf("slice %0d row %0d half %0d captured at cycle %0d never left",
                         slice, expected[slice][index].row, expected[slice][index].half,
                         expected[slice][index].capture));
        end
      end
    end
    events_lost += remaining;
    $display("events expected %0d, sent %0d, lost %0d, dropped by core reset %0d",
             events_expected, events_out_total, events_lost, events_flushed);
    for (int epoch = 0; epoch < epoch_count; epoch++) begin
      $display("time base %0d: prescale %0d, %0s, %0d tick phases left", epoch,
               epoch_prescale[epoch], epoch_anchored[epoch] ? "anchored" : "no event",
               epoch_anchored[epoch] ? epoch_phases[epoch].size() : 0);
    end
    edge_report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WORKLOAD
  // The filters are bypassed, so every half-row that carries a pixel must come out.
  localparam int LIVE_READS = 10;

  task automatic test_workload();
    int window;
    int window_start;
    int window_count;
    realtime window_begin;
    bit queued;

    start_up();
    time_begin(PRESCALE_RESET, active_edge());
    bypass_filters();
    ring_flush();
    storm_all(1'b1);

    // window opens once every slice has events queued
    queued = 1'b0;
    while (!queued && cycle < last_release_cycle + 64'(2 * QUIET_CYCLES)) begin
      wait_cycles(1);
      queued = 1'b1;
      for (int slice = 0; slice < 8; slice++) begin
        queued &= expected[slice].size() > 0;
      end
    end
    if (!queued) begin
      fail("the storm never reached every slice");
    end
    wait_cycles(200);

    // the window, with reads of EVENTS_OUT spread over it
    window = 10000;
    window_begin = $realtime;
    window_start = events_out;
    for (int read = 0; read < LIVE_READS; read++) begin
      events_out_live_read();
      wait_cycles(window / LIVE_READS);
    end
    window_count = events_out - window_start;
    $display("FIGURE storm_window_start_ns %0d", int'(window_begin));
    $display("FIGURE storm_window_end_ns %0d", int'($realtime));

    drain(4000);
    check_events_out();
    ring_flush();
    if (live_checked != LIVE_READS || live_moving != LIVE_READS) begin
      fail($sformatf("%0d of %0d live EVENTS_OUT reads checked, %0d of them with the count moving",
                     live_checked, LIVE_READS, live_moving));
    end
    $display("EVENTS_OUT read %0d times while events flowed", live_checked);
    $display("FIGURE storm_events_per_kcycle %0d", window_count * 1000 / window);
    $display("FIGURE lost_events %0d", events_lost + expected_inside());
  endtask

  // Status snapshot taken when its request rises (status crossing)
  // Each node is read six times back to back, five ring cycles apart, so that byte 1 meets its
  // status handshake at many phases. The storm runs on one slice at a time, whose count then
  // moves at its full rate, and stays on until byte 1 of that slice's last read has passed its
  // node. The top's node is read during the first slice's turn.
  localparam int AGE_READS = 6;
  localparam int AGE_RAMP_CYCLES = 40;

  task automatic status_age_round();
    $display("round status_age");
    storm_all(1'b0);
    for (int node = 0; node < NODES; node++) begin
      age_seen[node] = 1'b0;
    end
    for (int slice = 0; slice < 8; slice++) begin
      @(posedge clk);
      strip_storm[slice] = 1'b1;
      wait_cycles(AGE_RAMP_CYCLES);
      for (int read = 0; read < AGE_READS; read++) begin
        if (slice == 0) begin
          status_age_read(TOP_NODE);
        end
      end
      for (int read = 0; read < AGE_READS; read++) begin
        status_age_read(slice + 1);
      end
      while (ring_outbox.size() > 0 || ring_byte != 0) begin
        @(posedge ring_clk);
      end
      repeat (slice + 2) @(posedge ring_clk);
      @(posedge clk);
      strip_storm[slice] = 1'b0;
    end
    ring_wait_back();
    if (age_checked != NODES * AGE_READS) begin
      fail($sformatf("%0d of %0d status age reads checked", age_checked, NODES * AGE_READS));
    end
    for (int node = 0; node < NODES; node++) begin
      if (age_seen[node] && age_first[node] == age_last[node]) begin
        fail($sformatf("the status count of node %0d stood at %0d through its reads", node, age_last[node]));
      end
    end
    $display("status read %0d times with rows flowing, the closest slice count %0.3f ns older than the bound",
             age_checked, age_closest);
  endtask

  // ORDER
  // A tick of three cycles, so that equal and distinct timestamps both meet in the merge tree.
  task automatic random_traffic(input int length, input int delay_steps = 2000);
    int ready_mode;
    int ready_left;
    logic [127:0] data;

    ready_mode = 0;
    ready_left = 0;
    for (int step = 0; step < length; step++) begin
      @(posedge clk);

      // traffic
      for (int slice = 0; slice < 8; slice++) begin
        strip_post_valid[slice] = 1'b0;
        if (random_source.below(1000) < 40 + 20 * (slice % 3)) begin
          case (random_source.below(6))
            0: data = random_row() & {64{2'b01}};
            1: data = {64'h0, random_source.next()};
            2: data = {random_source.next(), 64'h0};
            3: data = 128'h0;
            4: data = 128'(1) << random_source.below(128);
            default: data = random_row();
          endcase
          strip_post_valid[slice] = 1'b1;
          strip_post_row[slice] = 9'(random_source.below(512));
          strip_post_data[slice] = data;
        end
        if (step % delay_steps == 0) begin
          strip_delay[slice] = random_source.chance(30) ? 0 : random_source.below(24);
        end
      end

      // evt_ready
      @(negedge clk);
      if (ready_left == 0) begin
        ready_mode = random_source.below(4);
        ready_left = (ready_mode == 3) ? 50 + random_source.below(400) :
                                         100 + random_source.below(600);
      end
      ready_left--;
      case (ready_mode)
        0: evt_ready = 1'b1;
        1: evt_ready = random_source.chance(50);
        2: evt_ready = random_source.chance(88);
        default: evt_ready = 1'b0;
      endcase
    end
    @(posedge clk);
    for (int slice = 0; slice < 8; slice++) begin
      strip_post_valid[slice] = 1'b0;
    end
    @(negedge clk);
  endtask

  task automatic test_order();
    start_up();
    ring_write(TOP_NODE, REG_PRESCALE, 16'd3);
    bypass_filters();
    ring_flush();
    wait_cycles(200);
    time_begin(3, '0);
    wait_first_grants();

    // six answer delay settings, each under a few ready patterns
    random_traffic(6000, 1000);
    drain(6000);
    check_events_out();
  endtask

  // STALL
  // The stall runs 2^15 + 8000 ticks of one cycle (PRESCALE 0 acts as 1). The idle slice's new
  // rows must then wait behind the stale ones. The run goes on through the wrap of time_now.
  task automatic test_stall();
    start_up();
    ring_write(TOP_NODE, REG_PRESCALE, 16'd0);
    scrub_bound_at_full_rate();
    bypass_filters();
    ring_flush();
    wait_cycles(200);
    time_begin(1, '0);
    ring_expect(TOP_NODE, REG_TOP_STATUS, 16'h0000, "STATUS before the stall");
    wait_first_grants();

    // interleaved timestamps, then a second batch halfway
    evt_ready = 1'b0;
    for (int row = 0; row < 4; row++) begin
      for (int slice = 0; slice < 7; slice++) begin
        post_row(slice, 64 * row + 9 * slice, random_row());
      end
    end
    wait_handed(400);
    wait_cycles(20000);
    for (int row = 4; row < 6; row++) begin
      for (int slice = 6; slice >= 0; slice--) begin
        post_row(slice, 64 * row + 9 * slice, random_row());
      end
    end
    wait_handed(400);

    // new rows on the idle slice
    wait_cycles(32768 + 8000 - 20000);
    for (int row = 0; row < 3; row++) begin
      post_row(7, 300 + 17 * row, random_row());
    end
    wait_handed(200);
    wait_cycles(40);
    evt_ready = 1'b1;

    drain(2000);
    ring_expect(TOP_NODE, REG_TOP_STATUS, 16'h0001, "STATUS after the stall");

    // across the wrap of time_now
    wait_cycles(int'(16'(16'hf800 - time_estimate(cycle))));
    random_traffic(1500);
    held_across_wrap();
    random_traffic(1500);
    drain(2000);
    check_events_out();
  endtask

  // Held events across the wrap (model variant COMPARE_AGES)
  // With evt_ready low, slice 2 sends twelve events stamped just before time_now wraps, so the
  // last ones wait in its leaf's input buffer and its output register while the count wraps.
  // Newer events of slices 3 and 5 follow after the wrap. Once evt_ready rises, slice 2's events
  // must leave first and promptly, with no node taking a stamp before the wrap as the newer one.
  localparam int WRAP_RELEASE_CYCLES = 40;

  task automatic held_across_wrap();
    logic [63:0] release_cycle;
    evt_ready = 1'b1;
    for (int slice = 0; slice < 8; slice++) begin
      strip_delay[slice] = 0;
    end
    wait_cycles(200);
    wait_handed(400);
    departed_at.delete();
    evt_ready = 1'b0;
    for (int index = 0; index < 12; index++) begin
      post_row(2, 96 + index, 128'h1 << (2 * index));
    end
    wait_handed(400);
    if (16'(16'h0000 - time_estimate(cycle)) > 16'h0800) begin
      fail($sformatf("the events held across the wrap were stamped at %0d, not just before the wrap",
                     time_estimate(cycle)));
    end
    wait_cycles(int'(16'(16'h0040 - time_estimate(cycle))));
    post_row(3, 300, random_row() | 128'h1 | (128'h1 << 64));
    post_row(5, 301, random_row() | 128'h1 | (128'h1 << 64));
    wait_handed(200);
    wait_cycles(30);
    release_cycle = cycle;
    evt_ready = 1'b1;
    wait_cycles(400);
    for (int index = 0; index < 12; index++) begin
      expect_first(event_key(2, 96 + index, 0), event_key(3, 300, 0), "held across the wrap");
      expect_first(event_key(2, 96 + index, 0), event_key(5, 301, 0), "held across the wrap");
      expect_within(event_key(2, 96 + index, 0), release_cycle, WRAP_RELEASE_CYCLES, "held across the wrap");
    end
  endtask

  // STRIP EDGE
  // On each of the seven edges at once, a pixel on one side and then one on the other, in the
  // same tile row or in two. Activity across an edge lets the first event of the other side pass,
  // and stays in its own tile row. The turns are far apart, so every decision is judged.
  task automatic edge_step(input int left_offset, input int left_column, input bit left_pass,
                           input int right_offset, input int right_column, input bit right_pass,
                           input bit left_first);
    int rows [8];
    logic [127:0] pixels [8];
    logic [7:0] slices;
    int slice;
    int column;
    bit pass;
    int row;

    for (int turn = 0; turn < 2; turn++) begin
      slices = '0;
      rows = '{default: 0};
      pixels = '{default: '0};
      for (int boundary = 0; boundary < 7; boundary++) begin
        if ((turn == 0) == left_first) begin
          slice = boundary;
          row = 64 * boundary + left_offset;
          column = left_column;
          pass = left_pass;
        end else begin
          slice = boundary + 1;
          row = 64 * boundary + right_offset;
          column = right_column;
          pass = right_pass;
        end
        slices[slice] = 1'b1;
        rows[slice] = row;
        pixels[slice] = 128'(1) << (2 * column + turn);
        scenario_pass[slice * 1024 + row * 2 + column / 32] = pass;
      end
      post_rows(slices, rows, pixels);
      wait_handed(400);
      wait_cycles(30);
    end
  endtask

  // Beyond the array's ends: tile 15 of slice 7 and tile 0 of slice 0 never see each other.
  task automatic outer_step();
    int rows [8];
    logic [127:0] pixels [8];

    for (int turn = 0; turn < 2; turn++) begin
      rows = '{default: 0};
      pixels = '{default: '0};
      rows[7] = (turn == 0) ? 504 : 508 + 1;
      rows[0] = (turn == 0) ? 508 : 504 + 1;
      pixels[7] = 128'(1) << (2 * 63 + turn);
      pixels[0] = 128'(1) << turn;
      scenario_pass[7 * 1024 + rows[7] * 2 + 1] = 1'b0;
      scenario_pass[rows[0] * 2] = 1'b0;
      post_rows(8'h81, rows, pixels);
      wait_handed(400);
      wait_cycles(30);
    end
  endtask

  // EDGE WINDOW
  // Every slice gets a row with a pixel in tile 0 and one in tile 15 of a fresh tile row, and the
  // captures follow from slice to slice at a fixed distance, rising from slice 0 to 7 or from 7 to
  // 0. Each row reads its earlier neighbor's write at that distance, and its later neighbor's
  // word from before that neighbor's write. A read at c0 + 2 sees the write at c0 + 3 of a row
  // captured d cycles earlier from d = 4 on and the older word up to d = 1, so those are judged,
  // and d = 2 and 3 are free.
  localparam int EDGE_WINDOW_DISTANCE_MAX = 5;

  function automatic void window_expect(input int slice, input int half, input int row,
                                        input int distance);
    if (distance <= WRITE_EDGE - READ_EDGE || distance >= WRITE_EDGE - READ_EDGE + NEIGHBOR_SEEN) begin
      scenario_pass[slice * 1024 + row * 2 + half] = distance > WRITE_EDGE - READ_EDGE;
    end
  endfunction

  task automatic edge_window_steps(input int first_tile_row);
    int rows [8];
    logic [127:0] pixels [8];
    int trial;
    int waited;
    int order [8];
    logic [63:0] first_capture;

    for (int slice = 0; slice < 8; slice++) begin
      strip_delay[slice] = 0;
    end
    trial = 0;
    for (int rising = 0; rising < 2; rising++) begin
      for (int distance = 0; distance <= EDGE_WINDOW_DISTANCE_MAX; distance++) begin
        set_hold(8'hff, 1'b1);
        for (int slice = 0; slice < 8; slice++) begin
          order[slice] = rising ? slice : 7 - slice;
          rows[slice] = 4 * (first_tile_row + trial) + slice % 3;
          pixels[slice] = (128'(1) << 2) | (128'(1) << (2 * 62 + 1));

          // the west neighbor is captured distance cycles earlier when rising, later otherwise
          if (slice == 0) begin
            scenario_pass[rows[slice] * 2] = 1'b0;
          end else begin
            window_expect(slice, 0, rows[slice], rising ? distance : -distance);
          end
          if (slice == 7) begin
            scenario_pass[7 * 1024 + rows[slice] * 2 + 1] = 1'b0;
          end else begin
            window_expect(slice, 1, rows[slice], rising ? -distance : distance);
          end
        end
        post_rows(8'hff, rows, pixels);
        waited = 0;
        while (!all_granted() && waited < 400) begin
          wait_cycles(1);
          waited++;
        end

        // release the answers at exact distances
        @(posedge clk);
        for (int step = 0; step < 8; step++) begin
          if (step > 0) begin
            repeat (distance) @(posedge clk);
          end
          strip_hold[rising ? step : 7 - step] = 1'b0;
        end
        wait_handed(400);
        wait_cycles(30);

        // the captures must stand at the intended distances
        first_capture = handover_cycle[(rising ? 0 : 7) * 1024 + rows[rising ? 0 : 7]];
        for (int slice = 0; slice < 8; slice++) begin
          if (!handover_cycle.exists(slice * 1024 + rows[slice]) ||
              handover_cycle[slice * 1024 + rows[slice]] != first_capture + 64'(order[slice] * distance)) begin
            fail($sformatf("edge window: slice %0d row %0d not captured %0d cycles after the first",
                           slice, rows[slice], order[slice] * distance));
          end
        end
        trial++;
      end
    end
    set_hold(8'hff, 1'b0);
  endtask

  task automatic test_edge_window();
    start_up();
    time_begin(PRESCALE_RESET, active_edge());
    wait_first_grants();
    edge_window_steps(112);
    drain(2000);
    for (int slice = 0; slice < 8; slice++) begin
      check_status(slice);
    end
    check_events_out();
  endtask

  task automatic test_strip_edge();
    int rows [8];
    logic [127:0] pixels [8];

    start_up();
    time_begin(PRESCALE_RESET, active_edge());
    wait_first_grants();

    // right side first, then left
    edge_step(4, 63, 1'b1, 4, 0, 1'b0, 1'b0);
    edge_step(5, 62, 1'b1, 5, 1, 1'b1, 1'b0);
    edge_step(6, 59, 1'b1, 6, 4, 1'b1, 1'b1);

    // left side first, then right
    edge_step(16, 63, 1'b0, 16, 0, 1'b1, 1'b1);
    edge_step(17, 63, 1'b1, 17, 0, 1'b1, 1'b1);

    // neighbors inside a strip still count
    edge_step(32, 60, 1'b0, 32, 3, 1'b1, 1'b1);
    edge_step(33, 56, 1'b1, 33, 7, 1'b1, 1'b1);

    // adjacent tile rows across the edge
    edge_step(48, 63, 1'b0, 52, 0, 1'b0, 1'b1);
    edge_step(56, 63, 1'b0, 60, 0, 1'b0, 1'b0);

    outer_step();
    edge_window_steps(112);

    // scrub slots given up for a row
    // The rows of each pair in tile row 60 are captured four or five cycles apart, so the second
    // capture often falls on the read edge of an activity scrub slot that starts as the first
    // row's write-back ends. That slot is given up and must write nothing, so a later pixel next to
    // every fourth tile of every other tile row still finds them idle.
    for (int slice = 0; slice < 8; slice++) begin
      strip_delay[slice] = 1;
    end
    for (int pair = 0; pair < 24; pair++) begin
      for (int second = 0; second < 2; second++) begin
        for (int slice = 0; slice < 8; slice++) begin
          rows[slice] = 240 + second;
          pixels[slice] = {32'h1, 32'h1, 32'h1, 32'h1};
        end
        post_rows(8'hff, rows, pixels);
      end
      wait_handed(100);
      wait_cycles(3);
    end
    for (int tile_row = 0; tile_row < 128; tile_row++) begin
      if (tile_row != 60) begin
        for (int slice = 0; slice < 8; slice++) begin
          rows[slice] = 4 * tile_row + 3;
          pixels[slice] = {32'h4, 32'h4, 32'h4, 32'h4};
        end
        post_rows(8'hff, rows, pixels);
      end
    end
    wait_handed(2000);

    drain(2000);
    for (int slice = 0; slice < 8; slice++) begin
      check_status(slice);
    end
    check_events_out();
  endtask

  // EDGE ROUNDS
  // A tick of one cycle, so that windows of a few hundred cycles run out inside the round and
  // the bench's time is exact once the warm-up has anchored it. Only the activity filter is on.
  localparam int EDGE_RATE = 40;                // rows per thousand cycles and slice
  localparam int EDGE_PHASE_CYCLES = 2000;
  localparam int EDGE_WINDOW_SHORT = 120;
  localparam int EDGE_WINDOW_LONG = 300;

  task automatic edge_start(input logic [15:0] windows [8]);
    start_up();
    ring_write(TOP_NODE, REG_PRESCALE, 16'd0);
    scrub_bound_at_full_rate();
    for (int slice = 0; slice < 8; slice++) begin
      ring_write(slice + 1, REG_ACTIVITY_WINDOW, windows[slice]);
    end
    bypass_filters();
    ring_flush();
    wait_cycles(200);
    time_begin(1, '0);
    wait_first_grants();

    // warm-up on a tile row that the traffic leaves alone
    for (int slice = 0; slice < 8; slice++) begin
      post_row(slice, 4 * 127 + slice % 4, random_row());
    end
    drain(1000);
    for (int slice = 0; slice < 8; slice++) begin
      ring_write(slice + 1, REG_CONTROL, 16'h0002);
      strip_delay[slice] = 3;
    end
    ring_flush();
  endtask

  task automatic edge_phase(input int length);
    edge_rate = EDGE_RATE;
    wait_cycles(length);
    edge_rate = 0;
    drain(4000);
  endtask

  function automatic string edge_counts();
    return $sformatf("%0d judged, %0d free in the link window, %0d between unequal windows, %0d in a settings change",
                     edge_judged_passed + edge_judged_dropped, edge_free_link, edge_free_windows,
                     edge_free_settings);
  endfunction

  // Settings change in RUN (design review R27)
  // The window rises from 150 to 400 while rows flow. Slice 4 keeps a granted row unanswered
  // across the change, so it stays on the old window, rewriting its expired words to ts - 150,
  // long after its neighbors judge them under 400.
  localparam int SETTINGS_TAIL_CYCLES = 1200;

  task automatic test_edge_settings();
    logic [15:0] windows [8];
    int          waited;

    windows = '{default: 16'd150};
    edge_start(windows);
    edge_rate = EDGE_RATE;
    wait_cycles(EDGE_PHASE_CYCLES);

    set_hold(8'h10, 1'b1);
    waited = 0;
    while (strip_outstanding[4] == 0 && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (strip_outstanding[4] == 0) begin
      fail("slice 4 holds no grant across the settings change");
    end
    settings_change(8'hff, REG_ACTIVITY_WINDOW, 16'd400);
    ring_flush();
    settings_returned = longint'(cycle);
    wait_cycles(SETTINGS_TAIL_CYCLES);
    set_hold(8'h10, 1'b0);
    wait_passes(8'hff);
    wait_cycles(EDGE_PHASE_CYCLES);
    edge_rate = 0;
    drain(4000);

    $display("edge decisions in the settings change after the writes came back (cycle %0d): %0d",
             settings_returned, edge_free_after_return);
    for (int slice = 0; slice < 8; slice++) begin
      check_status(slice);
      ring_expect(slice + 1, REG_STATUS_STATE, 16'h0003, "STATUS_STATE");
    end
    check_events_out();

    broadcast_traffic_round();
  endtask

  // BROADCAST WITH TRAFFIC
  // A broadcast switches the refractory filter on while the slices are idle. With rows flowing,
  // the window (400 to 250 ticks) and the refractory settings (period 8 at coarse_shift 8 to period
  // 1 at coarse_shift 7, both inside the scrub bound at a tick a cycle) then go out back to back,
  // and after the passes a third broadcast switches the activity filter off. Every slice is judged
  // on the new settings outside the free interval.
  localparam int BROADCAST_PHASE_CYCLES = 600;

  task automatic broadcast_traffic_round();
    round_begin("broadcast_traffic");
    ring_broadcast(8'd200, REG_BROADCAST_CONTROL, 16'h0003);
    ring_flush();
    edge_rate = EDGE_RATE;
    wait_cycles(BROADCAST_PHASE_CYCLES / 2);
    broadcast_change(8'd0, REG_BROADCAST_ACTIVITY_WINDOW, 16'd250);
    broadcast_change(8'd5, REG_BROADCAST_REFRACTORY, 16'h0071);
    wait_passes(8'hff);
    wait_cycles(BROADCAST_PHASE_CYCLES);
    broadcast_control(8'd130, 16'h0001);
    wait_cycles(BROADCAST_PHASE_CYCLES);
    edge_rate = 0;
    drain(4000);

    $display("broadcast with traffic: %s, %0d half-rows free under the CONTROL load", edge_counts(),
             control_free_halves);
    for (int slice = 0; slice < SLICES; slice++) begin
      ring_expect(slice + 1, REG_REFRACTORY, slice_shadow[slice].refractory, "REFRACTORY after the broadcast");
    end
    for (int slice = 0; slice < SLICES; slice += SLICES - 1) begin
      ring_expect(slice + 1, REG_CONTROL, slice_shadow[slice].control, "CONTROL after the broadcast");
      ring_expect(slice + 1, REG_ACTIVITY_WINDOW, slice_shadow[slice].activity_window,
                  "ACTIVITY_WINDOW after the broadcast");
    end
    check_events_out();
    round_end();
  endtask

  // Unequal windows (design review R26)
  // Slices 0 to 2 use a short window and slices 3 to 7 a long one, so only the edge between
  // slices 2 and 3 joins unequal windows, and its decisions are free. The same traffic then runs
  // again with every window equal, and that edge is judged like the others. The sweep of every
  // mirror entry follows.
  task automatic test_edge_windows_differ();
    logic [15:0] windows [8];
    logic [63:0] traffic_state;
    int          unequal;
    int          judged;

    for (int slice = 0; slice < 8; slice++) begin
      windows[slice] = (slice < 3) ? 16'(EDGE_WINDOW_SHORT) : 16'(EDGE_WINDOW_LONG);
    end
    edge_start(windows);
    traffic_state = random_source.state;
    edge_phase(EDGE_PHASE_CYCLES);
    $display("edge decisions with unequal windows: %0s", edge_counts());
    if (edge_free_windows == 0) begin
      fail("no edge decision met unequal windows");
    end
    unequal = edge_free_windows;
    judged = edge_judged_passed + edge_judged_dropped;

    // equal windows, loaded while idle
    settings_change(8'h07, REG_ACTIVITY_WINDOW, 16'(EDGE_WINDOW_LONG));
    wait_passes(8'h07);
    random_source.state = traffic_state;
    edge_phase(EDGE_PHASE_CYCLES);
    $display("edge decisions after both parts: %0s", edge_counts());
    if (edge_free_windows != unequal || edge_judged_passed + edge_judged_dropped == judged) begin
      fail("the traffic with equal windows was not judged");
    end

    edge_sweep_steps();
    drain(2000);
    for (int slice = 0; slice < 8; slice++) begin
      check_status(slice);
    end
    check_events_out();
  endtask

  // Mirror entries (edge_sweep)
  // Every tile row of every inner mirror is read once while the neighbor's entry is idle and once
  // at the first edge that must see a new write of it, by rows with a pixel in tile 0 and one in
  // tile 15. The even and the odd slices read in turns, one tile row of every row group per wave
  // at full rate, and each neighbor of a reader takes a row of the same group 4 cycles ahead. That
  // row's write-back is then the last transfer that the read sees, because the neighbor writes
  // again two edges later at the earliest. It is either a fresh row in the tile row read, with
  // pixels in tile 0 and tile 15, or a decoy in the other tile row of the group with one pixel in
  // tile 4 or 10, which sends that tile row's edge word.
  //
  // The window covers one wave and not two, so an entry is recent exactly when the neighbor read
  // the same tile row one wave earlier. In a group the tile row read keeps the last wave's parity
  // when (wave + group) mod 8 is 0 and flips otherwise, and the group is fresh when it is 1 or 2.
  // A fresh write then always lands on an idle entry, and a decoy always carries a recent word
  // when the entry read is idle and an idle one when it is recent. A mirror entry that takes the
  // wrong transfers, or its own a cycle late, turns a decision.
  localparam int SWEEP_WAVES = 16;
  localparam int SWEEP_PERIOD = 272;          // cycles from a wave's release to the next one's
  localparam int SWEEP_LEAD = 4;              // a neighbor's capture ahead of its reader's
  localparam int SWEEP_CADENCE = 4;           // cycles between a slice's captures at full rate
  localparam int SWEEP_CYCLE = 8;

  int           sweep_queue_row [SLICES][$];
  logic [127:0] sweep_queue_data [SLICES][$];
  bit           sweep_posted [SLICES];
  bit           sweep_running = 1'b0;
  bit           sweep_hold_next = 1'b0;
  int           sweep_expected;
  bit [2:0]     sweep_seen [SLICES][2][TILE_ROWS];   // read idle, read recent, read at a fresh write

  function automatic bit sweep_repeats(input int wave, input int group);
    return wave > 0 && (wave + group) % SWEEP_CYCLE == 0;
  endfunction

  function automatic bit sweep_fresh(input int wave, input int group);
    return (wave + group) % SWEEP_CYCLE == 1 || (wave + group) % SWEEP_CYCLE == 2;
  endfunction

  function automatic int sweep_parity(input int wave, input int group);
    int parity;
    parity = (group / SWEEP_CYCLE) % 2;
    for (int step = 1; step <= wave; step++) begin
      if (!sweep_repeats(step, group)) begin
        parity = 1 - parity;
      end
    end
    return parity;
  endfunction

  function automatic bit sweep_reader(input int wave, input int slice);
    return slice % 2 == wave % 2;
  endfunction

  // Readers use rows 0 and 1 of a tile row and neighbors rows 2 and 3, so that the rows of a
  // slice's consecutive waves never share a scenario key.
  function automatic int sweep_row(input int wave, input int slice, input int group);
    int tile_row;
    tile_row = 2 * group + sweep_parity(wave, group);
    if (sweep_reader(wave, slice)) begin
      return 4 * tile_row + (wave / 2) % 2;
    end
    if (!sweep_fresh(wave, group)) begin
      tile_row = tile_row ^ 1;
    end
    return 4 * tile_row + 2 + (wave / 2) % 2;
  endfunction

  function automatic bit sweep_decoy_high(input int wave);
    return (wave / 2) % 2 == 1;
  endfunction

  function automatic logic [127:0] sweep_pixels(input int wave, input int slice, input int group);
    logic [1:0] polarity;
    polarity = 2'(1 + (wave + slice) % 3);
    if (sweep_reader(wave, slice) || sweep_fresh(wave, group)) begin
      return {polarity, 124'h0, polarity};
    end
    return 128'(polarity) << (sweep_decoy_high(wave) ? 2 * 42 : 2 * 17);
  endfunction

  // Rows of the next wave wait in a queue for each slice. Before the first wave the queue goes
  // out one row a cycle. During a wave a slice takes the next wave's row of a group when it has
  // answered that group, so that its arbiter reaches the new rows only after group 63, and the die
  // then holds the answer of the first one until the release.
  always @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (sweep_posted[slice]) begin
        strip_post_valid[slice] = 1'b0;
        sweep_posted[slice] = 1'b0;
      end
      if (sweep_running && sweep_hold_next && handed[slice] && handed_row[slice][8:3] == 6'd63) begin
        strip_hold[slice] = 1'b1;
      end
      if (sweep_queue_row[slice].size() > 0 && (!sweep_running || handed[slice])) begin
        strip_post_valid[slice] = 1'b1;
        strip_post_row[slice] = 9'(sweep_queue_row[slice].pop_front());
        strip_post_data[slice] = sweep_queue_data[slice].pop_front();
        sweep_posted[slice] = 1'b1;
      end
    end
  end

  function automatic bit sweep_queued();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (sweep_queue_row[slice].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Fresh rows of the neighbors are edge decisions too, against entries that their readers write
  // only after the neighbors' read, so they drop.
  function automatic void sweep_queue(input int wave);
    int row;
    int seen;
    bit pass;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int group = 0; group < ROW_GROUPS; group++) begin
        row = sweep_row(wave, slice, group);
        if (sweep_reader(wave, slice) || sweep_fresh(wave, group)) begin
          sweep_expected += 2 - int'(slice == 0 || slice == SLICES - 1);
        end
        sweep_queue_row[slice].push_back(row);
        sweep_queue_data[slice].push_back(sweep_pixels(wave, slice, group));
        if (sweep_reader(wave, slice)) begin
          pass = sweep_repeats(wave, group) || sweep_fresh(wave, group);
          scenario_pass[slice * 1024 + row * 2] = pass && slice > 0;
          scenario_pass[slice * 1024 + row * 2 + 1] = pass && slice < SLICES - 1;
          seen = sweep_fresh(wave, group) ? 2 : sweep_repeats(wave, group) ? 1 : (wave > 0) ? 0 : -1;
          for (int side = 0; side < 2 && seen >= 0; side++) begin
            sweep_seen[slice][side][row / 4][seen] = 1'b1;
          end
        end else if (sweep_fresh(wave, group)) begin
          scenario_pass[slice * 1024 + row * 2] = 1'b0;
          scenario_pass[slice * 1024 + row * 2 + 1] = 1'b0;
        end else begin
          scenario_pass[slice * 1024 + row * 2 + int'(sweep_decoy_high(wave))] = 1'b0;
        end
      end
    end
  endfunction

  // Captures of a wave against the schedule, which the ages of the words rely on.
  function automatic void sweep_check(input int wave, input logic [63:0] first_capture);
    int          row;
    logic [63:0] due;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int group = 0; group < ROW_GROUPS; group++) begin
        row = sweep_row(wave, slice, group);
        due = first_capture + 64'(wave * SWEEP_PERIOD + group * SWEEP_CADENCE) +
              (sweep_reader(wave, slice) ? 64'(SWEEP_LEAD) : 64'd0);
        if (!handover_cycle.exists(slice * 1024 + row) || handover_cycle[slice * 1024 + row] != due) begin
          fail($sformatf("edge sweep: wave %0d slice %0d row %0d captured at cycle %0d, not %0d",
                         wave, slice, row,
                         handover_cycle.exists(slice * 1024 + row) ? handover_cycle[slice * 1024 + row] : 0,
                         due));
          return;
        end
      end
    end
  endfunction

  task automatic edge_sweep_steps();
    int           rows [8];
    logic [127:0] pixels [8];
    longint       window;
    logic [63:0]  release_cycle;
    logic [63:0]  first_capture;
    int           judged;
    int           passed;
    int           free;
    int           waited;
    int           missing;
    int           repeated;

    // equal windows that keep a write recent for one wave and not for two
    window = longint'(slice_model[0].registers.activity_window);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (longint'(slice_model[slice].registers.activity_window) != window ||
          slice_model[slice].registers.control[1:0] != 2'b10) begin
        fail($sformatf("edge sweep: slice %0d is not filtering on activity alone with window %0d",
                       slice, window));
      end
    end
    if (window <= SWEEP_PERIOD || window > 2 * SWEEP_PERIOD) begin
      fail($sformatf("edge sweep: window %0d does not lie between one and two waves", window));
    end
    judged = edge_judged_passed + edge_judged_dropped;
    passed = edge_judged_passed;
    free = edge_free_link + edge_free_windows + edge_free_settings;
    sweep_expected = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int side = 0; side < 2; side++) begin
        for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++) begin
          sweep_seen[slice][side][tile_row] = '0;
        end
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      strip_delay[slice] = 0;
    end

    // every arbiter's token on group 63, with an empty row
    rows = '{default: 8 * 63};
    pixels = '{default: '0};
    post_rows(8'hff, rows, pixels);
    wait_handed(400);
    wait_cycles(20);

    // first wave, held at its first grant
    set_hold(8'hff, 1'b1);
    sweep_queue(0);
    waited = 0;
    while ((sweep_queued() || !all_granted()) && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    sweep_running = 1'b1;
    release_cycle = cycle + 64'd2;

    // neighbors released SWEEP_LEAD cycles ahead of the readers
    for (int wave = 0; wave < SWEEP_WAVES; wave++) begin
      if (wave + 1 < SWEEP_WAVES) begin
        sweep_queue(wave + 1);
      end
      while (cycle < release_cycle) begin
        @(negedge clk);
      end
      if (!all_granted()) begin
        fail($sformatf("edge sweep: a slice holds no grant at the release of wave %0d", wave));
      end
      if (wave == 1) begin
        first_capture = handover_cycle[1024 + sweep_row(0, 1, 0)];
      end
      if (wave > 0) begin
        sweep_check(wave - 1, first_capture);
      end
      @(posedge clk);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!sweep_reader(wave, slice)) begin
          strip_hold[slice] = 1'b0;
        end
      end
      repeat (SWEEP_LEAD) @(posedge clk);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (sweep_reader(wave, slice)) begin
          strip_hold[slice] = 1'b0;
        end
      end
      sweep_hold_next = wave + 1 < SWEEP_WAVES;
      release_cycle += 64'(SWEEP_PERIOD);
    end
    wait_handed(400);
    wait_cycles(20);
    sweep_running = 1'b0;
    sweep_check(SWEEP_WAVES - 1, first_capture);

    // coverage of the inner mirrors, and the counts
    missing = 0;
    repeated = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int side = 0; side < 2; side++) begin
        for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++) begin
          if (!(side == 0 && slice == 0) && !(side == 1 && slice == SLICES - 1)) begin
            missing += int'(sweep_seen[slice][side][tile_row][2] == 1'b0 ||
                            sweep_seen[slice][side][tile_row][0] == 1'b0);
            repeated += int'(sweep_seen[slice][side][tile_row][1]);
          end
        end
      end
    end
    judged = edge_judged_passed + edge_judged_dropped - judged;
    passed = edge_judged_passed - passed;
    free = edge_free_link + edge_free_windows + edge_free_settings - free;
    $display("edge sweep: %0d waves, %0d judged (%0d passed, %0d dropped), %0d free; of the %0d inner mirror entries, %0d not read both idle and at a fresh write, %0d also read recent a wave after the write",
             SWEEP_WAVES, judged, passed, judged - passed, free, 2 * (SLICES - 1) * TILE_ROWS,
             missing, repeated);
    if (missing != 0 || free != 0 || judged != sweep_expected) begin
      fail($sformatf("edge sweep: %0d judged decisions, not %0d, %0d free, %0d entries missed", judged,
                     sweep_expected, free, missing));
    end
  endtask

  task automatic test_edge_sweep();
    logic [15:0] windows [8];

    windows = '{default: 16'(EDGE_WINDOW_LONG)};
    edge_start(windows);
    edge_sweep_steps();
    drain(2000);
    for (int slice = 0; slice < 8; slice++) begin
      check_status(slice);
    end
    check_events_out();
  endtask

  // FILTERS
  // Short windows and a tick of four cycles, with rows packed into a few tile rows so that
  // repeats and neighbors meet inside the windows. The light traffic leaves the scrubber enough
  // idle slots to keep every entry far from aliasing. A warm-up with the filters bypassed, on rows
  // used nowhere else, settles the bench's time model first, because a decision at a window's
  // end depends on the exact tick.
  task automatic test_filters();
    int length;
    int row;
    logic [127:0] data;
    int rows [8];
    logic [127:0] pixels [8];

    start_up();
    ring_write(TOP_NODE, REG_PRESCALE, 16'd4);
    for (int slice = 0; slice < 8; slice++) begin
      ring_write(slice + 1, REG_REFRACTORY, 16'h0063);
      ring_write(slice + 1, REG_ACTIVITY_WINDOW, 16'd50);
    end
    bypass_filters();
    ring_flush();
    wait_cycles(200);
    time_begin(4, '0);
    wait_first_grants();

    // warm-up
    for (int turn = 0; turn < 12; turn++) begin
      for (int slice = 0; slice < 8; slice++) begin
        post_row(slice, 480 + turn, random_row());
      end
      wait_cycles(3 + 5 * turn);
    end
    drain(1000);
    if (epoch_phases[epoch_now].size() != 1) begin
      fail($sformatf("the warm-up left %0d tick phases", epoch_phases[epoch_now].size()));
    end

    // filtered traffic
    for (int slice = 0; slice < 8; slice++) begin
      ring_write(slice + 1, REG_CONTROL, 16'h0003);
    end
    ring_flush();
    length = 5000;
    for (int step = 0; step < length; step++) begin
      @(posedge clk);
      for (int slice = 0; slice < 8; slice++) begin
        strip_post_valid[slice] = 1'b0;
        if (random_source.chance(6)) begin
          row = 32 * random_source.below(4) + random_source.below(16);
          data = {random_source.sparse(6), random_source.sparse(6)} &
                 ({random_source.next(), random_source.next()} | {64{2'b01}});
          strip_post_valid[slice] = 1'b1;
          strip_post_row[slice] = 9'(row);
          strip_post_data[slice] = data;
        end
        if (step % 1500 == 0) begin
          strip_delay[slice] = random_source.below(12);
        end
      end
      @(negedge clk);
      evt_ready = !random_source.chance(20);
    end
    @(posedge clk);
    for (int slice = 0; slice < 8; slice++) begin
      strip_post_valid[slice] = 1'b0;
    end
    @(negedge clk);
    drain(4000);

    // tiles a tick apart
    // In every tile row one pixel is followed by another in the same tile, captured four cycles
    // later on the only requesting group, so each tile's word is compared one tick old at both
    // parities of ts.
    for (int slice = 0; slice < 8; slice++) begin
      strip_delay[slice] = 0;
    end
    for (int tile_row = 0; tile_row < 128; tile_row++) begin
      for (int slice = 0; slice < 8; slice++) begin
        rows[slice] = 4 * tile_row;
        pixels[slice] = 128'h1 << (8 * (tile_row % 16));
      end
      post_rows(8'hff, rows, pixels);
      for (int slice = 0; slice < 8; slice++) begin
        rows[slice] = 4 * tile_row + 1;
        pixels[slice] = 128'h1 << (8 * (tile_row % 16) + 3);
      end
      post_rows(8'hff, rows, pixels);
      wait_handed(100);
      wait_cycles(4);
    end
    drain(1000);

    for (int slice = 0; slice < 8; slice++) begin
      check_status(slice);
    end
    check_events_out();
    $display("reference model: %0d refractory drops, %0d activity drops, %0d at a strip edge",
             refractory_fails_total(), activity_fails_total(), edge_fails_total());
  endtask

  function automatic int refractory_fails_total();
    int total;
    total = 0;
    for (int slice = 0; slice < 8; slice++) begin
      total += int'(slice_model[slice].refractory_fails);
    end
    return total;
  endfunction

  function automatic int activity_fails_total();
    int total;
    total = 0;
    for (int slice = 0; slice < 8; slice++) begin
      total += int'(slice_model[slice].activity_fails);
    end
    return total;
  endfunction

  function automatic int edge_fails_total();
    int total;
    total = 0;
    for (int slice = 0; slice < 8; slice++) begin
      total += int'(slice_model[slice].edge_fails);
    end
    return total;
  endfunction

  // SCRUB
  // The settings make an entry that the scrubber never rewrites alias within a few thousand
  // cycles: an age after 2 coarse ticks of 1,792 cycles (period 14), an activity word 536 ticks of
  // 7 cycles after the initialization (window 65,000). The silence below is longer than both.
  // That coarse tick is the shortest that the scrub bound allows while rows flow.
  task automatic test_scrub();
    int rows [8];
    logic [127:0] pixels [8];

    start_ring();
    ring_write(TOP_NODE, REG_PRESCALE, 16'd7);
    for (int slice = 0; slice < 8; slice++) begin
      ring_write(slice + 1, REG_REFRACTORY, 16'h008e);
      ring_write(slice + 1, REG_ACTIVITY_WINDOW, 16'd65000);
    end
    ring_flush();
    core_reset_end();
    wait_cycles(1000);
    time_begin(7, '0);
    wait_first_grants();

    // touch one tile row in four, twice per tile
    for (int turn = 0; turn < 4; turn++) begin
      for (int group = 0; group < 64; group += 4) begin
        for (int slice = 0; slice < 8; slice++) begin
          rows[slice] = 8 * group + turn;
          pixels[slice] = 128'(1) << (8 * ((group / 4 + slice) % 16) + 2 * turn);
        end
        post_rows(8'hff, rows, pixels);
      end
      wait_handed(2000);
    end

    // silence, then a fired and a new pixel in each touched tile, and both in untouched tile rows
    wait_cycles(4000);
    for (int group = 0; group < 64; group++) begin
      for (int slice = 0; slice < 8; slice++) begin
        rows[slice] = 8 * group + slice;
        pixels[slice] = (128'(1) << (8 * ((group / 4 + slice) % 16) + 2 * (slice % 4))) |
                        (128'(1) << (8 * ((group / 4 + slice) % 16) + 2 * ((slice + 2) % 4) + 1));
      end
      post_rows(8'hff, rows, pixels);
    end
    wait_handed(4000);

    // two slices at full rate
    // The scrubber keeps to the slots that the rows leave free and never withholds a grant. Each
    // half-row leaves the other three pairs a scrub, and a row's second half the activity pointer.
    // Slice 2 gets only even rows and slice 5 only odd ones, so two pairs of each see no row.
    for (int row = 0; row < 512; row += 2) begin
      rows = '{default: 0};
      pixels = '{default: '0};
      rows[2] = row;
      rows[5] = row + 1;
      pixels[2] = random_row();
      pixels[5] = random_row();
      post_rows(8'b0010_0100, rows, pixels);
    end
    wait_handed(2000);

    drain(2000);
    for (int slice = 0; slice < 8; slice++) begin
      check_status(slice);
    end
    check_events_out();
    $display("reference model: %0d refractory drops, %0d activity drops, %0d events",
             refractory_fails_total(), activity_fails_total(), events_expected);
  endtask

  // CORE RESET
  // Slices 2 to 7 hold an unanswered grant across the reset. The die answers it, and any line that
  // fell in the reset, only after the first active edge (slice 3 in the very first cycle), so each
  // answer must be dropped and counted. Slices 0 and 1 take rows up to the reset, so that their
  // write-backs are on the links as it hits. The odd slices filter on activity, so that their edge
  // decisions are judged before and after the reset, when every mirror must have been refilled.
  function automatic bit all_granted(input logic [7:0] slices = 8'hff);
    for (int slice = 0; slice < 8; slice++) begin
      if (slices[slice] && strip_outstanding[slice] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // CONTROL 2 in the odd slices and 0 in the even ones. The odd slices get a first value that the
  // second one overtakes in the crossing.
  task automatic activity_on_odd(input logic [15:0] overtaken);
    for (int slice = 0; slice < 8; slice++) begin
      if (slice % 2 == 1) begin
        ring_write(slice + 1, REG_CONTROL, overtaken);
        ring_write(slice + 1, REG_CONTROL, 16'h0002);
      end else begin
        ring_write(slice + 1, REG_CONTROL, 16'h0000);
      end
    end
  endtask

  // From the capture edge: a half issued alone is written after 4 cycles, three levels and the
  // port take 7, and the transfer 1.
  localparam int LONE_EVENT_CYCLES = 12;
  localparam int LONE_SLICES [4] = '{1, 2, 4, 7};

  task automatic test_reset_core();
    int waited;

    start_up();
    time_begin(PRESCALE_RESET, active_edge());
    activity_on_odd(16'h0001);
    ring_flush();
    for (int slice = 0; slice < 8; slice++) begin
      strip_delay[slice] = 6;
    end
    storm_all(1'b1);
    wait_first_grants();
    wait_cycles(800);

    // reset with a grant outstanding on slices 2 to 7 and rows flowing in 0 and 1
    set_hold(8'hfc, 1'b1);
    waited = 0;
    while (!all_granted(8'hfc) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    for (int slice = 2; slice < 8; slice++) begin
      if (strip_outstanding[slice] != 1) begin
        fail($sformatf("slice %0d has %0d grants outstanding before the reset", slice,
                       strip_outstanding[slice]));
      end
    end
    evt_ready = 1'b0;
    core_reset_begin();
    wait_cycles(25);
    core_reset_end();

    // first cycle after the reset ends
    repeat (ACTIVE_EDGE) @(posedge clk);
    strip_hold[3] = 1'b0;
    @(negedge clk);
    evt_ready = 1'b1;
    time_begin(PRESCALE_RESET, active_edge());
    wait_cycles(200);
    set_hold(8'hff, 1'b0);
    wait_first_grants();
    wait_cycles(1500);
    drain(4000);

    // lone events on an idle tree (model variants WATERMARK_EVERY_CYCLE, LONE_HEAD_ON_TIE)
    // Every input that a lone event meets is idle, and its watermark holds the event's own ts.
    // The event must not wait for the next tick, which is 850 cycles away at the default PRESCALE.
    // The spacing of 300 cycles lets a tick fall near at most one of the four.
    departed_at.delete();
    bypass_filters();
    ring_flush();
    wait_cycles(200);
    for (int index = 0; index < 4; index++) begin
      post_row(LONE_SLICES[index], 200 + index, 128'h1 << (2 * (8 + index)));
      wait_cycles(300);
    end
    for (int index = 0; index < 4; index++) begin
      if (!captured_at.exists(event_key(LONE_SLICES[index], 200 + index, 0))) begin
        fail($sformatf("lone event of slice %0d was not captured", LONE_SLICES[index]));
      end else begin
        expect_within(event_key(LONE_SLICES[index], 200 + index, 0),
                      captured_at[event_key(LONE_SLICES[index], 200 + index, 0)], LONE_EVENT_CYCLES,
                      "lone event on an idle tree");
      end
    end

    drain(4000);
    for (int slice = 0; slice < 8; slice++) begin
      check_status(slice);
    end
    check_events_out();

    broadcast_core_reset_round();
  endtask

  // BROADCAST IN A CORE RESET
  // CONTROL is broadcast while the core is in reset, and REFRACTORY (period 1 at coarse_shift 0) in
  // the first packet after it, whose byte 0 leaves the bench just after rst_n rises. Both act once
  // the quiet time is over: a pixel repeated within one tick is held back, and one repeated a tick
  // later passes. The captures keep well clear of the tick edges, which the bench's time model
  // places only to within a few cycles.
  localparam int TICK_MARGIN_CYCLES = 60;
  localparam int SAME_TICK_CYCLES = 200;

  task automatic broadcast_core_reset_round();
    int           rows [8];
    logic [127:0] pixels [8];
    logic [15:0]  first_tick;

    round_begin("broadcast_core_reset");
    core_reset_begin();
    ring_broadcast(8'd0, REG_BROADCAST_CONTROL, 16'h0001);
    ring_flush();
    @(posedge ring_clk);
    ring_broadcast(8'd9, REG_BROADCAST_REFRACTORY, 16'h0001);
    wait_cycles(6);
    core_reset_end();
    repeat (ACTIVE_EDGE) @(posedge clk);
    @(negedge clk);
    time_begin(PRESCALE_RESET, active_edge());
    wait_first_grants();

    // one pixel per slice, twice in one tick and once in the next
    while (time_estimate(cycle - 64'(TICK_MARGIN_CYCLES)) != time_estimate(cycle + 64'(SAME_TICK_CYCLES))) begin
      wait_cycles(1);
    end
    first_tick = time_estimate(cycle);
    for (int turn = 0; turn < 3; turn++) begin
      while (turn == 2 && time_estimate(cycle - 64'(TICK_MARGIN_CYCLES)) == first_tick) begin
        wait_cycles(1);
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        rows[slice] = 40 + 8 * slice;
        pixels[slice] = 128'(1) << (2 * (8 * slice + 3));
        scenario_pass[event_key(slice, rows[slice], slice / 4)] = turn != 1;
      end
      post_rows(8'hff, rows, pixels);
      wait_handed(400);
    end

    drain(2000);
    check_events_out();
    round_end();
  endtask

  // BROADCAST AFTER A RING RESET
  // ACTIVITY_WINDOW is broadcast in the first packet after a ring reset. As the first write to every
  // slice node it also sends CONTROL and REFRACTORY at their reset values, and the new window runs a
  // pass. Rows across every strip edge then judge the new settings.
  task automatic broadcast_ring_reset_round();
    round_begin("broadcast_ring_reset");
    ring_reset();
    ring_broadcast(8'd0, REG_BROADCAST_ACTIVITY_WINDOW, 16'd64);
    wait_idle_passes();
    edge_step(20, 63, 1'b1, 20, 0, 1'b0, 1'b0);
    drain(2000);
    check_events_out();
    round_end();
  endtask

  // A ring reset cuts a broadcast of the window (64 to 32 ticks), so slices 0 and 1 may run on 32
  // and the others on 64. Software then rewrites the three registers by broadcast, the window to a
  // value that differs from both, so every slice runs a pass. Rows flow only after the last one.
  task automatic broadcast_ring_cut_round();
    round_begin("broadcast_ring_cut");
    broadcast_cut(8'd0, REG_BROADCAST_ACTIVITY_WINDOW, 16'd32);
    ring_broadcast(8'd0, REG_BROADCAST_CONTROL, 16'h0002);
    ring_broadcast(8'd100, REG_BROADCAST_REFRACTORY, 16'h0078);
    ring_broadcast(8'd5, REG_BROADCAST_ACTIVITY_WINDOW, 16'd128);
    wait_idle_passes();
    edge_step(24, 63, 1'b0, 24, 0, 1'b1, 1'b1);
    drain(2000);
    check_events_out();
    round_end();
  endtask

  // RING RESET
  // After the ring reset the shadows read their reset values while the core keeps the CONTROL it
  // loaded, so filtering, the links and the mirrors go on undisturbed. The odd slices filter on
  // activity across both resets, so that their edge decisions are judged throughout.
  task automatic test_reset_ring();
    start_up();
    time_begin(PRESCALE_RESET, active_edge());
    activity_on_odd(16'h0000);
    ring_flush();
    for (int slice = 0; slice < 8; slice++) begin
      strip_delay[slice] = 3;
    end
    storm_all(1'b1);
    wait_first_grants();
    wait_cycles(1000);

    // ring reset alone
    ring_reset();
    ring_expect(4, REG_CONTROL, slice_shadow[3].control, "CONTROL after the ring reset");
    ring_expect(TOP_NODE, REG_PRESCALE, prescale_shadow, "PRESCALE after the ring reset");
    wait_cycles(1500);

    // ring writes during a core reset
    core_reset_begin();
    ring_write(TOP_NODE, REG_PRESCALE, 16'd16);
    activity_on_odd(16'h0001);
    ring_flush();
    wait_cycles(20);
    core_reset_end();
    wait_cycles(1500);
    time_begin(16, '0);
    wait_first_grants();
    wait_cycles(1500);

    drain(4000);
    ring_expect(TOP_NODE, REG_PRESCALE, prescale_shadow, "PRESCALE");
    check_events_out();

    broadcast_ring_reset_round();
    broadcast_ring_cut_round();
  endtask

  // RING
  task automatic test_ring();
    logic [15:0] data;
    int rows [8];
    logic [127:0] pixels [8];
    int column;

    start_up();
    time_begin(PRESCALE_RESET, active_edge());

    // reset values
    ring_expect(TOP_NODE, REG_PRESCALE, PRESCALE_RESET, "PRESCALE");
    ring_expect(TOP_NODE, REG_TOP_STATUS, 16'h0000, "STATUS");
    ring_expect(TOP_NODE, REG_EVENTS_OUT, 16'h0000, "EVENTS_OUT");
    for (int slice = 0; slice < 8; slice++) begin
      ring_expect(slice + 1, REG_CONTROL, SLICE_REGISTERS_RESET.control, "CONTROL");
      ring_expect(slice + 1, REG_REFRACTORY, SLICE_REGISTERS_RESET.refractory, "REFRACTORY");
      ring_expect(slice + 1, REG_ACTIVITY_WINDOW, SLICE_REGISTERS_RESET.activity_window,
                  "ACTIVITY_WINDOW");
      ring_expect(slice + 1, REG_RESERVED, 16'h0000, "unknown address 03");
      ring_expect(slice + 1, REG_STATUS_STROBES, 16'h0000, "STATUS_STROBES");
      ring_expect(slice + 1, REG_STATUS_EVENTS, 16'h0000, "STATUS_EVENTS");
      ring_expect(slice + 1, REG_STATUS_DROPPED, 16'h0000, "STATUS_DROPPED");
    end
    wait_first_grants();
    for (int slice = 0; slice < 8; slice++) begin
      ring_expect(slice + 1, REG_STATUS_STATE, 16'h0003, "STATUS_STATE");
    end

    // activity filter alone: the first pixel of a tile is dropped, the next two pass
    for (int slice = 0; slice < 8; slice++) begin
      ring_write(slice + 1, REG_CONTROL, 16'h0002);
    end
    ring_flush();
    for (int step = 0; step < 3; step++) begin
      for (int slice = 0; slice < 8; slice++) begin
        rows[slice] = 100 + 4 * slice + step;
        column = 4 * slice + step;
        pixels[slice] = 128'(1) << (2 * column + step % 2);
        scenario_pass[slice * 1024 + rows[slice] * 2] = step != 0;
      end
      post_rows(8'hff, rows, pixels);
      wait_handed(400);
      wait_cycles(30);
    end

    // unsolicited strobes, slice k gets k + 1
    for (int slice = 0; slice < 8; slice++) begin
      for (int count = 0; count <= slice; count++) begin
        stray_strobe(slice);
        wait_cycles(8);
      end
    end
    drain(2000);
    for (int slice = 0; slice < 8; slice++) begin
      check_status(slice);
    end
    check_events_out();

    // written values, reserved bits, read-only and unknown addresses
    // Every node gets its own high and low bytes, so a write that lands on a node it only passes
    // through shows. These settings put slices 0 to 2 outside the scrub bound, slice 0 even at the
    // idle rate, which is harmless only because no row follows them.
    ring_write(TOP_NODE, REG_PRESCALE, 16'h0123);
    ring_write(TOP_NODE, REG_EVENTS_OUT, 16'h7777);
    for (int slice = 0; slice < 8; slice++) begin
      ring_write(slice + 1, REG_CONTROL, 16'hfff0 | 16'(slice % 4));
      ring_write(slice + 1, REG_REFRACTORY, 16'hab0f ^ 16'(slice << 4));
      ring_write(slice + 1, REG_ACTIVITY_WINDOW, 16'h1122 * 16'(slice + 1));
      ring_write(slice + 1, REG_RESERVED, 16'h0905 + 16'h1010 * 16'(slice));
      ring_write(slice + 1, 7'h05, 16'hffff);
      ring_write(slice + 1, REG_STATUS_EVENTS, 16'h5a5a);
    end
    ring_flush();
    ring_expect(TOP_NODE, REG_PRESCALE, prescale_shadow, "PRESCALE");
    check_events_out();
    for (int slice = 0; slice < 8; slice++) begin
      ring_expect(slice + 1, REG_CONTROL, slice_register_read(slice_shadow[slice], REG_CONTROL),
                  "CONTROL");
      ring_expect(slice + 1, REG_REFRACTORY,
                  slice_register_read(slice_shadow[slice], REG_REFRACTORY), "REFRACTORY");
      ring_expect(slice + 1, REG_ACTIVITY_WINDOW,
                  slice_register_read(slice_shadow[slice], REG_ACTIVITY_WINDOW), "ACTIVITY_WINDOW");
      ring_expect(slice + 1, REG_RESERVED, 16'h0000, "unknown address 03 after a write");
      ring_expect(slice + 1, 7'h05, 16'h0000, "unknown address 05");
      ring_expect(slice + 1, REG_STATUS_EVENTS, 16'(slice_model[slice].events_written),
                  "STATUS_EVENTS after a write");
    end
    ring_expect(TOP_NODE, 7'h7f, 16'h0000, "unknown address 7f");

    // long and short frames
    ring_frame(3, 1'b1, REG_ACTIVITY_WINDOW, 16'h0bcd, 6);
    ring_frame(6, 1'b1, REG_ACTIVITY_WINDOW, 16'h0000, 2);
    ring_flush();
    ring_expect(3, REG_ACTIVITY_WINDOW, 16'h0bcd, "ACTIVITY_WINDOW after a long frame");
    ring_expect(6, REG_ACTIVITY_WINDOW, slice_shadow[5].activity_window,
                "ACTIVITY_WINDOW after a short frame");

    // past the last node the packet passes untouched
    ring_read(NODES + 3, REG_CONTROL, data);
    if (data != 16'hdead) begin
      fail($sformatf("a packet for no node came back with data %h", data));
    end

    alias_read_round();
    broadcast_unicast_round();
    alias_short_packet_round();
  endtask

  // ALIAS READS
  // The aliases are write-only. A read of one is served as before by the node that receives hop
  // count 0 and returns 0 there, at a slice as at the top. A read that no node serves comes back
  // with its data untouched.
  task automatic alias_read_round();
    logic [15:0] data;
    round_begin("alias_read");
    for (int address = REG_BROADCAST_CONTROL; address <= REG_BROADCAST_ACTIVITY_WINDOW; address++) begin
      ring_expect(TOP_NODE, 7'(address), 16'h0000, $sformatf("alias %h", 7'(address)));
      ring_expect(1, 7'(address), 16'h0000, $sformatf("alias %h", 7'(address)));
      ring_expect(SLICES, 7'(address), 16'h0000, $sformatf("alias %h", 7'(address)));
    end
    ring_read(NODES + 40, REG_BROADCAST_REFRACTORY, data);
    if (data != 16'hdead) begin
      fail($sformatf("an alias read for no node came back with data %h", data));
    end
    round_end();
  endtask

  // BROADCAST THEN UNICAST
  // Each alias goes out with a different hop count, the REFRACTORY one with a period of 15. Slices
  // 2 and 5 then get a unicast write of one register each, and writes to the unknown addresses 0x43
  // and 0x7E follow. Every slice must hold the broadcast values apart from its own unicast one, and
  // the top's PRESCALE must not have taken the CONTROL broadcast.
  task automatic broadcast_unicast_round();
    round_begin("broadcast_unicast");
    ring_broadcast(8'd0, REG_BROADCAST_CONTROL, 16'hfff2);
    ring_broadcast(8'd3, REG_BROADCAST_REFRACTORY, 16'h5a3f);
    ring_broadcast(8'd255, REG_BROADCAST_ACTIVITY_WINDOW, 16'h4321);
    ring_write(3, REG_REFRACTORY, 16'h0021);
    ring_write(6, REG_ACTIVITY_WINDOW, 16'h0bbb);
    ring_broadcast(8'd6, 7'h43, 16'hffff);
    ring_broadcast(8'd200, 7'h7e, 16'h0777);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int address = REG_CONTROL; address <= REG_ACTIVITY_WINDOW; address++) begin
        ring_expect(slice + 1, 7'(address), slice_register_read(slice_shadow[slice], 7'(address)),
                    $sformatf("register %h after the broadcasts", 7'(address)));
      end
    end
    ring_expect(1, 7'h43, 16'h0000, "unknown address 43 after a write");
    ring_expect(SLICES, 7'h43, 16'h0000, "unknown address 43 after a write");
    ring_expect(TOP_NODE, REG_PRESCALE, prescale_shadow, "PRESCALE after the broadcasts");
    round_end();
  endtask

  // A packet of three bytes to an alias changes no slice and comes back with its hop count less 9.
  task automatic alias_short_packet_round();
    round_begin("alias_short_packet");
    ring_frame(1, 1'b1, REG_BROADCAST_ACTIVITY_WINDOW, 16'h0f0f, 3);
    ring_frame(200, 1'b1, REG_BROADCAST_CONTROL, 16'h0101, 3);
    for (int slice = 0; slice < SLICES; slice += SLICES - 1) begin
      ring_expect(slice + 1, REG_CONTROL, slice_shadow[slice].control, "CONTROL after a short packet");
      ring_expect(slice + 1, REG_ACTIVITY_WINDOW, slice_shadow[slice].activity_window,
                  "ACTIVITY_WINDOW after a short packet");
    end
    round_end();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int pairs [4][2];
    int rows [8];
    logic [127:0] pixels [8];
    int first;
    int second;
    int sent_before;
    int index;
    int short_misses;

    start_up();
    ring_write(TOP_NODE, REG_PRESCALE, 16'd1);
    scrub_bound_at_full_rate();
    bypass_filters();
    ring_flush();
    wait_cycles(200);
    time_begin(1, '0);
    wait_first_grants();

    // long stall in a storm, then the storm at full rate with a tick every cycle
    evt_ready = 1'b0;
    storm_all(1'b1);
    wait_cycles(1000);
    evt_ready = 1'b1;
    wait_cycles(500);
    sent_before = events_out;
    wait_cycles(2000);
    if (events_out - sent_before != 2000) begin
      fail($sformatf("the storm sent %0d events in 2000 cycles with a tick every cycle",
                     events_out - sent_before));
    end

    // short stalls in the storm (model variant READY_FROM_NEXT_COUNT)
    // evt_ready falls for one to three cycles at a time. Every buffer fills and empties at once,
    // and the port must still send an event in every cycle with evt_ready high.
    short_misses = 0;
    for (int low = 1; low <= 3; low++) begin
      for (int round = 0; round < 60; round++) begin
        evt_ready = 1'b0;
        wait_cycles(low);
        evt_ready = 1'b1;
        sent_before = events_out;
        wait_cycles(2 + round % 5);
        short_misses += 2 + round % 5 - (events_out - sent_before);
      end
    end
    if (short_misses != 0) begin
      fail($sformatf("%0d cycles with evt_ready high and no event between short stalls of a storm",
                     short_misses));
    end
    status_age_round();
    drain(3000);

    // decided half against a later event (model variants FLOOR_HOLDS_PIPELINE, FLOOR_HOLDS_DECISION)
    // With a tick every cycle, slice B captures a row up to seven cycles after slice A. B's newer
    // events must not pass A's second half while that half is between its decision and the FIFO.
    pairs = '{'{0, 1}, '{2, 5}, '{7, 3}, '{6, 4}};
    departed_at.delete();
    for (int offset = 0; offset < 8; offset++) begin
      for (int pair = 0; pair < 4; pair++) begin
        first = pairs[pair][0];
        second = pairs[pair][1];
        set_hold((8'h1 << first) | (8'h1 << second), 1'b1);
        rows = '{default: 0};
        pixels = '{default: '0};
        rows[first] = 8 * offset + pair;
        rows[second] = 256 + 8 * offset + pair;
        pixels[first] = random_row() | 128'h1 | (128'h1 << 64);
        pixels[second] = random_row() | 128'h1 | (128'h1 << 64);
        post_rows((8'h1 << first) | (8'h1 << second), rows, pixels);
        wait_cycles(20);
        @(posedge clk);
        strip_hold[first] = 1'b0;
        repeat (offset) @(posedge clk);
        strip_hold[second] = 1'b0;
        wait_handed(200);
        wait_cycles(40);
      end
    end
    drain(2000);
    for (int offset = 1; offset < 8; offset++) begin
      for (int pair = 0; pair < 4; pair++) begin
        expect_first(event_key(pairs[pair][0], 8 * offset + pair, 1),
                     event_key(pairs[pair][1], 256 + 8 * offset + pair, 0), "second half against a later slice");
      end
    end

    // The first half is dropped by the activity filter, so the second half is alone in the slot
    // and then in the decision register. A primer row in the same tile row keeps that half.
    for (int pair = 0; pair < 4; pair++) begin
      ring_write(pairs[pair][0] + 1, REG_ACTIVITY_WINDOW, 16'd100);
      ring_write(pairs[pair][0] + 1, REG_CONTROL, 16'h0002);
    end
    ring_flush();
    departed_at.delete();
    for (int offset = 1; offset < 8; offset++) begin
      for (int pair = 0; pair < 4; pair++) begin
        first = pairs[pair][0];
        second = pairs[pair][1];
        index = 4 * offset + pair;
        post_row(first, 8 * index + 4, 128'h1 << 98);
        wait_handed(200);
        set_hold((8'h1 << first) | (8'h1 << second), 1'b1);
        rows = '{default: 0};
        pixels = '{default: '0};
        rows[first] = 8 * index + 5;
        rows[second] = 256 + 8 * index + 5;
        pixels[first] = (128'h1 << 18) | (128'h1 << 100);
        pixels[second] = random_row() | 128'h1 | (128'h1 << 64);
        post_rows((8'h1 << first) | (8'h1 << second), rows, pixels);
        wait_cycles(20);
        @(posedge clk);
        strip_hold[first] = 1'b0;
        repeat (offset) @(posedge clk);
        strip_hold[second] = 1'b0;
        wait_handed(200);
        wait_cycles(40);
      end
    end
    drain(2000);
    for (int offset = 1; offset < 8; offset++) begin
      for (int pair = 0; pair < 4; pair++) begin
        index = 4 * offset + pair;
        expect_first(event_key(pairs[pair][0], 8 * index + 5, 1),
                     event_key(pairs[pair][1], 256 + 8 * index + 5, 0), "second half after a dropped first half");
      end
    end
    for (int pair = 0; pair < 4; pair++) begin
      ring_write(pairs[pair][0] + 1, REG_CONTROL, 16'h0000);
    end
    ring_flush();

    // held events against a newer one (model variants FLOOR_HOLDS_OUTPUT, BOUND_HOLDS_HEADS)
    // With evt_ready low, slice 0 sends nine to twelve events. Eleven fill its path to the port,
    // so the last ones wait in the leaf's input buffer or in the slice's output register. Slice 5,
    // under the other level-two node, then sends a newer event.
    for (int count = 9; count <= 12; count++) begin
      departed_at.delete();
      evt_ready = 1'b0;
      for (int event_index = 0; event_index < count; event_index++) begin
        post_row(0, 128 + 16 * (count - 9) + event_index, 128'h1 << (2 * event_index));
      end
      wait_handed(400);
      wait_cycles(30);
      post_row(5, 320 + count, random_row() | 128'h1 | (128'h1 << 64));
      wait_handed(200);
      wait_cycles(30);
      evt_ready = 1'b1;
      wait_cycles(100);
      for (int event_index = 0; event_index < count; event_index++) begin
        expect_first(event_key(0, 128 + 16 * (count - 9) + event_index, 0), event_key(5, 320 + count, 0),
                     "held event against a newer slice");
      end
    end

    drain(2000);
    check_events_out();
  endtask

  // WATCHDOG
  initial begin
    #1;
    #(period_ns * 150000.0);
    fail("watchdog expired");
    finish_run();
  end

  // TEST SELECTION
  // Each test runs from an initial block of its own. The simulator compiles every process with
  // the tasks it calls inlined, and one process holding all the tests took most of the build.
  bit test_known;
  bit test_started = 1'b0;

  initial begin
    seed = 32'd1;
    void'($value$plusargs("seed=%d", seed));
    #1;
    random_source = new(longint'(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, clock period %0.3f ns, seed %0d", test_name, period_ns, seed);
    test_known = test_name inside {"workload", "order", "stall", "strip_edge", "edge_window",
                                   "edge_settings", "edge_windows_differ", "edge_sweep", "filters",
                                   "scrub", "reset_core", "reset_ring", "ring", "backpressure"};
    test_started = 1'b1;
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "order") begin
      test_order();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stall") begin
      test_stall();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "strip_edge") begin
      test_strip_edge();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "edge_window") begin
      test_edge_window();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "edge_settings") begin
      test_edge_settings();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "edge_windows_differ") begin
      test_edge_windows_differ();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "edge_sweep") begin
      test_edge_sweep();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "filters") begin
      test_filters();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "scrub") begin
      test_scrub();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

endmodule
