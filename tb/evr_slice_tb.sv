// Self-checking bench of one readout slice, scoreboarded against the reference model.
module evr_slice_tb;

  import evr_ref_pkg::*;

  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_OFFSET_NS = 5.001;
  localparam real RING_DRIVE_NS = 2.501;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int STALL_LIMIT = 3000;
  localparam int ERROR_LIMIT = 20;
  localparam int PROMPT_GRANT_CYCLES = 8;
  localparam int LINK_LEAD = 4;          // neighbors plan each transfer this many edges ahead
  localparam int LINK_PLAN = 1024;

  // CLOCKS
  // A process that wakes exactly at a clock edge can hide that edge from other processes in some
  // simulators, so every bench and pixel-die action sits at an offset that never meets an edge of
  // either clock.
  real  period_ns = 1.176;
  real  offset_ns = 0.294;     // bench actions, a quarter period after a rising edge
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    offset_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = !ring_clk;
    end
  end

  // DEVICE UNDER TEST
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [63:0]  row_req;
  logic [63:0]  row_grant;
  logic [2:0]   row_sel;
  logic [127:0] row_data;
  logic         row_strobe;
  logic [15:0]  time_now = '0;
  logic         sev_valid;
  logic         sev_ready = 1'b1;
  logic [89:0]  sev_data;
  logic [15:0]  sev_wm;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_next_data = '0;
  logic         ring_next_frame = 1'b0;
  bit           core_reset_request = 1'b1;
  bit           ring_reset_request = 1'b1;
  logic         test_mode = 1'b0;
  bit           test_mode_request = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [7:0]   scan_out;
  logic         scan_ring_out;
  logic         edge_west_out_valid;
  logic [6:0]   edge_west_out_row;
  logic [15:0]  edge_west_out_word;
  logic         edge_east_out_valid;
  logic [6:0]   edge_east_out_row;
  logic [15:0]  edge_east_out_word;
  logic         edge_west_in_valid = 1'b0;
  logic [6:0]   edge_west_in_row = '0;
  logic [15:0]  edge_west_in_word = '0;
  logic         edge_east_in_valid = 1'b0;
  logic [6:0]   edge_east_in_row = '0;
  logic [15:0]  edge_east_in_word = '0;

  evr_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .row_req        (row_req),
    .row_grant      (row_grant),
    .row_sel        (row_sel),
    .row_data       (row_data),
    .row_strobe     (row_strobe),
    .time_now       (time_now),
    .sev_valid      (sev_valid),
    .sev_ready      (sev_ready),
    .sev_data       (sev_data),
    .sev_wm         (sev_wm),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .edge_west_out_valid (edge_west_out_valid),
    .edge_west_out_row   (edge_west_out_row),
    .edge_west_out_word  (edge_west_out_word),
    .edge_east_out_valid (edge_east_out_valid),
    .edge_east_out_row   (edge_east_out_row),
    .edge_east_out_word  (edge_east_out_word),
    .edge_west_in_valid  (edge_west_in_valid),
    .edge_west_in_row    (edge_west_in_row),
    .edge_west_in_word   (edge_west_in_word),
    .edge_east_in_valid  (edge_east_in_valid),
    .edge_east_in_row    (edge_east_in_row),
    .edge_east_in_word   (edge_east_in_word),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
  );

  evr_pixel_die die (
    .clk        (clk),
    .rst_n      (rst_n),
    .row_grant  (row_grant),
    .row_req    (row_req),
    .row_sel    (row_sel),
    .row_data   (row_data),
    .row_strobe (row_strobe)
  );

  // BENCH STATE
  typedef struct {
    slice_event_t word;
    longint       ts;
    longint       c0;
    longint       write_edge;
    bit           last;
    bit           timed;      // captured with nothing held, so its latency counts
    bit           seen;
    bit           late_wm;
    slice_event_t alternative;      // the other outcome of a free edge decision
    bit           has_alternative;
    bit           may_vanish;       // a free edge decision may leave the half with no event
    bit           counted;          // the model counted the half as an event
  } expected_t;

  typedef struct {
    longint      write_edge;
    logic [6:0]  row;
    logic [15:0] word [2];
  } row_write_t;

  string            test_name = "smoke";
  longint           seed = 1;
  evr_random        random;
  evr_slice_model   model;
  slice_registers_t shadow = SLICE_REGISTERS_RESET;
  int               errors = 0;
  longint           watchdog_cycles = 200000;

  // time base
  longint           edge_index = 1;      // the rising edge that the next sample shows to the slice
  longint           time_abs = 0;
  int               tick_cycles = 4;
  int               tick_count = 0;
  longint           time_at_edge [1024];

  // event port
  expected_t        expected [$];
  bit               probe_results [$];   // decisions on the scrub run's probe rows
  bit               silent_results [$];
  int               watch_first = -1;    // rows whose decisions a directed round records
  int               watch_last = -1;
  bit               watch_results [$];
  longint           watch_ts = 0;
  logic [63:0]      watch_kept = '0;      // columns of the last watched row that survived
  int               late_silent_rows = 0;   // the other silent tile rows, probed after the silence
  int               late_silent_kept = 0;
  longint           busy_until = 0;
  longint           idle_since = 0;
  longint           last_transfer_edge = -1;
  bit               stalled = 1'b0;
  logic [89:0]      stalled_data;
  longint           previous_wm = -1;
  int               worst_latency = -1;
  int               timed_rows = 0;
  int               held_peak = 0;
  bit               overfull = 1'b0;
  longint           transfers = 0;
  longint           rows_captured = 0;
  bit               ready_level = 1'b1;
  bit               ready_random = 1'b0;
  int               ready_percent = 100;
  longint           window_start = NEVER;
  longint           window_end = NEVER;
  longint           window_transfers = 0;

  // resets and grants
  longint           core_first_reset_edge = 2;
  longint           test_mode_edge = NEVER;     // row_grant is held low after this edge
  longint           core_active_edge = NEVER;
  longint           first_grant_allowed = NEVER;
  bit               quiet_phase = 1'b1;
  logic [63:0]      grant_previous = '0;
  longint           grants_seen = 0;
  longint           last_grant_edge = -1;
  int               strobes_expected = 0;

  // short core reset, timed in ns
  bit               core_pulse_request = 1'b0;
  bit               core_pulse_low = 1'b0;
  real              core_pulse_ns = 10.0;

  // filter settings written in RUN
  slice_registers_t settings_next;
  bit               settings_pending = 1'b0;
  longint           settings_edge = NEVER;

  // ring
  typedef struct {
    logic [63:0] bytes;
    int          count;
    longint      first_edge;
  } ring_frame_t;

  longint           ring_edge = 0;
  longint           ring_active_edge = NEVER;
  longint           ring_first_reset_edge = 2;
  logic [63:0]      frame_bytes = '0;
  int               frame_count = 0;
  longint           frame_edge = 0;
  ring_frame_t      ring_frames [$];
  realtime          ring_edge_ns = 0;        // time of ring edge ring_edge

  // strobe transitions, logged for the status age round
  realtime          strobe_times [$];
  bit               strobe_log = 1'b0;

  // neighbor slices, their transfers kept by the edge that samples them
  evr_random        link_random;
  longint           plan_edge [2][LINK_PLAN];
  logic [6:0]       plan_row [2][LINK_PLAN];
  logic [15:0]      plan_word [2][LINK_PLAN];
  bit               plan_ignored [2][LINK_PLAN];   // sent in a core reset, which the slice must not take
  longint           link_planned = 0;        // both sides planned up to this sample edge
  longint           link_sent = 0;           // and handed to the model up to this one
  bit               link_running = 1'b0;     // neighbors out of reset
  logic [45:0]      link_held = '0;          // rows and words of the last outgoing transfers
  bit               link_restart = 1'b1;     // neighbors run their pass at the first active edge
  int               link_percent = 30;       // cycles with a write, bursts aside
  int               link_event_percent = 40; // writes of a row with an event in the edge tile
  int               link_burst_percent = 1;  // cycles that start a burst of one write a cycle
  int               link_burst_left [2];
  logic [TILE_ROWS-1:0] link_event_rows = '1;
  longint           link_last_event [2][TILE_ROWS];
  int               link_sweep [2];
  logic [15:0]      link_window = SLICE_REGISTERS_RESET.activity_window;
  longint           link_pass_end = -1;      // sample edge of the neighbors' last pass transfer
  bit               link_aimed = 1'b0;       // neighbors write the tile rows the slice is about to read
  bit               link_flag_aim = 1'b0;    // the next row answered gets a row-127 write on each side
  int               link_aims [5];           // aimed writes by sample edge, read edge - 2 to + 2
  longint           link_transfers = 0;
  longint           link_ignored = 0;

  // edge links of the slice
  row_write_t       row_writes [$];          // row write-backs that the model expects
  logic [15:0]      own_word [2][TILE_ROWS]; // tile-0 and tile-15 words as last written
  bit               own_known [TILE_ROWS];
  slice_registers_t core_settings = SLICE_REGISTERS_RESET;   // as the core has them or will
  longint           last_change_edge = -1;   // a change of the filter settings sent in RUN
  longint           last_write_edge = -10;
  bit               pass_expected = 1'b0;
  int               pass_count = 0;          // writes of the pass running, 0 when none runs
  longint           pass_start = -1;
  logic [15:0]      pass_window;
  logic [15:0]      pass_windows [$];        // windows that the next pass may run under
  longint           pass_window_edges [$];   // and the edges at which they were sent
  bit               pass_first_fits;         // a first pass write that may also be a scrub
  bit               pass_first_scrub;
  logic [15:0]      scrub_window = SLICE_REGISTERS_RESET.activity_window;
  int               last_scrub_row = TILE_ROWS - 1;
  longint           last_scrub_edge = 0;
  longint           out_row_writes = 0;
  longint           out_scrubs = 0;
  longint           out_pass_writes = 0;
  int               passes_seen = 0;

  // BENCH PROCEDURES
  // Kept in a class so that each procedure is compiled once and not copied into every caller.
  class slice_bench;

    localparam int PROBE_ROW = 192;      // pair 1, as column 37 is in the second half
    localparam int PROBE_COLUMN = 37;
    localparam int SILENT_TILE_ROW = 25;
    localparam int EDGE_PROBE_ROW = 194;    // pair 0, next to the row_sel 0 storm rows
    localparam int SETTINGS_GROUP = 50;     // tile rows 100 and 101, kept silent for the settings probes
    localparam int PHASE_SPACING = 17;      // cycles between the scrub phase round's rows
    localparam int STATUS_AGE_READS = 12;

    // CHECK HELPERS
    function void note(string text);
      $display("edge %0d: %s", edge_index, text);
    endfunction

    function void fail(string text);
      $display("ERROR edge %0d: %s", edge_index, text);
      errors++;
      if (errors >= ERROR_LIMIT) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // The scrub run leaves silent every tile row with an odd count of ones, so each group keeps
    // one of its two tile rows busy and every silent tile row differs from busy ones in one bit.
    function bit silent_tile_row(int tile_row);
      return ^7'(tile_row);
    endfunction

    function bit core_in_reset(longint at_edge);
      return at_edge >= core_first_reset_edge && at_edge < core_active_edge;
    endfunction

    function int held_after(longint at_edge);
      int count;
      count = 0;
      foreach (expected[i]) begin
        if (expected[i].write_edge > at_edge) begin
          break;
        end
        count++;
      end
      return count;
    endfunction

    // GRANT CHECKS
    function void check_grants();
      logic [63:0] changed;
      longint grant_edge;

      grant_edge = edge_index - 1;
      if (grant_edge >= test_mode_edge) begin
        if (grant_edge > test_mode_edge && row_grant !== '0) begin
          fail($sformatf("row_grant %h not held low in test mode", row_grant));
        end
        grant_previous = row_grant;
        return;
      end
      if (core_in_reset(grant_edge) || grant_edge < core_first_reset_edge) begin
        if (grant_edge >= core_first_reset_edge && row_grant !== '0) begin
          fail($sformatf("row_grant %h not 0 in a core reset", row_grant));
        end
        grant_previous = row_grant;
        return;
      end
      if ($isunknown(row_grant)) begin
        fail("row_grant unknown");
        return;
      end

      changed = row_grant ^ grant_previous;
      grant_previous = row_grant;
      if (changed == '0) begin
        return;
      end
      if ($countones(changed) != 1) begin
        fail($sformatf("several grants at once: %h", changed));
      end
      grants_seen++;
      last_grant_edge = grant_edge;
      if (quiet_phase) begin
        if (grant_edge < first_grant_allowed) begin
          fail($sformatf("grant at edge %0d before the quiet time ends at %0d", grant_edge, first_grant_allowed));
        end
        note($sformatf("first grant, %0d cycles after the quiet time", grant_edge - first_grant_allowed));
        quiet_phase = 1'b0;
      end
    endfunction

    // ROW CAPTURE
    function void push_expected(slice_event_t word, longint c0, longint write_edge, bit last, bit timed);
      expected_t entry;
      entry.word = word;
      entry.ts = time_at_edge[c0 % 1024];
      entry.c0 = c0;
      entry.write_edge = write_edge;
      entry.last = last;
      entry.timed = timed;
      entry.seen = 1'b0;
      entry.late_wm = 1'b0;
      entry.alternative = word;
      entry.has_alternative = 1'b0;
      entry.may_vanish = 1'b0;
      entry.counted = 1'b1;
      expected.push_back(entry);
    endfunction

    // A half whose edge decision is free. Both outcomes may make an event, or one of them none.
    function void push_free(int half, bit made, longint c0, longint write_edge, bit timed);
      if (made) begin
        push_expected(model.produced[half], c0, write_edge, 1'b0, timed);
        expected[expected.size() - 1].alternative = model.produced_alternative[half];
        expected[expected.size() - 1].has_alternative = model.made_alternative[half];
        expected[expected.size() - 1].may_vanish = !model.made_alternative[half];
      end else begin
        push_expected(model.produced_alternative[half], c0, write_edge, 1'b0, timed);
        expected[expected.size() - 1].may_vanish = 1'b1;
        expected[expected.size() - 1].counted = 1'b0;
      end
    endfunction

    function bit event_matches(expected_t entry, logic [89:0] data);
      return data === 90'(entry.word) || (entry.has_alternative && data === 90'(entry.alternative));
    endfunction

    // The design's choice on a free half, which the status counters follow.
    function void settle_free(bit made, bit counted);
      if (made && !counted) begin
        model.events_written++;
        model.half_rows_dropped--;
      end else if (!made && counted) begin
        model.events_written--;
        model.half_rows_dropped++;
      end
    endfunction

    function void capture_row(longint c0, int group, logic [2:0] sel, logic [127:0] data);
      logic [8:0] row;
      logic [1:0] made;
      longint ts;
      bit timed;
      longint write_edge;
      longint finish;
      int pushed;

      row = {6'(group), sel};
      ts = time_at_edge[c0 % 1024];
      timed = held_after(c0) == 0 && expected.size() == 0 && sev_ready === 1'b1;
      link_flush(c0 + READ_EDGE);
      made = model.filter_row_at(row, data, ts, c0 + READ_EDGE);
      rows_captured++;
      if (model.issued != 2'b00) begin
        row_write_t write;
        write.write_edge = c0 + WRITE_EDGE;
        write.row = row[8:2];
        model.edge_words(int'(row[8:2]), ts, write.word[MIRROR_WEST], write.word[MIRROR_EAST]);
        row_writes.push_back(write);
      end
      if (row == PROBE_ROW) begin
        probe_results.push_back(made != 2'b00);
      end
      if (row >= watch_first && row <= watch_last) begin
        watch_results.push_back(made != 2'b00);
        watch_ts = ts;
        watch_kept = '0;
        for (int half = 0; half < 2; half++) begin
          if (made[half]) begin
            watch_kept[32 * half +: 32] = model.produced[half].on | model.produced[half].off;
          end
        end
      end
      if (row / 4 == SILENT_TILE_ROW) begin
        silent_results.push_back(made != 2'b00);
        note($sformatf("row %0d of the silent tile row at ts %0d", row, ts));
      end else if (row % 4 == 0 && silent_tile_row(row / 4) && data != '0) begin
        late_silent_rows++;
        late_silent_kept += int'(made != 2'b00);
      end

      write_edge = c0 + LATENCY_FIRST_HALF;
      finish = c0;
      pushed = expected.size();
      for (int half = 0; half < 2; half++) begin
        if (model.issued[half]) begin
          finish = write_edge;
          if (model.free_half[half]) begin
            push_free(half, made[half], c0, write_edge, timed);
          end else if (made[half]) begin
            push_expected(model.produced[half], c0, write_edge, 1'b0, timed);
          end
          write_edge = write_edge + (LATENCY_SECOND_HALF - LATENCY_FIRST_HALF);
        end
      end
      if (expected.size() != pushed) begin
        expected[expected.size() - 1].last = 1'b1;
      end
      if (finish > busy_until) begin
        busy_until = finish;
      end
    endfunction

    // A changed filter setting lands at most CROSSING_RING_CYCLES after its last byte, well inside
    // INIT_CYCLES, and the pass that it starts holds every grant for INIT_CYCLES. Rows granted up to
    // the last byte plus INIT_CYCLES are therefore filtered under the old settings and later ones
    // under the new settings.
    function void apply_settings(longint grant_edge);
      if (settings_pending && grant_edge >= settings_edge + INIT_CYCLES) begin
        if (model.load(settings_next)) begin
          note("filter settings changed, history cleared");
        end
        settings_pending = 1'b0;
      end
    endfunction

    // A strobe transition that the slice sees but must not capture.
    function void drop_strobe(longint toggle_edge);
      longint c0;
      c0 = toggle_edge + 2;
      if (c0 + 1 >= core_active_edge) begin
        strobes_expected++;
      end
      if (quiet_phase && c0 < first_grant_allowed && c0 + QUIET_AFTER_TRANSITION > first_grant_allowed) begin
        first_grant_allowed = c0 + QUIET_AFTER_TRANSITION;
      end
    endfunction

    function void take_answers();
      while (die.answers.size() != 0 && die.answers[0].toggle_edge + 2 <= edge_index) begin
        longint c0;
        bit captured;
        c0 = die.answers[0].toggle_edge + 2;
        captured = !die.answers[0].stray
                   && !die.answers[0].reset_fall
                   && die.answers[0].grant_edge >= core_active_edge
                   && !core_in_reset(c0);
        if (captured) begin
          apply_settings(die.answers[0].grant_edge);
          capture_row(c0, die.answers[0].group, die.answers[0].sel, die.answers[0].data);
        end else begin
          drop_strobe(die.answers[0].toggle_edge);
        end
        void'(die.answers.pop_front());
      end
    endfunction

    // EVENT PORT CHECKS
    function void check_port();
      longint sample_edge;
      longint wm;
      bit in_reset;
      int held;

      sample_edge = edge_index - 1;
      in_reset = core_in_reset(sample_edge) || core_in_reset(edge_index);
      if (edge_index <= core_first_reset_edge) begin
        return;
      end

      // reset values
      if (in_reset) begin
        if (core_in_reset(sample_edge)) begin
          if (sev_valid !== 1'b0) begin
            fail("sev_valid not low in a core reset");
          end
          if (sev_wm !== 16'd0) begin
            fail($sformatf("sev_wm %h not 0 in a core reset", sev_wm));
          end
        end
        stalled = 1'b0;
        previous_wm = -1;
        return;
      end
      if ($isunknown(sev_valid) || $isunknown(sev_wm) || (sev_valid === 1'b1 && $isunknown(sev_data))) begin
        fail("event port unknown after reset");
        return;
      end

      // A free half with no event in one outcome is found missing once it would be on the port.
      while (expected.size() != 0 && expected[0].may_vanish && expected[0].write_edge <= sample_edge
             && (expected[0].write_edge < sample_edge || last_transfer_edge < sample_edge)
             && !(sev_valid === 1'b1 && event_matches(expected[0], sev_data))) begin
        settle_free(1'b0, expected[0].counted);
        void'(expected.pop_front());
      end

      // watermark
      wm = unwrap_time(sev_wm, time_at_edge[edge_index % 1024]);
      if (expected.size() != 0 && wm > expected[0].ts && !expected[0].late_wm && !expected[0].may_vanish) begin
        fail($sformatf("sev_wm %0d later than undelivered event ts %0d (%s)",
                       wm, expected[0].ts, event_text(expected[0].word)));
        expected[0].late_wm = 1'b1;
      end
      if (previous_wm >= 0 && wm < previous_wm) begin
        fail($sformatf("sev_wm went back from %0d to %0d", previous_wm, wm));
      end
      if (idle_since <= edge_index - 3 && edge_index >= core_active_edge + 3) begin
        bit recent;
        recent = 1'b0;
        for (int back = 0; back <= 3; back++) begin
          if (wm == time_at_edge[(edge_index - back) % 1024]) begin
            recent = 1'b1;
          end
        end
        if (!recent) begin
          fail($sformatf("idle sev_wm %0d is not a recent time_now (%0d)", wm, time_at_edge[edge_index % 1024]));
        end
      end
      previous_wm = wm;

      // valid stays with its data until taken
      if (stalled && (sev_valid !== 1'b1 || sev_data !== stalled_data)) begin
        fail("sev_valid or sev_data changed before the transfer");
      end
      stalled = sev_valid === 1'b1 && sev_ready !== 1'b1;
      stalled_data = sev_data;

      // an event reaching an empty port shows right after its write edge
      if (expected.size() != 0 && expected[0].write_edge == sample_edge && last_transfer_edge < sample_edge) begin
        if (sev_valid !== 1'b1 || !event_matches(expected[0], sev_data)) begin
          fail($sformatf("event not on sev_* after its write edge: %s", event_text(expected[0].word)));
        end
      end

      if (sev_valid === 1'b1) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected event %s", event_text(slice_event_t'(sev_data))));
          if (sev_ready === 1'b1) begin
            last_transfer_edge = edge_index;
          end
          return;
        end
        if (expected[0].write_edge > sample_edge) begin
          fail($sformatf("event on sev_* before its write edge %0d: %s",
                         expected[0].write_edge, event_text(expected[0].word)));
        end
        if (event_matches(expected[0], sev_data) && !expected[0].seen) begin
          expected[0].seen = 1'b1;
          if (expected[0].last && expected[0].timed) begin
            int latency;
            latency = int'(sample_edge - expected[0].c0);
            timed_rows++;
            if (latency > worst_latency) begin
              worst_latency = latency;
            end
          end
        end
        if (sev_ready === 1'b1) begin
          if (!event_matches(expected[0], sev_data)) begin
            fail($sformatf("event mismatch: seen %s, expected %s",
                           event_text(slice_event_t'(sev_data)), event_text(expected[0].word)));
          end else if (expected[0].may_vanish) begin
            settle_free(1'b1, expected[0].counted);
          end
          void'(expected.pop_front());
          transfers++;
          last_transfer_edge = edge_index;
          if (edge_index > window_start && edge_index <= window_end) begin
            window_transfers++;
          end
        end
      end

      held = held_after(edge_index);
      if (held > held_peak) begin
        held_peak = held;
      end
      if (held > FIFO_DEPTH + 1 && !overfull) begin
        fail($sformatf("%0d events held, more than the FIFO depth %0d and the output register", held, FIFO_DEPTH));
      end
      overfull = held > FIFO_DEPTH + 1;
    endfunction

    function void track_idle();
      if (expected.size() == 0 && edge_index >= busy_until) begin
        if (idle_since == NEVER) begin
          idle_since = edge_index;
        end
      end else begin
        idle_since = NEVER;
      end
    endfunction

    // EDGE PROCESS
    function void clock_edge();
      edge_index = edge_index + 1;
      time_at_edge[edge_index % 1024] = time_abs;

      check_grants();
      check_port();
      check_links();
      link_edge();
      take_answers();
      track_idle();

      if (edge_index > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
      if (sev_ready === 1'b1 && expected.size() != 0 && !core_in_reset(edge_index)
          && edge_index - last_transfer_edge > STALL_LIMIT && edge_index - expected[0].write_edge > STALL_LIMIT) begin
        fail($sformatf("no event delivered for %0d cycles, next %s", STALL_LIMIT, event_text(expected[0].word)));
        $display("BENCH FAIL");
        $finish;
      end

    endfunction

    function void tick();
      tick_count++;
      if (tick_count >= tick_cycles) begin
        tick_count = 0;
        time_abs++;
      end
    endfunction

    // RING MONITOR
    function bit ring_in_reset(longint at_edge);
      return at_edge >= ring_first_reset_edge && at_edge < ring_active_edge;
    endfunction

    function void ring_sample();
      longint sample;
      sample = ring_edge + 1;
      if (ring_in_reset(ring_edge) || ring_edge < ring_first_reset_edge) begin
        if (ring_in_reset(ring_edge) && ring_out_frame !== 1'b0) begin
          fail($sformatf("ring_out_frame not low in a ring reset (ring edge %0d)", ring_edge));
        end
        frame_count = 0;
      end else if ($isunknown(ring_out_frame)) begin
        fail($sformatf("ring_out_frame unknown (ring edge %0d)", ring_edge));
      end else if (ring_out_frame) begin
        if (frame_count == 0) begin
          frame_edge = sample;
          frame_bytes = '0;
        end
        frame_bytes = {frame_bytes[55:0], ring_out_data};
        frame_count++;
      end else if (frame_count != 0) begin
        ring_frame_t frame;
        frame.bytes = frame_bytes;
        frame.count = frame_count;
        frame.first_edge = frame_edge;
        ring_frames.push_back(frame);
        frame_count = 0;
      end
    endfunction

    // NEIGHBOR SLICES
    function void plan(int side, longint sample_edge, int tile_row, logic [15:0] word, bit ignored);
      int slot;
      slot = int'(sample_edge % LINK_PLAN);
      plan_edge[side][slot] = sample_edge;
      plan_row[side][slot] = 7'(tile_row);
      plan_word[side][slot] = word;
      plan_ignored[side][slot] = ignored;
    endfunction

    function bit planned(int side, longint sample_edge);
      return plan_edge[side][int'(sample_edge % LINK_PLAN)] == sample_edge;
    endfunction

    // Drops every transfer planned for this sample edge or later.
    function void unplan(longint from);
      for (longint sample = from; sample <= link_planned + 2 * LINK_LEAD; sample++) begin
        for (int side = 0; side < 2; side++) begin
          if (planned(side, sample)) begin
            plan_edge[side][int'(sample % LINK_PLAN)] = -1;
          end
        end
      end
    endfunction

    // A neighbor's edge-tile word as its write-back or scrubber leaves it.
    function logic [15:0] neighbor_word(int side, int tile_row, bit hit);
      if (hit) begin
        link_last_event[side][tile_row] = time_abs;
      end
      if (time_abs - link_last_event[side][tile_row] < longint'(link_window)) begin
        return 16'(link_last_event[side][tile_row]);
      end
      return 16'(time_abs - longint'(link_window));
    endfunction

    // Both neighbors' initialization passes, from the given sample edge on.
    function void neighbor_pass(longint from);
      for (int side = 0; side < 2; side++) begin
        for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++) begin
          link_last_event[side][tile_row] = -(longint'(1) << 48);
        end
        for (int i = 0; i < 2 * TILE_ROWS; i++) begin
          plan(side, from + i, i % TILE_ROWS, 16'(time_abs - longint'(link_window)), 1'b0);
        end
        link_burst_left[side] = 0;
      end
      link_pass_end = from + 2 * TILE_ROWS - 1;
      if (link_planned < link_pass_end) begin
        link_planned = link_pass_end;
      end
    endfunction

    // Writes of a running neighbor: rows with and without an event in the edge tile, its scrubber's
    // sweep, and now and then a burst at one write a cycle.
    function void neighbor_write(int side, longint sample_edge);
      int tile_row;
      bit hit;
      if (planned(side, sample_edge)) begin
        return;
      end
      if (link_burst_left[side] > 0) begin
        link_burst_left[side]--;
      end else if (link_random.chance(link_burst_percent)) begin
        link_burst_left[side] = 3 + link_random.below(30);
      end else if (!link_random.chance(link_percent)) begin
        return;
      end
      if (link_random.chance(link_event_percent)) begin
        tile_row = link_random.below(TILE_ROWS);
        hit = link_event_rows[tile_row];
      end else begin
        tile_row = link_sweep[side];
        link_sweep[side] = (link_sweep[side] + 1) % TILE_ROWS;
        hit = 1'b0;
      end
      plan(side, sample_edge, tile_row, neighbor_word(side, tile_row, hit), 1'b0);
    endfunction

    // A row answered at the last edge gets, for each edge tile with a pixel, a neighbor event in its
    // tile row sampled from two edges before its read (seen) to two after (not yet seen). The
    // middle two are free.
    function void aim_writes();
      foreach (die.answers[i]) begin
        longint read;
        int tile_row;
        if (die.answers[i].toggle_edge != edge_index - 1 || die.answers[i].stray || die.answers[i].reset_fall) begin
          continue;
        end
        read = die.answers[i].toggle_edge + 2 + READ_EDGE;
        tile_row = (8 * die.answers[i].group + int'(die.answers[i].sel)) / 4;
        if (link_flag_aim) begin
          // seen two edges before the read on the west, on the read edge itself (free) on the east
          plan(MIRROR_WEST, read - 2, TILE_ROWS - 1, neighbor_word(MIRROR_WEST, TILE_ROWS - 1, 1'b1), 1'b0);
          plan(MIRROR_EAST, read, TILE_ROWS - 1, neighbor_word(MIRROR_EAST, TILE_ROWS - 1, 1'b1), 1'b0);
          link_flag_aim = 1'b0;
          note($sformatf("row-127 writes sampled at edges %0d and %0d, tile row %0d read at %0d", read - 2, read, tile_row, read));
          continue;
        end
        for (int side = 0; side < 2; side++) begin
          bit edge_pixels;
          int offset;
          edge_pixels = (side == MIRROR_WEST) ? die.answers[i].data[7:0] != '0 : die.answers[i].data[127:120] != '0;
          offset = link_random.below(5) - 2;
          if (edge_pixels && link_random.chance(80) && read + offset > link_sent && read + offset > link_pass_end) begin
            plan(side, read + offset, tile_row, neighbor_word(side, tile_row, 1'b1), 1'b0);
            link_aims[offset + 2]++;
          end
        end
      end
    endfunction

    // Hands the planned transfers up to a sample edge to the model, in order.
    function void link_flush(longint upto);
      if (upto > link_planned) begin
        upto = link_planned;
      end
      for (longint sample = link_sent + 1; sample <= upto; sample++) begin
        for (int side = 0; side < 2; side++) begin
          int slot;
          slot = int'(sample % LINK_PLAN);
          if (plan_edge[side][slot] != sample) begin
            continue;
          end
          if (plan_ignored[side][slot]) begin
            link_ignored++;
          end else begin
            model.mirror_send(side, sample, plan_row[side][slot], plan_word[side][slot]);
            link_transfers++;
          end
        end
      end
      if (upto > link_sent) begin
        link_sent = upto;
      end
    endfunction

    function void link_edge();
      while (link_planned < edge_index + LINK_LEAD) begin
        link_planned++;
        if (link_running) begin
          for (int side = 0; side < 2; side++) begin
            neighbor_write(side, link_planned);
          end
        end
      end
      if (link_aimed || link_flag_aim) begin
        aim_writes();
      end
      link_flush(edge_index + 1);
    endfunction

    // A core reset resets the neighbors with the slice. The transfer in flight at its first edge
    // is the last one sent.
    function void links_reset();
      longint first;
      first = core_first_reset_edge;
      link_running = 1'b0;
      unplan(first + 1);
      model.mirror_reset(first);
      if (link_sent < first) begin
        link_sent = first;
      end
      model.set_edge_free(LATEST_READ, -1);
      while (row_writes.size() != 0 && row_writes[row_writes.size() - 1].write_edge >= first - 1) begin
        void'(row_writes.pop_back());
      end
      pass_count = 0;
      pass_expected = 1'b1;
      add_pass_window(SLICE_REGISTERS_RESET.activity_window);
    endfunction

    // After the reset the neighbors run their passes from the first active edge on. The slice's
    // own pass can start under the reset values, or under a copy held from before the reset,
    // before the resend loads the written ones and restarts it.
    function void links_restart();
      add_pass_window(shadow.activity_window);
      core_settings = shadow;
      link_window = shadow.activity_window;
      last_scrub_row = TILE_ROWS - 1;
      last_scrub_edge = core_active_edge - 2;
      if (link_restart) begin
        if (core_active_edge <= link_sent && !test_mode_request) begin
          fail($sformatf("neighbor passes planned after the first active edge %0d", core_active_edge));
        end
        neighbor_pass((core_active_edge > link_sent) ? core_active_edge : link_sent + 1);
        link_running = 1'b1;
      end
    endfunction

    // A write of the filter settings in RUN starts a pass in the slice and in both neighbors, and
    // the edge decisions are free until both passes have been seen.
    function void settings_sent(slice_registers_t next);
      bit changed;
      changed = next.refractory != core_settings.refractory || next.activity_window != core_settings.activity_window;
      core_settings = next;
      if (!changed) begin
        return;
      end
      add_pass_window(next.activity_window);
      if (core_active_edge == NEVER || core_in_reset(edge_index)) begin
        return;
      end
      last_change_edge = edge_index;
      pass_expected = 1'b1;
      link_window = next.activity_window;
      if (link_running) begin
        neighbor_pass(link_planned + 1);
      end
      if (model.edge_free_to != LATEST_READ) begin
        model.set_edge_free(edge_index, LATEST_READ);
      end
    endfunction

    // SLICE LINKS
    function void add_pass_window(logic [15:0] window);
      pass_windows.push_back(window);
      pass_window_edges.push_back(edge_index);
    endfunction

    // Pass writes use the time of one of the few edges before them. Just after the first active
    // edge that can still be the time register's reset value, 0.
    function bit expired_fits(logic [15:0] word, longint write_edge, logic [15:0] window);
      if (write_edge <= core_active_edge + 6 && word == 16'(-longint'(window))) begin
        return 1'b1;
      end
      for (longint at = write_edge - 6; at <= write_edge + 1; at++) begin
        if (at >= 0 && word == 16'(time_at_edge[at % 1024] - longint'(window))) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A scrub keeps a word inside the window and rewrites any other to exactly expired, at the
    // slice's time of a few edges before the write. In the slot of a row's second half that time
    // is the row's ts, taken at c0, five edges before the write.
    function bit scrub_fits(int side, int tile_row, logic [15:0] word, longint write_edge);
      logic [15:0] stored;
      if (!own_known[tile_row]) begin
        return 1'b0;
      end
      stored = own_word[side][tile_row];
      for (longint at = write_edge - 6; at <= write_edge + 1; at++) begin
        longint now;
        now = time_at_edge[at % 1024];
        if (word_recent(stored, now, scrub_window) ? word == stored : word == 16'(now - longint'(scrub_window))) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void store(logic [6:0] tile_row, logic [15:0] words [2], longint write_edge);
      own_word[MIRROR_WEST][tile_row] = words[MIRROR_WEST];
      own_word[MIRROR_EAST][tile_row] = words[MIRROR_EAST];
      own_known[tile_row] = 1'b1;
      last_write_edge = write_edge;
    endfunction

    // The pointer moves up by at most one entry a cycle.
    function void scrub_order(logic [6:0] tile_row, longint write_edge);
      int distance;
      distance = (int'(tile_row) - last_scrub_row + TILE_ROWS) % TILE_ROWS;
      if (distance == 0) begin
        distance = TILE_ROWS;
      end
      if (longint'(distance) > write_edge - last_scrub_edge + 2) begin
        fail($sformatf("scrub of tile row %0d at edge %0d, %0d entries on from tile row %0d scrubbed at edge %0d",
                       tile_row, write_edge, distance, last_scrub_row, last_scrub_edge));
      end
      last_scrub_row = int'(tile_row);
      last_scrub_edge = write_edge;
      out_scrubs++;
    endfunction

    function void pass_done(longint write_edge);
      longint last_free;
      passes_seen++;
      pass_count = 0;
      scrub_window = pass_window;
      // A window sent well before the pass began has landed.
      for (int i = pass_windows.size() - 1; i >= 0; i--) begin
        if (pass_window_edges[i] < pass_start - 300 && pass_windows[i] != pass_window) begin
          pass_windows.delete(i);
          pass_window_edges.delete(i);
        end
      end
      pass_expected = last_change_edge > pass_start || pass_window != core_settings.activity_window;
      if (!pass_expected && model.edge_free_to == LATEST_READ) begin
        last_free = ((write_edge > link_pass_end - 1) ? write_edge : link_pass_end - 1) + NEIGHBOR_SEEN;
        model.set_edge_free(model.edge_free_from, last_free);
        note($sformatf("edge decisions free from edge %0d to %0d", model.edge_free_from, last_free));
      end
    endfunction

    // A pass cut short. A lone write of entry 0 was its scrub, and a change landing can restart
    // a pass after a gap.
    function void pass_stopped();
      if (pass_count == 1 && pass_first_scrub) begin
        out_pass_writes--;
        scrub_order(7'd0, pass_start);
      end else if (last_change_edge > pass_start - 400) begin
        note($sformatf("pass stopped after %0d writes at edge %0d, a settings change may have landed", pass_count, last_write_edge));
      end else begin
        fail($sformatf("initialization pass stopped after %0d writes at edge %0d", pass_count, last_write_edge));
      end
      pass_count = 0;
    endfunction

    // Both out-links after each edge W: the row write-backs that the model expects at W, and
    // otherwise a pass write or a scrub rewrite of the slice's own words.
    function void check_links();
      longint write_edge;
      logic valid;
      logic [6:0] tile_row;
      logic [15:0] words [2];

      write_edge = edge_index - 1;
      if (edge_index <= core_first_reset_edge || (core_in_reset(edge_index) && !core_in_reset(write_edge))) begin
        return;
      end
      if (core_in_reset(write_edge)) begin
        if (edge_west_out_valid !== 1'b0 || edge_east_out_valid !== 1'b0) begin
          fail("link valid not low in a core reset");
        end
        if ({edge_west_out_row, edge_east_out_row, edge_west_out_word, edge_east_out_word} !== '0) begin
          fail($sformatf("links carry tile rows %h and %h, words %h and %h in a core reset",
                         edge_west_out_row, edge_east_out_row, edge_west_out_word, edge_east_out_word));
        end
        link_held = '0;
        return;
      end
      valid = edge_west_out_valid;
      tile_row = edge_west_out_row;
      words[MIRROR_WEST] = edge_west_out_word;
      words[MIRROR_EAST] = edge_east_out_word;
      if ($isunknown({edge_west_out_valid, edge_east_out_valid}) || edge_east_out_valid !== valid) begin
        fail($sformatf("link valids west %b and east %b after edge %0d", edge_west_out_valid, edge_east_out_valid, write_edge));
        return;
      end
      if (valid && ($isunknown({edge_west_out_row, edge_east_out_row, words[0], words[1]}) || edge_east_out_row !== tile_row)) begin
        fail($sformatf("links carry tile rows %h and %h, words %h and %h after edge %0d",
                       edge_west_out_row, edge_east_out_row, words[0], words[1], write_edge));
        return;
      end

      // between transfers each link holds its last one, or 0 from a core reset on
      if (!valid && {edge_west_out_row, edge_east_out_row, edge_west_out_word, edge_east_out_word} !== link_held) begin
        fail($sformatf("idle links carry tile rows %h and %h, words %h and %h after edge %0d, not their last transfer's %h",
                       edge_west_out_row, edge_east_out_row, edge_west_out_word, edge_east_out_word, write_edge, link_held));
      end
      link_held = {edge_west_out_row, edge_east_out_row, edge_west_out_word, edge_east_out_word};

      // row write-backs
      while (row_writes.size() != 0 && row_writes[0].write_edge < write_edge) begin
        fail($sformatf("row write-back of tile row %0d at edge %0d was not checked", row_writes[0].row, row_writes[0].write_edge));
        void'(row_writes.pop_front());
      end
      if (row_writes.size() != 0 && row_writes[0].write_edge == write_edge) begin
        row_write_t expected_write;
        expected_write = row_writes.pop_front();
        if (pass_count != 0) begin
          pass_stopped();
        end
        if (!valid) begin
          fail($sformatf("row write-back of tile row %0d at edge %0d not on the links", expected_write.row, write_edge));
        end else if (tile_row != expected_write.row || words[MIRROR_WEST] != expected_write.word[MIRROR_WEST]
                     || words[MIRROR_EAST] != expected_write.word[MIRROR_EAST]) begin
          fail($sformatf("row write-back at edge %0d: links carry tile row %0d, words %h west and %h east; expected tile row %0d, %h and %h",
                         write_edge, tile_row, words[MIRROR_WEST], words[MIRROR_EAST], expected_write.row,
                         expected_write.word[MIRROR_WEST], expected_write.word[MIRROR_EAST]));
        end else begin
          out_row_writes++;
        end
        store(expected_write.row, expected_write.word, write_edge);
        return;
      end
      if (!valid) begin
        if (pass_count != 0) begin
          pass_stopped();
        end
        return;
      end

      // initialization pass
      if (pass_count != 0 && write_edge == last_write_edge + 1 && tile_row == 7'(pass_count % TILE_ROWS)) begin
        if (pass_count == 1 && !pass_first_fits) begin
          fail($sformatf("pass from edge %0d began with words %h and %h, not expired", pass_start,
                         own_word[MIRROR_WEST][0], own_word[MIRROR_EAST][0]));
        end
        if (!expired_fits(words[MIRROR_WEST], write_edge, pass_window) || !expired_fits(words[MIRROR_EAST], write_edge, pass_window)) begin
          fail($sformatf("pass write of tile row %0d at edge %0d carries %h and %h, not %0d ticks before the time",
                         tile_row, write_edge, words[MIRROR_WEST], words[MIRROR_EAST], pass_window));
        end
        pass_count++;
        out_pass_writes++;
        store(tile_row, words, write_edge);
        if (pass_count == 2 * TILE_ROWS) begin
          pass_done(write_edge);
        end
        return;
      end
      if (pass_count != 0 && !(pass_expected && tile_row == 7'd0 && write_edge == last_write_edge + 1)) begin
        pass_stopped();
      end
      if (pass_expected && tile_row == 7'd0) begin
        if (pass_count != 0) begin
          note($sformatf("pass restarts at edge %0d after %0d writes", write_edge, pass_count));
        end
        pass_first_fits = 1'b0;
        for (int i = pass_windows.size() - 1; i >= 0 && !pass_first_fits; i--) begin
          if (expired_fits(words[MIRROR_WEST], write_edge, pass_windows[i]) && expired_fits(words[MIRROR_EAST], write_edge, pass_windows[i])) begin
            pass_first_fits = 1'b1;
            pass_window = pass_windows[i];
          end
        end
        pass_first_scrub = pass_count == 0 && write_edge - last_write_edge >= 2
                           && scrub_fits(MIRROR_WEST, 0, words[MIRROR_WEST], write_edge)
                           && scrub_fits(MIRROR_EAST, 0, words[MIRROR_EAST], write_edge);
        if (!pass_first_fits && !pass_first_scrub) begin
          fail($sformatf("write of tile row 0 at edge %0d carries %h and %h, neither a pass write nor a scrub",
                         write_edge, words[MIRROR_WEST], words[MIRROR_EAST]));
        end
        pass_count = 1;
        pass_start = write_edge;
        out_pass_writes++;
        store(tile_row, words, write_edge);
        return;
      end

      // scrub
      if (write_edge - last_write_edge < 2) begin
        fail($sformatf("scrub write at edge %0d follows the write at edge %0d", write_edge, last_write_edge));
      end
      for (int side = 0; side < 2; side++) begin
        if (!scrub_fits(side, int'(tile_row), words[side], write_edge)) begin
          fail($sformatf("%s link carries %h for tile row %0d at edge %0d: no row write-back, and no scrub of %h under window %0d",
                         side_name(side), words[side], tile_row, write_edge, own_word[side][tile_row], scrub_window));
        end
      end
      scrub_order(tile_row, write_edge);
      store(tile_row, words, write_edge);
    endfunction

    // WAITS
    task cycles(int count);
      repeat (count) @(posedge clk);
      #(offset_ns);
    endtask

    task ring_cycles(int count);
      repeat (count) @(posedge ring_clk);
      #(RING_OFFSET_NS);
    endtask

    // RING MASTER
    // Drives count bytes from the top of bytes, one per ring cycle, and returns the edge that samples byte 0.
    task ring_drive(logic [63:0] bytes, int count, output longint first_edge);
      @(posedge ring_clk);
      #(RING_OFFSET_NS);
      first_edge = ring_edge + 2;
      for (int i = 0; i < count; i++) begin
        ring_next_frame = 1'b1;
        ring_next_data = bytes[8 * (count - 1 - i) +: 8];
        ring_cycles(1);
      end
      ring_next_frame = 1'b0;
      ring_next_data = '0;
    endtask

    task ring_exchange(logic [63:0] bytes, int count, output logic [63:0] reply);
      longint first_edge;
      int waited;
      ring_drive(bytes, count, first_edge);
      waited = 0;
      while (ring_frames.size() == 0 && waited < 20) begin
        ring_cycles(1);
        waited++;
      end
      reply = '0;
      if (ring_frames.size() == 0) begin
        fail($sformatf("no ring reply to %h", bytes));
        return;
      end
      if (ring_frames[0].count != count) begin
        fail($sformatf("ring reply of %0d bytes to a %0d-byte frame", ring_frames[0].count, count));
      end
      if (ring_frames[0].first_edge != first_edge + 1) begin
        fail($sformatf("ring reply after %0d cycles, not one", ring_frames[0].first_edge - first_edge));
      end
      reply = ring_frames[0].bytes;
      void'(ring_frames.pop_front());
      ring_cycles(1);
    endtask

    task ring_access(logic [7:0] hop, logic write, logic [6:0] address, logic [15:0] data,
                     output logic [15:0] result);
      logic [31:0] packet;
      logic [63:0] reply;
      packet = ring_packet(hop, write, address, data);
      ring_exchange({32'd0, packet}, 4, reply);
      result = reply[15:0];
      if (reply[31:24] !== hop - 8'd1) begin
        fail($sformatf("ring hop %h came back as %h", hop, reply[31:24]));
      end
      if (reply[23:16] !== packet[23:16]) begin
        fail($sformatf("ring byte 1 %h came back as %h", packet[23:16], reply[23:16]));
      end
      if ((write || hop != 8'd0) && reply[15:0] !== data) begin
        fail($sformatf("ring data %h of a forwarded or written packet came back as %h", data, reply[15:0]));
      end
    endtask

    // Writes with one idle cycle between them, so that later ones meet the crossing of earlier ones.
    task ring_write_burst(logic [6:0] address, logic [15:0] values [$]);
      longint first_edge;
      int waited;
      foreach (values[i]) begin
        settings_sent(slice_register_write(shadow, address, values[i]));
        ring_drive({32'd0, ring_packet(8'd0, 1'b1, address, values[i])}, 4, first_edge);
        shadow = slice_register_write(shadow, address, values[i]);
      end
      waited = 0;
      while (ring_frames.size() < values.size() && waited < 20) begin
        ring_cycles(1);
        waited++;
      end
      if (ring_frames.size() != values.size()) begin
        fail($sformatf("%0d ring replies to %0d writes", ring_frames.size(), values.size()));
      end
      foreach (ring_frames[i]) begin
        if (i < values.size() && ring_frames[i].bytes[31:0] !== ring_packet(8'hFF, 1'b1, address, values[i])) begin
          fail($sformatf("reply %h to a write of %h", ring_frames[i].bytes[31:0], values[i]));
        end
      end
      ring_frames.delete();
      ring_cycles(1);
    endtask

    task ring_write(logic [6:0] address, logic [15:0] data);
      logic [15:0] result;
      settings_sent(slice_register_write(shadow, address, data));
      ring_access(8'd0, 1'b1, address, data, result);
      shadow = slice_register_write(shadow, address, data);
    endtask

    task ring_read(logic [6:0] address, output logic [15:0] data);
      ring_access(8'd0, 1'b0, address, 16'd0, data);
    endtask

    task expect_register(logic [6:0] address, logic [15:0] value);
      logic [15:0] data;
      ring_read(address, data);
      if (data !== value) begin
        fail($sformatf("register %h reads %h, expected %h", address, data, value));
      end
    endtask

    task expect_reset_values();
      expect_register(REG_CONTROL, SLICE_REGISTERS_RESET.control);
      expect_register(REG_REFRACTORY, SLICE_REGISTERS_RESET.refractory);
      expect_register(REG_ACTIVITY_WINDOW, SLICE_REGISTERS_RESET.activity_window);
      expect_register(REG_RESERVED, 16'h0000);
    endtask

    // The first unused address reads 0 and keeps nothing of a write.
    task expect_reserved_ignored();
      ring_write(REG_RESERVED, 16'hFFFF);
      expect_register(REG_RESERVED, 16'h0000);
      expect_register(REG_CONTROL, shadow.control);
      expect_register(REG_REFRACTORY, shadow.refractory);
      expect_register(REG_ACTIVITY_WINDOW, shadow.activity_window);
    endtask

    // Ends a core reset so that the first active edge falls about half a ring cycle before the
    // edge that samples the packet's last byte.
    task write_at_release(logic [6:0] address, logic [15:0] data, logic [7:0] hop = 8'd0);
      longint first_edge;
      logic [31:0] packet;
      int waited;
      packet = ring_packet(hop, 1'b1, address, data);
      settings_sent(slice_register_write(shadow, address, data));
      ring_drive({32'd0, packet}, 4, first_edge);
      shadow = slice_register_write(shadow, address, data);
      core_reset_end();
      waited = 0;
      while (ring_frames.size() == 0 && waited < 20) begin
        ring_cycles(1);
        waited++;
      end
      if (ring_frames.size() == 0 || ring_frames[0].bytes[31:0] !== ring_packet(hop - 8'd1, 1'b1, address, data)) begin
        fail($sformatf("no reply to the write of %h at the end of a core reset", data));
      end
      ring_frames.delete();
      note($sformatf("write of %h sampled at ring edge %0d, first active edge %0d", data, first_edge + 3, core_active_edge));
    endtask

    task write_all(slice_registers_t registers);
      note($sformatf("configuration %h", registers));
      ring_write(REG_CONTROL, registers.control);
      ring_write(REG_REFRACTORY, registers.refractory);
      ring_write(REG_ACTIVITY_WINDOW, registers.activity_window);
    endtask

    // Status reads are exact once the counters have been still for the crossing time.
    task check_status();
      logic [15:0] strobes;
      ring_cycles(CROSSING_RING_CYCLES + 2);
      expect_register(REG_STATUS_EVENTS, 16'(model.events_written));
      expect_register(REG_STATUS_DROPPED, 16'(model.half_rows_dropped));
      strobes = (strobes_expected > 65535) ? 16'hFFFF : 16'(strobes_expected);
      expect_register(REG_STATUS_STROBES, strobes);
      expect_register(REG_STATUS_STATE, 16'h0003);
    endtask

    // RESETS
    task core_reset_begin();
      core_reset_request = 1'b1;
      @(posedge clk);
      #(offset_ns);
      note("core reset");
      core_first_reset_edge = edge_index + 1;
      core_active_edge = NEVER;
      expected.delete();
      busy_until = 0;
      model.clear();
      links_reset();
    endtask

    task core_reset_end();
      core_reset_request = 1'b0;
      @(posedge clk);
      #(offset_ns);
      note("core reset ends");
      core_active_edge = edge_index + (test_mode_request ? 1 : ACTIVE_EDGE);
      first_grant_allowed = core_active_edge + QUIET_CYCLES;
      quiet_phase = 1'b1;
      strobes_expected = 0;
      model.registers = shadow;
      links_restart();
    endtask

    task core_reset_pulse(int length);
      core_reset_begin();
      cycles(length);
      core_reset_end();
    endtask

    // A pulse of rst_n timed in ns. It falls after a rising edge, and the first active edge is the
    // third rising edge after it rises. Returns the grant lines that were high, which the reset
    // clears at its first edge.
    task core_reset_short(real length_ns, output int lines);
      core_pulse_ns = length_ns;
      core_pulse_request = 1'b1;
      @(posedge clk);
      #(offset_ns);
      note($sformatf("core reset of %0.1f ns", length_ns));
      core_first_reset_edge = edge_index + 1;
      core_active_edge = NEVER;
      lines = $countones(row_grant);
      expected.delete();
      busy_until = 0;
      model.clear();
      links_reset();
      wait (!core_pulse_request);
      core_active_edge = die.edge_index + ACTIVE_EDGE;
      first_grant_allowed = core_active_edge + QUIET_CYCLES;
      quiet_phase = 1'b1;
      strobes_expected = 0;
      model.registers = shadow;
      links_restart();
      cycles(1);
    endtask

    task ring_reset_begin();
      ring_reset_request = 1'b1;
      ring_cycles(1);
      note("ring reset");
      ring_first_reset_edge = ring_edge + 1;
      ring_active_edge = NEVER;
      shadow = SLICE_REGISTERS_RESET;
    endtask

    // The neighbors send at every edge across the end of a ring reset, which the links ignore.
    task ring_reset_end();
      if (link_running) begin
        link_burst_left[MIRROR_WEST] = 150;
        link_burst_left[MIRROR_EAST] = 150;
      end
      ring_reset_request = 1'b0;
      ring_cycles(1);
      note("ring reset ends");
      ring_active_edge = ring_edge + (test_mode_request ? 1 : ACTIVE_EDGE);
      ring_frames.delete();
    endtask

    task wait_state_ready();
      logic [15:0] state;
      int tries;
      tries = 0;
      do begin
        ring_read(REG_STATUS_STATE, state);
        tries++;
      end while (state !== 16'h0003 && tries < 60);
      if (state !== 16'h0003) begin
        fail($sformatf("STATUS_STATE stays %h after a core reset", state));
      end
    endtask

    task wait_quiet();
      while (edge_index < first_grant_allowed) begin
        cycles(1);
      end
    endtask

    // Both resets from time 0; the configuration is written while the core is still in reset, so
    // the initialization pass after the resend already uses it.
    task start_up(slice_registers_t registers);
      die.offset_ns = 0.3 * period_ns;
      ring_cycles(3);
      ring_reset_end();
      ring_cycles(4);
      write_all(registers);
      ring_cycles(2);
      core_reset_end();
      model.clear();
      wait_state_ready();
    endtask

    // A filter setting written in RUN, which the model takes with the first row granted after the
    // pass. Returns once the model has it.
    task write_setting(logic [6:0] address, logic [15:0] data, logic [7:0] hop = 8'd0);
      longint first_edge;
      int waited;
      if (settings_pending) begin
        fail("a setting written before the previous one was taken");
      end
      // taken just before the node samples the last byte
      settings_sent(slice_register_write(shadow, address, data));
      ring_drive({32'd0, ring_packet(hop, 1'b1, address, data)}, 4, first_edge);
      settings_edge = edge_index;
      shadow = slice_register_write(shadow, address, data);
      settings_next = shadow;
      settings_pending = 1'b1;
      note($sformatf("register %h written with %h in RUN", address, data));
      waited = 0;
      while (ring_frames.size() == 0 && waited < 20) begin
        ring_cycles(1);
        waited++;
      end
      if (ring_frames.size() == 0 || ring_frames[0].bytes[31:0] !== ring_packet(hop - 8'd1, 1'b1, address, data)) begin
        fail($sformatf("no reply to the write of %h in RUN", data));
      end
      ring_frames.delete();

      // with no row granted since, the pass is over once the grants could have resumed
      waited = 0;
      while (settings_pending && waited < 20000) begin
        if (edge_index >= settings_edge + 2 * INIT_CYCLES && die.grants.size() == 0 && die.answers.size() == 0) begin
          apply_settings(edge_index);
        end
        cycles(1);
        waited++;
      end
      if (settings_pending) begin
        fail("setting written in RUN never taken");
        settings_pending = 1'b0;
      end
    endtask

    // TRAFFIC CONTROL
    // Stops requests, lets every answer land and every event leave.
    task quiesce();
      int waited;
      bit ready_was_random;
      ready_was_random = ready_random;
      ready_random = 1'b0;
      ready_level = 1'b1;
      waited = 0;
      while (die.pending_rows() != 0 && waited < 40000) begin
        cycles(1);
        waited++;
      end
      if (waited >= 40000) begin
        fail($sformatf("%0d rows still waiting for a grant", die.pending_rows()));
      end
      die.set_hold(1'b1);
      cycles(4);
      waited = 0;
      while ((die.grants.size() != 0 || die.answers.size() != 0 || expected.size() != 0
              || edge_index < busy_until + 2) && waited < 20000) begin
        cycles(1);
        waited++;
      end
      if (waited >= 20000) begin
        fail("slice does not drain");
      end
      cycles(4);
      ready_random = ready_was_random;
    endtask

    task run_traffic(int length);
      die.set_hold(1'b0);
      cycles(length);
    endtask

    // With rows waiting, the first grant after a core reset follows the end of the quiet time.
    task expect_prompt_grant();
      while (quiet_phase && edge_index <= first_grant_allowed + PROMPT_GRANT_CYCLES) begin
        cycles(1);
      end
      if (quiet_phase) begin
        fail($sformatf("no grant within %0d cycles of the end of the quiet time at edge %0d",
                       PROMPT_GRANT_CYCLES, first_grant_allowed));
      end
    endtask

    task wait_grants(longint count, int limit);
      int waited;
      waited = 0;
      while (grants_seen < count && waited < limit) begin
        cycles(1);
        waited++;
      end
      if (grants_seen < count) begin
        fail($sformatf("only %0d of %0d grants within %0d cycles", grants_seen, count, limit));
      end
    endtask

    task wait_coarse(longint coarse_tick, int shift);
      while ((time_abs >> shift) < coarse_tick) begin
        cycles(16);
      end
    endtask

    task wait_time(longint ticks);
      while (time_abs < ticks) begin
        cycles(16);
      end
    endtask

    // One row of a watched group, returning once the slice has captured it.
    task fire(int row, logic [127:0] data);
      int count;
      int waited;
      count = watch_results.size();
      push_pixel_row(row, data);
      waited = 0;
      while (watch_results.size() == count && waited < 8000) begin
        cycles(1);
        waited++;
      end
      if (watch_results.size() == count) begin
        fail($sformatf("row %0d not captured", row));
      end
    endtask

    task expect_decisions(string name, string wanted);
      if (decisions(watch_results) != wanted) begin
        fail($sformatf("%s decisions %s, expected %s", name, decisions(watch_results), wanted));
      end
      watch_results.delete();
    endtask

    function logic [127:0] pixel(int column, bit on, bit off);
      logic [127:0] data;
      data = '0;
      data[2 * column] = on;
      data[2 * column + 1] = off;
      return data;
    endfunction

    function void push_pixel_row(int row, logic [127:0] data);
      die.push_row(row / 8, 3'(row % 8), data);
    endfunction

    // Sparse random pixels of random polarity, with the strip-edge tiles well represented.
    function logic [127:0] sparse_row(int pixels);
      logic [127:0] data;
      data = '0;
      for (int i = 0; i < pixels; i++) begin
        int column;
        int polarity;
        case (random.below(4))
          0: column = random.below(4);
          1: column = 60 + random.below(4);
          default: column = random.below(64);
        endcase
        polarity = 1 + random.below(3);
        data[2 * column +: 2] = 2'(polarity);
      end
      return data;
    endfunction

    function slice_registers_t registers_of(logic [15:0] control, logic [15:0] refractory, logic [15:0] window);
      slice_registers_t registers;
      registers.control = control;
      registers.refractory = refractory;
      registers.activity_window = window;
      return registers;
    endfunction

    // TESTS
    task test_smoke();
      tick_cycles = 8;
      watchdog_cycles = 40000;
      die.answer_spread = 4;
      start_up(SLICE_REGISTERS_RESET);

      expect_register(REG_CONTROL, 16'h0003);
      expect_register(REG_REFRACTORY, 16'h0078);
      expect_register(REG_ACTIVITY_WINDOW, 16'h07D0);
      expect_reserved_ignored();
      expect_register(REG_STATUS_STROBES, 16'h0000);

      // a lone pixel, its neighbor, a second row of the tile, a repeat, both halves, an empty row
      push_pixel_row(17, pixel(5, 1, 0));
      push_pixel_row(17, pixel(6, 1, 0));
      push_pixel_row(18, pixel(5, 0, 1));
      push_pixel_row(17, pixel(5, 1, 1));
      push_pixel_row(19, pixel(10, 1, 0) | pixel(40, 0, 1));
      push_pixel_row(19, pixel(11, 1, 0) | pixel(41, 0, 1));
      push_pixel_row(300, '0);
      run_traffic(200);
      quiesce();

      for (int i = 0; i < 200; i++) begin
        push_pixel_row(16 + random.below(32), sparse_row(1 + random.below(6)));
      end
      run_traffic(1000);
      quiesce();
      check_status();
    endtask

    task test_full_rate();
      int figure;
      tick_cycles = 4;
      watchdog_cycles = 60000;
      start_up(registers_of(16'h0000, 16'h0078, 16'h07D0));
      die.answer_cycles = 0;
      die.answer_spread = 0;
      die.density = 30;
      die.full_rate_order = 1'b1;
      die.generate_rows = 1'b1;
      die.generated_rows = '1;
      die.set_hold(1'b0);
      expect_prompt_grant();
      window_start = last_grant_edge + 1000;
      window_end = window_start + 8000;
      cycles(9200);
      figure = int'((1000 * window_transfers) / 8000);
      $display("FIGURE half_rows_per_kcycle %0d", figure);
      if (figure < 500) begin
        fail($sformatf("full rate %0d half-rows per kcycle, below 500", figure));
      end
      die.generate_rows = 1'b0;
      quiesce();
      check_status();
      full_rate_worst_round();
    endtask

    // With row_sel 0 in every row, only even tile rows are visited and only pairs 0 and 1 are used,
    // so the other pairs and half of the activity entries rely on the free slots inside the rows.
    task full_rate_worst_round();
      int figure;
      core_reset_begin();
      cycles(8);
      core_reset_end();
      wait_state_ready();
      die.full_rate_order = 1'b0;
      die.worst_order = 1'b1;
      die.generate_rows = 1'b1;
      die.set_hold(1'b0);
      expect_prompt_grant();
      window_start = last_grant_edge + 1000;
      window_end = window_start + 20000;
      window_transfers = 0;
      cycles(21200);
      figure = int'((1000 * window_transfers) / 20000);
      $display("FIGURE half_rows_per_kcycle_worst %0d", figure);
      if (figure < 500) begin
        fail($sformatf("full rate in the worst row order %0d half-rows per kcycle, below 500", figure));
      end
      die.generate_rows = 1'b0;
      die.worst_order = 1'b0;
      quiesce();
      check_status();
    endtask

    task test_latency();
      tick_cycles = 2;
      watchdog_cycles = 30000;
      start_up(registers_of(16'h0000, 16'h0078, 16'h07D0));
      wait_quiet();
      die.answer_cycles = 4;
      die.answer_spread = 12;
      die.density = 15;
      die.generate_rows = 1'b1;
      die.generated_rows = '1;
      run_traffic(8000);
      die.generate_rows = 1'b0;
      quiesce();
      $display("FIGURE decision_latency_cycles %0d", worst_latency);
      if (timed_rows < 100) begin
        fail($sformatf("latency measured on only %0d rows", timed_rows));
      end
      if (worst_latency > LATENCY_BOUND) begin
        fail($sformatf("decision latency %0d above the bound of %0d", worst_latency, LATENCY_BOUND));
      end
      check_status();
    endtask

    task test_reservation();
      tick_cycles = 2;
      watchdog_cycles = 60000;
      start_up(registers_of(16'h0000, 16'h0078, 16'h07D0));

      // A stalled port takes exactly FIFO_DEPTH / 2 rows of two surviving halves. The last one is
      // granted with FIFO_DEPTH - 3 events stored, and no grant may follow while its second half
      // waits in the decision register (model variant RESERVE_DECISION).
      ready_level = 1'b0;
      die.answer_cycles = 0;
      die.answer_spread = 2;
      die.generate_rows = 1'b1;
      die.generated_rows = '1;
      die.density = 10;
      die.set_hold(1'b0);
      wait_grants(1, 8000);
      cycles(3000);
      if (grants_seen != FIFO_DEPTH / 2) begin
        fail($sformatf("%0d rows granted into a stalled port, expected %0d", grants_seen, FIFO_DEPTH / 2));
      end
      if (held_peak != FIFO_DEPTH) begin
        fail($sformatf("%0d events held at the stall, expected %0d", held_peak, FIFO_DEPTH));
      end

      // short bursts of ready with rows of one or two halves
      die.empty_half_percent = 40;
      ready_percent = 12;
      ready_random = 1'b1;
      cycles(12000);
      ready_percent = 60;
      cycles(4000);
      ready_random = 1'b0;
      die.generate_rows = 1'b0;
      quiesce();
      check_status();
    endtask

    // Reset one cycle after a grant, with the pixel die answering late.
    task late_answer_case(int delay);
      longint grants_before;
      quiesce();
      die.answer_cycles = delay;
      die.answer_spread = 0;
      grants_before = grants_seen;
      die.push_row(5, 3'd3, sparse_row(4));
      die.set_hold(1'b0);
      @(row_grant);
      core_reset_begin();
      die.set_hold(1'b1);
      cycles(4);
      core_reset_end();
      while (die.grants.size() != 0) begin
        cycles(1);
      end
      die.answer_cycles = 1;
      die.answer_spread = 3;
      for (int i = 0; i < 40; i++) begin
        push_pixel_row(random.below(512), sparse_row(1 + random.below(8)));
      end
      run_traffic(100);
      wait_grants(grants_before + 2, 9000);
      cycles(600);
      quiesce();
      check_status();
    endtask

    task test_reset_core();
      slice_registers_t registers;
      tick_cycles = 4;
      watchdog_cycles = 80000;
      registers = registers_of(16'h0003, 16'h0085, 16'd800);
      start_up(registers);
      wait_quiet();
      die.answer_cycles = 0;
      die.answer_spread = 3;
      die.density = 6;
      die.generate_rows = 1'b1;
      die.generated_rows = '1;
      ready_percent = 85;
      ready_random = 1'b1;

      // mid-traffic, short: the grant lines that fall are answered after the reset ends
      run_traffic(2500 + random.below(500));
      core_reset_pulse(8);
      expect_prompt_grant();
      run_traffic(1500);

      // mid-traffic, long enough for every answer to land inside it, then a strobe and a request
      // in the first cycle after the reset ends
      core_reset_begin();
      expect_register(REG_REFRACTORY, shadow.refractory);
      cycles(400);
      core_reset_end();
      while (edge_index < core_active_edge) begin
        cycles(1);
      end
      die.stray_now({random.next(), random.next()});
      expect_prompt_grant();
      run_traffic(1500);
      die.generate_rows = 1'b0;
      ready_random = 1'b0;
      quiesce();
      check_status();

      late_answer_case(20);
      late_answer_case(100);
      late_answer_case(3000);
      short_reset_round();
    endtask

    // Pulses of rst_n of 10 ns, shorter than a ring cycle, in mid-traffic at three phases of
    // ring_clk. Each must be followed by the resend of the configuration, and the grant lines that
    // the reset clears must be answered. The written window (800, not the reset value 2,000) then
    // shows in a neighbor tile 1,000 ticks after an event.
    task short_reset_round();
      int lines;
      int falls;
      int answered_before;
      longint silent_from;
      watchdog_cycles = edge_index + 40000;
      quiesce();
      die.answer_cycles = 0;
      die.answer_spread = 3;
      die.generate_rows = 1'b1;
      die.generated_rows = '1;
      die.generated_rows[8 * SETTINGS_GROUP +: 8] = '0;
      ready_random = 1'b1;
      falls = 0;
      for (int phase = 0; phase < 3; phase++) begin
        run_traffic(1200 + random.below(400));
        @(posedge ring_clk);
        #(1.0 + 6.5 * phase);
        answered_before = die.reset_falls_answered;
        core_reset_short(10.0, lines);
        expect_prompt_grant();
        expect_register(REG_STATUS_STATE, 16'h0003);
        if (die.reset_falls_answered - answered_before != lines) begin
          fail($sformatf("%0d grant lines fell in a short core reset, %0d answered",
                         lines, die.reset_falls_answered - answered_before));
        end
        falls += lines;
        run_traffic(800);
      end
      $display("short core resets: %0d grant lines fell and were answered", falls);
      if (falls == 0) begin
        fail("no grant line was high at any short core reset");
      end
      die.generate_rows = 1'b0;
      ready_random = 1'b0;
      quiesce();

      watch_first = 8 * SETTINGS_GROUP;
      watch_last = watch_first + 7;
      watch_results.delete();
      die.set_hold(1'b0);
      fire(8 * SETTINGS_GROUP, pixel(20, 1, 0));
      silent_from = watch_ts;
      wait_time(silent_from + 1000);
      fire(8 * SETTINGS_GROUP + 1, pixel(24, 0, 1));
      expect_decisions("resent window", "00");
      quiesce();
      check_status();
    endtask

    task test_reset_ring();
      slice_registers_t registers;
      logic [63:0] reply;
      tick_cycles = 4;
      watchdog_cycles = 60000;
      registers = registers_of(16'h0003, 16'h0085, 16'd800);
      start_up(registers);
      wait_quiet();
      die.answer_cycles = 0;
      die.answer_spread = 3;
      die.density = 6;
      die.generate_rows = 1'b1;
      die.generated_rows = '1;
      ready_percent = 85;
      ready_random = 1'b1;
      run_traffic(2000);

      // odd number of writes, a packet in flight, then a packet at the first active edge
      ring_write(REG_REFRACTORY, registers.refractory);
      ring_cycles(CROSSING_RING_CYCLES + 2);
      @(posedge ring_clk);
      #(RING_OFFSET_NS);
      ring_next_frame = 1'b1;
      ring_next_data = 8'd0;
      ring_cycles(1);
      ring_next_data = {1'b1, REG_CONTROL};
      ring_cycles(1);
      ring_reset_begin();
      ring_next_data = 8'd0;
      ring_cycles(2);
      ring_next_frame = 1'b0;
      ring_cycles(2);
      ring_reset_end();
      while (ring_edge + 3 < ring_active_edge) begin
        ring_cycles(1);
      end
      ring_exchange({32'd0, ring_packet(8'd0, 1'b0, REG_REFRACTORY, 16'd0)}, 4, reply);
      if (reply[15:0] !== 16'h0078) begin
        fail($sformatf("REFRACTORY reads %h at the first active ring edge, expected the reset value", reply[15:0]));
      end
      run_traffic(2500);

      // The first write after a ring reset sends the reset values of the registers not yet
      // rewritten, and the scrubber would use them, so the rewrite is made in a core reset.
      quiesce();
      core_reset_begin();
      write_all(registers);
      core_reset_end();
      wait_state_ready();

      // an even number of writes, then a ring reset in mid-traffic
      wait_quiet();
      run_traffic(1500);
      ring_write(REG_CONTROL, registers.control);
      ring_write(REG_CONTROL, registers.control);
      ring_cycles(CROSSING_RING_CYCLES + 2);
      ring_reset_begin();
      ring_cycles(3);
      ring_reset_end();
      ring_cycles(4);
      run_traffic(2500);
      die.generate_rows = 1'b0;
      quiesce();
      check_status();
      expect_reset_values();

      // a write made during a core reset acts after it
      core_reset_begin();
      cycles(20);
      registers.refractory = 16'h0083;
      write_all(registers);
      cycles(20);
      core_reset_end();
      die.generate_rows = 1'b1;
      wait_quiet();
      run_traffic(3000);
      die.generate_rows = 1'b0;
      ready_random = 1'b0;
      quiesce();
      check_status();
      expect_register(REG_REFRACTORY, 16'h0083);
      ring_reset_keeps_round();
      reset_alone_round();
    endtask

    // A ring reset alone in mid-traffic. The core keeps REFRACTORY 0x0083 (period 3) and its ages,
    // so the probe pixel repeats across the reset as period 3 gives, where the reset value 0x0078
    // or a new initialization pass would decide otherwise.
    task ring_reset_keeps_round();
      longint origin;
      watchdog_cycles = edge_index + 30000;
      ring_write(REG_CONTROL, 16'h0001);
      ring_cycles(CROSSING_RING_CYCLES + 2);
      model.registers = shadow;
      watch_first = PROBE_ROW;
      watch_last = PROBE_ROW;
      watch_results.delete();
      die.generated_rows = '1;
      die.generated_rows[PROBE_ROW] = 1'b0;
      die.generate_rows = 1'b1;
      ready_random = 1'b1;
      die.set_hold(1'b0);

      origin = (time_abs >> 8) + 1;
      probe_at(origin, 8);
      probe_at(origin + 1, 8);
      cycles(400);
      ring_reset_begin();
      ring_cycles(1);
      ring_reset_end();
      ring_cycles(CROSSING_RING_CYCLES + 4);
      expect_register(REG_STATUS_STATE, 16'h0003);
      expect_register(REG_REFRACTORY, 16'h0078);
      probe_at(origin + 2, 8);
      probe_at(origin + 3, 8);
      probe_at(origin + 5, 8);
      probe_at(origin + 6, 8);
      cycles(400);
      die.generate_rows = 1'b0;
      ready_random = 1'b0;
      quiesce();
      expect_decisions("probe across a ring reset", "100101");
      check_status();
    endtask

    // Each reset alone in mid-traffic, and an access at the first active edge after it. CONTROL
    // 0x0001 differs from its reset value, and the filter settings keep theirs, so the first
    // write after the ring reset resends the same settings and starts no pass.
    task reset_alone_round();
      logic [63:0] reply;
      logic [15:0] value;
      int lines;
      watchdog_cycles = edge_index + 60000;
      quiesce();
      core_reset_begin();
      write_all(registers_of(16'h0001, 16'h0078, 16'h07D0));
      core_reset_end();
      wait_state_ready();
      wait_quiet();
      die.answer_cycles = 0;
      die.answer_spread = 3;
      die.density = 6;
      die.generated_rows = '1;
      die.generate_rows = 1'b1;
      ready_percent = 85;
      ready_random = 1'b1;
      die.set_hold(1'b0);
      run_traffic(1000);

      // RING RESET ALONE
      // Reads and writes run while the rows flow. A write of CONTROL is cut by the reset after
      // its second byte and is lost, so the core keeps 0x0001 and the activity filter stays off.
      for (int i = 0; i < 6; i++) begin
        ring_write(REG_CONTROL, 16'h0001);
        ring_read(REG_STATUS_EVENTS, value);
        expect_register(REG_STATUS_STATE, 16'h0003);
      end
      @(posedge ring_clk);
      #(RING_OFFSET_NS);
      ring_next_frame = 1'b1;
      ring_next_data = 8'd0;
      ring_cycles(1);
      ring_next_data = {1'b1, REG_CONTROL};
      ring_cycles(1);
      ring_reset_begin();
      ring_next_data = 8'd0;
      ring_cycles(1);
      ring_next_data = 8'h03;
      ring_cycles(1);
      ring_next_frame = 1'b0;
      ring_cycles(8);
      ring_reset_end();

      // a read at the first active edge returns the reset value
      while (ring_edge + 3 < ring_active_edge) begin
        ring_cycles(1);
      end
      ring_exchange({32'd0, ring_packet(8'd0, 1'b0, REG_CONTROL, 16'd0)}, 4, reply);
      if (reply[15:0] !== SLICE_REGISTERS_RESET.control) begin
        fail($sformatf("CONTROL reads %h at the first active ring edge, expected the reset value", reply[15:0]));
      end
      ring_cycles(CROSSING_RING_CYCLES);
      expect_register(REG_STATUS_STATE, 16'h0003);
      expect_register(REG_REFRACTORY, SLICE_REGISTERS_RESET.refractory);
      run_traffic(1500);
      ring_write(REG_CONTROL, 16'h0001);
      run_traffic(1000);
      quiesce();
      check_status();

      // CORE RESET ALONE
      // A write of CONTROL is on the ring as the core reset starts. It passes, and it acts after
      // the reset. At the first active edge a strobe arrives with no grant, a group raises its
      // request and sev_ready changes at every edge.
      die.set_hold(1'b0);
      run_traffic(1200 + random.below(400));
      fork
        ring_write(REG_CONTROL, 16'h0003);
      join_none
      ring_cycles(2);
      lines = $countones(row_grant);
      core_reset_begin();
      die.generate_rows = 1'b0;
      die.set_hold(1'b1);
      ready_random = 1'b0;
      wait fork;
      if (shadow.control !== 16'h0003) begin
        fail("the write of CONTROL made during the core reset was not taken");
      end
      // the grant lines that fell are answered inside the reset, clear of the strobe below
      cycles(8);
      while (die.grants.size() != 0) begin
        cycles(1);
      end
      cycles(8);
      push_pixel_row(8 * 37 + 5, pixel(17, 1, 0) | pixel(47, 0, 1));
      core_reset_end();
      while (edge_index < core_active_edge) begin
        ready_level = !ready_level;
        cycles(1);
      end
      die.stray_now({random.next(), random.next()});
      die.set_hold(1'b0);
      for (int i = 0; i < 6; i++) begin
        ready_level = !ready_level;
        cycles(1);
      end
      ready_level = 1'b1;
      note($sformatf("core reset alone with %0d grant lines high", lines));
      expect_prompt_grant();
      die.generate_rows = 1'b1;
      ready_random = 1'b1;
      run_traffic(1500);
      die.generate_rows = 1'b0;
      ready_random = 1'b0;
      quiesce();
      check_status();
      expect_register(REG_CONTROL, 16'h0003);
    endtask

    task test_unsolicited();
      tick_cycles = 4;
      watchdog_cycles = 40000;
      start_up(SLICE_REGISTERS_RESET);

      // one inside the quiet time restarts it
      die.stray({random.next(), random.next()});
      die.answer_spread = 3;
      for (int burst = 0; burst < 6; burst++) begin
        for (int i = 0; i < 25; i++) begin
          push_pixel_row(random.below(512), sparse_row(1 + random.below(10)));
        end
        run_traffic(200);
        quiesce();
        for (int i = 0; i <= burst % 3; i++) begin
          die.stray({random.next(), random.next()});
        end
        cycles(40);
      end
      quiesce();
      check_status();
      if (strobes_expected < 7) begin
        fail($sformatf("only %0d unsolicited strobes were made", strobes_expected));
      end
      lone_row_round();
    endtask

    // One group with one row at a time. Its request falls with the strobe that answers it, so a
    // grant of that group that still meets the old request finds no row and gets an empty answer,
    // which must make no event. A row of another group must then be granted and filtered. Every
    // other time the group sends an empty row second, which the slice sees just as such a grant.
    task lone_row_round();
      longint grants_before;
      int empty_before;
      int extra;
      int regrants;
      int rows;
      regrants = 0;
      watchdog_cycles = edge_index + 30000;
      for (int i = 0; i < 48; i++) begin
        int group;
        int other;
        quiesce();
        group = random.below(ROW_GROUPS);
        other = (group + 1 + random.below(ROW_GROUPS - 1)) % ROW_GROUPS;
        die.answer_cycles = i % 4;
        die.answer_spread = 0;
        grants_before = grants_seen;
        empty_before = die.empty_answers;
        die.push_row(group, 3'(random.below(8)), sparse_row(1 + random.below(6)));
        rows = 2;
        if (i % 2 == 1) begin
          die.push_row(group, 3'(random.below(8)), '0);
          rows++;
        end
        die.set_hold(1'b0);
        cycles(40);
        die.push_row(other, 3'(random.below(8)), sparse_row(1 + random.below(6)));
        cycles(40);
        quiesce();
        extra = int'(grants_seen - grants_before) - rows;
        if (extra < 0) begin
          fail($sformatf("%0d grants for %0d rows", grants_seen - grants_before, rows));
        end else if (extra != die.empty_answers - empty_before) begin
          fail($sformatf("%0d grants beyond the rows, %0d answered empty", extra, die.empty_answers - empty_before));
        end
        regrants += extra;
      end
      $display("lone rows: %0d grants found no row", regrants);
      check_status();
    endtask

    task test_ring();
      logic [15:0] value;
      logic [63:0] reply;
      slice_registers_t registers;
      tick_cycles = 4;
      watchdog_cycles = 40000;
      start_up(SLICE_REGISTERS_RESET);

      // reset values and unknown addresses
      expect_register(REG_CONTROL, 16'h0003);
      expect_register(REG_REFRACTORY, 16'h0078);
      expect_register(REG_ACTIVITY_WINDOW, 16'h07D0);
      expect_register(REG_RESERVED, 16'h0000);
      expect_register(REG_STATUS_STATE, 16'h0003);
      expect_register(7'h04, 16'h0000);
      expect_register(7'h14, 16'h0000);
      expect_register(7'h7F, 16'h0000);

      // writes with reserved bits and the stored period
      for (int i = 0; i < 12; i++) begin
        logic [6:0] address;
        logic [15:0] data;
        address = 7'(random.below(int'(REG_RESERVED) + 1));
        data = 16'(random.next());
        if (i < 2) begin
          address = REG_REFRACTORY;
          data[3:0] = 4'd15;
        end
        ring_write(address, data);
        expect_register(address, slice_register_read(shadow, address));
      end
      for (int address = 0; address <= int'(REG_RESERVED); address++) begin
        ring_write(7'(address), 16'hF5AF ^ 16'(address << 8));
        expect_register(7'(address), slice_register_read(shadow, 7'(address)));
      end

      // ignored writes, packets for other hops
      ring_access(8'd0, 1'b1, REG_STATUS_STROBES, 16'h1234, value);
      ring_access(8'd0, 1'b1, 7'h05, 16'h5678, value);
      ring_access(8'd3, 1'b1, REG_CONTROL, 16'h0000, value);
      ring_access(8'd9, 1'b0, REG_CONTROL, 16'hBEEF, value);
      if (value !== 16'hBEEF) begin
        fail("a read for another hop had its data replaced");
      end
      expect_register(REG_STATUS_STROBES, 16'h0000);
      expect_register(7'h05, 16'h0000);
      expect_register(REG_CONTROL, shadow.control);

      // short and long frames
      ring_exchange({40'd0, 8'd0, 1'b1, REG_CONTROL, 8'h00}, 3, reply);
      if (reply[23:0] !== {8'hFF, 1'b1, REG_CONTROL, 8'h00}) begin
        fail($sformatf("short frame came back as %h", reply[23:0]));
      end
      ring_exchange({16'd0, ring_packet(8'd0, 1'b0, REG_ACTIVITY_WINDOW, 16'd0), 16'hA5C3}, 6, reply);
      if (reply[47:40] !== 8'hFF || reply[31:16] !== shadow.activity_window || reply[15:0] !== 16'hA5C3) begin
        fail($sformatf("long frame came back as %h", reply));
      end
      expect_register(REG_CONTROL, shadow.control);

      // the last of quick writes is the one in force; traffic shows it
      registers = registers_of(16'h0003, 16'h0063, 16'd300);
      write_all(registers);
      ring_cycles(CROSSING_RING_CYCLES + 2);
      core_reset_pulse(6);
      wait_state_ready();
      ring_write(REG_CONTROL, 16'h0000);
      ring_write(REG_CONTROL, 16'h0002);
      ring_write(REG_CONTROL, 16'h0001);
      ring_cycles(CROSSING_RING_CYCLES + 2);
      model.registers = shadow;
      die.answer_spread = 3;
      for (int i = 0; i < 150; i++) begin
        push_pixel_row(64 + random.below(32), sparse_row(1 + random.below(6)));
      end
      run_traffic(600);
      quiesce();

      // bursts of two to five writes that end on a new refractory enable, each shown by a repeat
      for (int length = 2; length <= 5; length++) begin
        logic [15:0] values [$];
        values.delete();
        for (int i = 0; i < length; i++) begin
          values.push_back(16'((2 * length - 1 - i) % 2));
        end
        ring_write_burst(REG_CONTROL, values);
        ring_cycles(CROSSING_RING_CYCLES + 2);
        model.registers = shadow;
        push_pixel_row(70, pixel(9, 1, 0));
        push_pixel_row(70, pixel(9, 1, 0));
        run_traffic(40);
        quiesce();
      end
      check_status();

      // A write that lands just after the first load that follows a core reset must be sent
      // again once that crossing is over. Lone pixels in idle tiles show the new CONTROL.
      core_reset_begin();
      ring_write(REG_CONTROL, 16'h0003);
      cycles(20);
      write_at_release(REG_CONTROL, 16'h0000);
      wait_state_ready();
      wait_quiet();
      for (int i = 0; i < 16; i++) begin
        push_pixel_row(8 * i + 3, pixel(4 * i + 2, 1, 0));
      end
      run_traffic(200);
      quiesce();
      if (model.events_written != 16) begin
        fail($sformatf("%0d lone pixels kept by the model after the write at the reset's end, expected 16",
                       model.events_written));
      end
      check_status();

      // ring reset keeps the counters
      ring_reset_begin();
      ring_cycles(3);
      ring_reset_end();
      ring_cycles(4);
      check_status();
      expect_reset_values();
    endtask

    task filters_phase(slice_registers_t registers, int rows, int spread);
      quiesce();
      write_all(registers);
      ring_cycles(CROSSING_RING_CYCLES + 2);
      core_reset_pulse(6);
      wait_state_ready();
      die.answer_spread = spread;

      // the second half sees the first half's tiles, in a quiet tile row and under back-to-back rows
      push_pixel_row(32, pixel(30, 1, 0) | pixel(33, 0, 1));
      push_pixel_row(61, pixel(29, 0, 1) | pixel(34, 1, 0));
      push_pixel_row(36, pixel(31, 1, 0) | pixel(35, 1, 1));

      // no wrap from tile 15 to tile 0 and back, and tiles 7 and 8 meet across the halves
      push_pixel_row(40, pixel(62, 1, 0));
      push_pixel_row(41, pixel(1, 0, 1));
      push_pixel_row(44, pixel(1, 1, 0));
      push_pixel_row(45, pixel(62, 1, 1));
      push_pixel_row(48, pixel(30, 1, 0));
      push_pixel_row(49, pixel(33, 0, 1) | pixel(29, 1, 0));
      run_traffic(400);

      for (int i = 0; i < rows; i++) begin
        int row;
        row = 8 * random.below(6) + random.below(8) + 128 * random.below(2);
        push_pixel_row(row, sparse_row(1 + random.below(5)));
        if (random.chance(3)) begin
          cycles(200 + random.below(400));
        end
      end
      run_traffic(100);
      while (die.pending_rows() != 0) begin
        cycles(10);
      end
      quiesce();
      check_status();
    endtask

    // The time base starts close to its wrap, so that every comparison meets it.
    task test_filters();
      tick_cycles = 4;
      watchdog_cycles = 180000;
      time_abs = 65536 - 6000;
      start_up(registers_of(16'h0003, 16'h00A2, 16'd150));
      ready_percent = 80;
      ready_random = 1'b1;
      filters_phase(registers_of(16'h0003, 16'h00A2, 16'(100 + random.below(200))), 1500, 6);
      filters_phase(registers_of(16'h0001, 16'h0096, 16'd150), 700, 3);
      filters_phase(registers_of(16'h0002, 16'h0096, 16'(16 + random.below(64))), 700, 3);
      filters_phase(registers_of(16'h0003, 16'h00B1, 16'(2000 + random.below(20000))), 400, 3);
      filters_phase(registers_of(16'h0000, 16'h00A3, 16'd40), 300, 3);
      if (model.refractory_fails == 0 || model.activity_fails == 0 || model.edge_fails == 0) begin
        fail($sformatf("weak stimulus: %0d refractory, %0d activity, %0d strip-edge fails",
                       model.refractory_fails, model.activity_fails, model.edge_fails));
      end
      $display("filters: %0d refractory fails, %0d activity fails (%0d at the strip edges), %0d pixels kept",
               model.refractory_fails, model.activity_fails, model.edge_fails, model.pixels_kept);
      age_round();
      settings_round();
    endtask

    task set_control(logic [15:0] control);
      quiesce();
      ring_write(REG_CONTROL, control);
      ring_cycles(CROSSING_RING_CYCLES + 2);
      model.registers.control = shadow.control;
      die.set_hold(1'b0);
    endtask

    // Filter settings changed in RUN while the other groups carry light traffic. Group 50 (tile
    // rows 100 and 101) is left to the probes. A raised period, a raised window and a new
    // coarse_shift each start a pass, after which the probes see no earlier event; the same value
    // written again keeps the history. A tick of 64 cycles keeps the scrub far ahead of the coarse
    // time, so a silent age stays within one tick of exactly expired.
    task settings_round();
      longint base;
      quiesce();
      watchdog_cycles = edge_index + 150000;
      tick_cycles = 64;
      core_reset_begin();
      write_all(registers_of(16'h0001, 16'h0044, 16'd50));
      core_reset_end();
      wait_state_ready();
      wait_quiet();
      ready_random = 1'b0;
      watch_first = 8 * SETTINGS_GROUP;
      watch_last = watch_first + 7;
      watch_results.delete();
      die.generated_rows = '1;
      die.generated_rows[8 * SETTINGS_GROUP +: 8] = '0;
      die.density = 4;
      die.answer_cycles = 0;
      die.answer_spread = 6;
      die.generate_rows = 1'b1;
      die.set_hold(1'b0);

      // period 4 to 10 after a silence of 20 coarse ticks
      fire(406, pixel(12, 1, 0));
      wait_coarse((watch_ts >> 4) + 20, 4);
      write_setting(REG_REFRACTORY, 16'h004A);
      fire(406, pixel(12, 1, 0));
      base = watch_ts >> 4;
      wait_coarse(base + 5, 4);
      fire(406, pixel(12, 0, 1));
      write_setting(REG_REFRACTORY, 16'h004A);
      wait_coarse(base + 7, 4);
      fire(406, pixel(12, 1, 0));
      wait_coarse(base + 10, 4);
      fire(406, pixel(12, 1, 1));
      expect_decisions("period raised", "11001");

      // window 50 to 1,000 ticks: tiles silent since the last pass stay inactive
      set_control(16'h0002);
      fire(404, pixel(40, 1, 0));
      wait_time(watch_ts + 60);
      fire(405, pixel(44, 0, 1));
      write_setting(REG_ACTIVITY_WINDOW, 16'd1000);
      fire(400, pixel(20, 1, 0));
      wait_time(watch_ts + 100);
      write_setting(REG_ACTIVITY_WINDOW, 16'd1000);
      fire(401, pixel(24, 1, 0));
      expect_decisions("window raised", "0001");

      // coarse_shift 4 to 8 at a time when (coarse_new - coarse_old) mod 16 is 10, so an age kept
      // from before would be 4 or 5 ticks old and inside period 10
      set_control(16'h0001);
      while (4'((time_abs >> 8) - (time_abs >> 4)) != 4'd10) begin
        cycles(16);
      end
      write_setting(REG_REFRACTORY, 16'h008A);
      fire(403, pixel(56, 1, 0));
      expect_decisions("coarse_shift changed", "1");

      die.generate_rows = 1'b0;
      quiesce();
      check_status();
    endtask

    // An event that fails the activity filter still sets its pixel's age: with period 10, a lone
    // pixel is dropped by the activity filter at coarse tick 0 and by the refractory filter at
    // tick 1, and passes at tick 10, ten ticks after the first and not after the second.
    task age_round();
      longint base;
      quiesce();
      watchdog_cycles = edge_index + 150000;
      tick_cycles = 64;
      core_reset_begin();
      write_all(registers_of(16'h0003, 16'h004A, 16'd400));
      core_reset_end();
      wait_state_ready();
      wait_quiet();
      watch_first = 8 * SETTINGS_GROUP;
      watch_last = watch_first + 7;
      watch_results.delete();
      die.set_hold(1'b0);
      wait_coarse((time_abs >> 4) + 1, 4);
      fire(407, pixel(40, 1, 0));
      base = watch_ts >> 4;
      wait_coarse(base + 1, 4);
      fire(407, pixel(40, 1, 0));
      wait_coarse(base + 10, 4);
      fire(407, pixel(40, 0, 1));
      expect_decisions("refractory age of an activity fail", "001");
      quiesce();
      check_status();
    endtask

    // In each tile row two neighbors of a tile get an event a few ticks apart, and then the tile
    // itself at an age that sweeps across the window, for windows of 8, 10 and 12 set bits.
    task window_round(logic [15:0] window);
      longint start;
      quiesce();
      core_reset_begin();
      ring_write(REG_ACTIVITY_WINDOW, window);
      core_reset_end();
      wait_quiet();
      die.set_hold(1'b0);
      start = edge_index;
      for (int group = 0; group < ROW_GROUPS; group++) begin
        int tile;
        tile = 1 + group % 14;
        while (edge_index < start + 8 * group) begin
          cycles(1);
        end
        die.push_row(group, 3'd0, pixel(4 * tile - 3, 1, 0));
        cycles(1 + group % 6);
        die.push_row(group, 3'd2, pixel(4 * tile + 5, 0, 1));
      end
      for (int group = 0; group < ROW_GROUPS; group++) begin
        while (edge_index < start + window - 40 + 9 * group) begin
          cycles(1);
        end
        die.push_row(group, 3'd1, pixel(4 * (1 + group % 14) + 2, 0, 1));
      end
      quiesce();
      check_status();
    endtask

    task test_window();
      tick_cycles = 1;
      watchdog_cycles = 40000;
      start_up(registers_of(16'h0002, 16'h0078, 16'h00FF));
      die.answer_spread = 0;
      window_round(16'h00FF);
      window_round(16'h03FF);
      window_round(16'h0FFF);
      $display("window: %0d activity fails of %0d rows", model.activity_fails, rows_captured);
      floor_round();
    endtask

    // Watermark floor over the filter pipeline (model variants FLOOR_HOLDS_PIPELINE and
    // FLOOR_HOLDS_DECISION). With a tick every cycle, a row whose first half is dropped leaves its
    // second half alone in the slot and then in the decision register, and the port check holds
    // sev_wm to its ts. A primer row in the same tile row keeps that half.
    task floor_round();
      longint events_before;
      longint dropped_before;
      quiesce();
      events_before = model.events_written;
      dropped_before = model.half_rows_dropped;
      die.set_hold(1'b0);
      for (int group = 0; group < 8; group++) begin
        die.push_row(8 * group, 3'd5, pixel(49, 1, 0));
        die.push_row(8 * group, 3'd6, pixel(9, 0, 1) | pixel(50, 1, 0));
        die.push_row(8 * group, 3'd7, pixel(10, 1, 0) | pixel(53, 0, 1));
      end
      quiesce();
      if (model.events_written - events_before != 24 || model.half_rows_dropped - dropped_before != 16) begin
        fail($sformatf("floor rows made %0d events and dropped %0d halves, expected 24 and 16",
                       model.events_written - events_before, model.half_rows_dropped - dropped_before));
      end
      check_status();
    endtask

    // Test mode holds every grant low and takes the resets straight from the pins. The pixel die
    // ignores the grant lines there, because no answer to them is defined.
    task test_test_mode();
      tick_cycles = 2;
      watchdog_cycles = 20000;
      start_up(SLICE_REGISTERS_RESET);
      for (int i = 0; i < 60; i++) begin
        push_pixel_row(random.below(512), sparse_row(1 + random.below(6)));
      end
      run_traffic(100);
      quiesce();

      die.ignore_grants = 1'b1;
      test_mode_request = 1'b1;
      cycles(1);
      test_mode_edge = edge_index;
      note("test mode");
      cycles(300);
      expect_register(REG_CONTROL, shadow.control);

      // the ring reset below must bring these back to their reset values
      ring_write(REG_CONTROL, 16'h0001);
      ring_write(REG_REFRACTORY, 16'h0083);
      ring_write(REG_ACTIVITY_WINDOW, 16'd300);
      expect_register(REG_REFRACTORY, 16'h0083);
      core_reset_pulse(4);
      cycles(300);
      ring_reset_begin();
      ring_cycles(2);
      ring_reset_end();
      ring_cycles(2);
      expect_reset_values();
      cycles(300);
    endtask

    // One probe pixel against the refractory scrub and one silent tile row against the activity
    // scrub, both under a storm that leaves the scrubber no idle slot.

    task probe_at(longint coarse_tick, int shift);
      while ((time_abs >> shift) < coarse_tick) begin
        cycles(16);
      end
      push_pixel_row(PROBE_ROW, pixel(PROBE_COLUMN, 1, 0));
    endtask

    function string decisions(bit results [$]);
      string text;
      text = "";
      foreach (results[i]) begin
        text = {text, results[i] ? "1" : "0"};
      end
      return text;
    endfunction

    task test_scrub();
      slice_registers_t registers;
      longint origin;
      longint silent_from;
      int shift;
      tick_cycles = 2;
      watchdog_cycles = 180000;
      shift = 10;
      registers = registers_of(16'h0003, 16'h00AE, 16'd1000);
      for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++) begin
        link_event_rows[tile_row] = !silent_tile_row(tile_row);
      end
      start_up(registers);
      wait_quiet();

      // Storm rows skip every row with row mod 4 = 0 and keep tile 9 active. Half of the tile rows
      // are never visited, and the activity scrubber must reach them in the free slots that the
      // rows leave. A visited flag set by a busy tile row in place of its own leaves one of them
      // unscrubbed.
      die.generated_rows = '0;
      for (int row = 0; row < ARRAY_ROWS; row++) begin
        die.generated_rows[row] = (row % 4 != 0) && !silent_tile_row(row / 4);
      end
      die.forced_bits = pixel(PROBE_COLUMN, 1, 0);
      die.density = 8;
      die.answer_cycles = 0;
      die.answer_spread = 0;
      die.generate_rows = 1'b1;

      // every silent tile row gets its last input here
      for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++) begin
        if (silent_tile_row(tile_row) && tile_row != SILENT_TILE_ROW) begin
          push_pixel_row(4 * tile_row + 2, pixel(4 * (tile_row % 16) + 1, 0, 1));
        end
      end
      push_pixel_row(4 * SILENT_TILE_ROW + 2, pixel(22, 1, 0));
      push_pixel_row(4 * SILENT_TILE_ROW + 3, pixel(23, 0, 1));
      run_traffic(200);
      while (silent_results.size() < 2 || die.pending_rows() != 0) begin
        cycles(16);
      end
      silent_from = time_abs;

      // probe at period 14
      origin = (time_abs >> shift) + 1;
      probe_at(origin, shift);
      probe_at(origin + 13, shift);
      probe_at(origin + 17, shift);
      probe_at(origin + 30, shift);
      probe_at(origin + 31, shift);

      // a write of 15 stores 14, so nothing changes
      registers.refractory = 16'h00AF;
      ring_write(REG_REFRACTORY, registers.refractory);
      expect_register(REG_REFRACTORY, 16'h00AE);
      probe_at(origin + 44, shift);
      probe_at(origin + 48, shift);

      // the silent tile row after more than 2^16 ticks, inside the window modulo 2^16
      while (time_abs < silent_from + 65536 + 100) begin
        cycles(64);
      end
      push_pixel_row(4 * SILENT_TILE_ROW, pixel(20, 1, 0));
      push_pixel_row(4 * SILENT_TILE_ROW + 1, pixel(21, 1, 0));
      for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++) begin
        if (silent_tile_row(tile_row) && tile_row != SILENT_TILE_ROW) begin
          push_pixel_row(4 * tile_row, pixel(4 * (tile_row % 16) + 2, 1, 0));
        end
      end
      cycles(400);
      while (die.pending_rows() != 0) begin
        cycles(16);
      end
      die.generate_rows = 1'b0;
      quiesce();
      check_status();

      // the stimulus must have met the times it aimed at
      if (decisions(probe_results) != "1010101") begin
        fail($sformatf("probe pixel decisions %s, expected 1010101", decisions(probe_results)));
      end
      if (decisions(silent_results) != "0101") begin
        fail($sformatf("silent tile row decisions %s, expected 0101", decisions(silent_results)));
      end
      if (late_silent_rows != TILE_ROWS / 2 - 1 || late_silent_kept != 0) begin
        fail($sformatf("%0d of %0d other silent tile rows kept a pixel after the silence, expected 0 of %0d",
                       late_silent_kept, late_silent_rows, TILE_ROWS / 2 - 1));
      end
      scrub_edge_round();
      scrub_phase_round();
      scrub_period14_round();
    endtask

    // The refractory scrub bound met with no margin: period 4, coarse_shift 4 and the smallest
    // tick for which 1,792 <= 11 x 16 x tick holds. The storm gives every row row_sel 0, so pair 0
    // serves the first half of every row, and four probe pixels of pair 0 stay silent long enough
    // to alias into the period if their ages were left unscrubbed.
    task scrub_edge_round();
      slice_registers_t registers;
      int edge_tick;
      longint origin;
      quiesce();
      watchdog_cycles = edge_index + 40000;
      registers = registers_of(16'h0001, 16'h0044, 16'd2000);
      edge_tick = 11;
      if (!scrub_bound_met(registers, edge_tick) || scrub_bound_met(registers, edge_tick - 1)) begin
        fail($sformatf("a tick of %0d cycles is not the edge of the scrub bound", edge_tick));
      end
      core_reset_begin();
      write_all(registers);
      tick_cycles = edge_tick;
      core_reset_end();
      wait_state_ready();
      wait_quiet();

      watch_first = EDGE_PROBE_ROW;
      watch_last = EDGE_PROBE_ROW;
      watch_results.delete();
      die.forced_bits = '0;
      die.generated_rows = '1;
      die.worst_order = 1'b1;
      die.density = 8;
      die.generate_rows = 1'b1;
      die.set_hold(1'b0);

      // Each probe first passes one coarse tick after the previous, then all four 16 to 19 ticks
      // on. A coarse tick is only 176 cycles, so the repeat inside the period follows the first
      // probe at once, while a row of the storm takes up to a few hundred cycles to be granted.
      origin = (time_abs >> 4) + 1;
      wait_coarse(origin, 4);
      fire(EDGE_PROBE_ROW, pixel(8, 1, 0));
      fire(EDGE_PROBE_ROW, pixel(8, 0, 1));
      for (int i = 1; i < 4; i++) begin
        wait_coarse(origin + i, 4);
        fire(EDGE_PROBE_ROW, pixel(8 + i, 1, 0));
      end
      wait_coarse(origin + 19, 4);
      fire(EDGE_PROBE_ROW, pixel(8, 1, 0) | pixel(9, 0, 1) | pixel(10, 1, 1) | pixel(11, 1, 0));
      die.generate_rows = 1'b0;
      die.worst_order = 1'b0;
      quiesce();
      if (watch_kept != 64'h0F00) begin
        fail($sformatf("model kept columns %h of the probes after the silence, expected 0f00", watch_kept));
      end
      expect_decisions("probes at the edge of the scrub bound", "101111");
      check_status();
    endtask

    // Lone first halves of pair 0 captured 17 cycles apart each abandon the idle slot started at
    // their capture edge, so the scrub slots shift by one cycle at every row. Pair 3 still scrubs
    // in the eight slots between rows, every entry within 544 cycles, and within 1,024 while the
    // probes use it, so period 14 with a coarse tick of 2,048 cycles meets the bound. Three ticks
    // on, one probe pixel in each of the 256 entries of pair 3 must pass.
    task scrub_phase_round();
      slice_registers_t registers;
      int shift;
      longint start_tick;
      longint previous_answer;
      int rows;
      int steady;
      int events_before;
      int dropped_before;
      quiesce();
      watchdog_cycles = edge_index + 40000;
      registers = registers_of(16'h0001, 16'h009E, 16'd2000);
      shift = coarse_shift(registers);
      core_reset_begin();
      write_all(registers);
      tick_cycles = 4;
      core_reset_end();
      wait_state_ready();
      wait_quiet();
      die.generate_rows = 1'b0;
      die.answer_cycles = 0;
      die.answer_spread = 0;
      ready_random = 1'b0;
      die.set_hold(1'b0);

      // pair 0 rows at a steady odd spacing
      start_tick = time_abs >> shift;
      previous_answer = die.last_answer_edge;
      rows = 0;
      steady = 0;
      while ((time_abs >> shift) < start_tick + 3) begin
        push_pixel_row(2 * random.below(ARRAY_ROWS / 2), pixel(random.below(32), 1, random.chance(50)));
        cycles(PHASE_SPACING);
        rows++;
        if (die.last_answer_edge - previous_answer == PHASE_SPACING) begin
          steady++;
        end
        previous_answer = die.last_answer_edge;
      end
      if (steady < rows - 1) begin
        fail($sformatf("only %0d of %0d scrub phase rows captured %0d cycles apart", steady, rows, PHASE_SPACING));
      end

      // one probe in every entry of pair 3
      events_before = model.events_written;
      dropped_before = model.half_rows_dropped;
      for (int entry = 0; entry < ARRAY_ROWS / 2; entry++) begin
        push_pixel_row(2 * entry + 1, pixel(32 + entry % 32, entry % 3 != 1, entry % 3 != 0));
      end
      quiesce();
      if (model.events_written - events_before != ARRAY_ROWS / 2 || model.half_rows_dropped != dropped_before) begin
        fail($sformatf("model kept %0d of %0d pair 3 probes", model.events_written - events_before, ARRAY_ROWS / 2));
      end
      check_status();
    endtask

    // Review case R20 at period 14: coarse_shift 0 and the shortest tick that the scrub bound
    // allows, 1,792 cycles, so one coarse tick is one tick. The storm gives every row row_sel 0, so
    // pairs 0 and 1 serve both halves of every row at full rate. The probe pixel of pair 0 is then
    // silent for 16 coarse ticks, after which an age left unscrubbed would read as inside the
    // period again.
    task scrub_period14_round();
      slice_registers_t registers;
      int edge_tick;
      longint silent_from;
      quiesce();
      registers = registers_of(16'h0001, 16'h000E, 16'd2000);
      edge_tick = 1792;
      if (!scrub_bound_met(registers, edge_tick) || scrub_bound_met(registers, edge_tick - 1)) begin
        fail($sformatf("a tick of %0d cycles is not the edge of the scrub bound at period 14", edge_tick));
      end
      watchdog_cycles = edge_index + 50000;
      core_reset_begin();
      write_all(registers);
      tick_cycles = edge_tick;
      core_reset_end();
      wait_state_ready();
      wait_quiet();

      watch_first = EDGE_PROBE_ROW;
      watch_last = EDGE_PROBE_ROW;
      watch_results.delete();
      ready_random = 1'b0;
      die.forced_bits = '0;
      die.generated_rows = '1;
      die.worst_order = 1'b1;
      die.density = 30;
      die.answer_cycles = 0;
      die.answer_spread = 0;
      die.generate_rows = 1'b1;
      die.set_hold(1'b0);

      // passes, then fails inside the period, then passes after the silence
      fire(EDGE_PROBE_ROW, pixel(12, 1, 0));
      silent_from = watch_ts;
      fire(EDGE_PROBE_ROW, pixel(12, 0, 1));
      wait_time(silent_from + 16);
      fire(EDGE_PROBE_ROW, pixel(12, 1, 0));
      note($sformatf("period 14 probe silent from tick %0d to tick %0d", silent_from, watch_ts));
      die.generate_rows = 1'b0;
      die.worst_order = 1'b0;
      quiesce();
      expect_decisions("period 14 probe at the edge of the scrub bound", "101");
      check_status();
    endtask

    // EDGE LINKS
    // Pixels of both edge tiles with the tile next to them idle, so that the mirrors decide.
    function logic [127:0] edge_row();
      logic [127:0] data;
      data = '0;
      if (random.chance(70)) begin
        data |= pixel(random.below(4), 1'(random.below(2)), 1'(random.below(2)));
      end
      if (random.chance(70)) begin
        data |= pixel(60 + random.below(4), 1'(random.below(2)), 1'(random.below(2)));
      end
      if (data[7:0] == '0 && data[127:120] == '0) begin
        data |= pixel(random.below(4), 1'b1, 1'b0);
      end
      if (random.chance(20)) begin
        data |= pixel(8 + random.below(48), 1'b0, 1'b1);
      end
      return data;
    endfunction

    task test_edge_links();
      tick_cycles = 2;
      watchdog_cycles = 60000;
      start_up(registers_of(16'h0002, 16'h0070, 16'd64));
      wait_quiet();
      edge_links_round();
    endtask

    // The bench check takes at most twelve runs, so the window run goes on with this round, under
    // its settings written in RUN.
    task window_then_edge_links();
      test_window();
      quiesce();
      watchdog_cycles = edge_index + 60000;
      write_setting(REG_CONTROL, 16'h0002);
      write_setting(REG_REFRACTORY, 16'h0070);
      write_setting(REG_ACTIVITY_WINDOW, 16'd64);
      edge_links_round();
    endtask

    task edge_links_round();
      int judged_before;

      // neighbors write all tile rows, with bursts, while rows read them
      link_percent = 40;
      link_event_percent = 30;
      link_burst_percent = 2;
      die.answer_cycles = 0;
      die.answer_spread = 4;
      for (int i = 0; i < 400; i++) begin
        push_pixel_row(random.below(ARRAY_ROWS), random.chance(75) ? edge_row() : sparse_row(1 + random.below(6)));
      end
      run_traffic(3000);
      quiesce();
      check_status();

      // Each row's tile row is written by a neighbor around the row's read. A tile row comes back
      // after 128 rows, long after its own words and the neighbors' have expired.
      link_percent = 20;
      link_event_percent = 5;
      link_burst_percent = 1;
      link_aimed = 1'b1;
      die.answer_spread = 0;
      die.set_hold(1'b0);
      judged_before = model.mirror_passes;
      for (int i = 0; i < 3 * TILE_ROWS; i++) begin
        push_pixel_row(4 * ((37 * i) % TILE_ROWS) + random.below(4), edge_row());
        cycles(12);
      end
      quiesce();
      link_aimed = 1'b0;
      check_status();
      $display("aimed neighbor writes by sample edge, read edge - 2 to + 2: %0d %0d %0d %0d %0d",
               link_aims[0], link_aims[1], link_aims[2], link_aims[3], link_aims[4]);
      for (int i = 0; i < 5; i++) begin
        if (link_aims[i] < 40) begin
          fail($sformatf("only %0d aimed writes at read edge %0d", link_aims[i], i - 2));
        end
      end
      if (model.mirror_passes - judged_before < 40) begin
        fail($sformatf("only %0d pixel events passed through a mirror alone", model.mirror_passes - judged_before));
      end
      flag_round();
    endtask

    // Mirror flags across a core reset, with neighbors that are slow to send their passes. Before
    // the reset both mirrors get recent words in tile rows 64 to 126. Inside it the neighbors
    // send expired words to the same rows, up to a row-127 write sampled just before the first
    // active edge, all of which the slice must ignore. After it they keep silent, so every edge
    // decision in tile rows 64 to 93 finds its side inactive, until a row-127 write on each side
    // sets the flags at the read of tile row 94. The entries kept from before the reset then
    // decide tile rows 95 to 126.
    task flag_round();
      longint first;
      int edge_fails_before;
      int passes_before;
      quiesce();
      watchdog_cycles = edge_index + 40000;
      link_percent = 0;
      link_event_percent = 0;
      link_burst_percent = 0;
      link_burst_left[MIRROR_WEST] = 0;
      link_burst_left[MIRROR_EAST] = 0;
      cycles(2 * LINK_LEAD);
      first = link_sent + 1;
      for (int tile_row = 64; tile_row < TILE_ROWS - 1; tile_row++) begin
        for (int side = 0; side < 2; side++) begin
          plan(side, first + tile_row - 64, tile_row, neighbor_word(side, tile_row, 1'b1), 1'b0);
        end
      end
      cycles(80);

      // the window grows past the quiet time, so the words from before the reset stay recent
      link_restart = 1'b0;
      core_reset_begin();
      ring_write(REG_ACTIVITY_WINDOW, 16'd8000);
      first = link_sent + 1;
      for (int i = 0; i < 40; i++) begin
        for (int side = 0; side < 2; side++) begin
          plan(side, first + i, 64 + (5 * i) % 63, 16'(time_abs - 20000), 1'b1);
        end
      end
      cycles(48);
      core_reset_end();
      for (int side = 0; side < 2; side++) begin
        plan(side, core_active_edge - 1, TILE_ROWS - 1, 16'(time_abs), 1'b1);
      end
      wait_state_ready();
      wait_quiet();

      // flags clear
      edge_fails_before = model.edge_fails;
      die.answer_cycles = 0;
      die.answer_spread = 0;
      die.set_hold(1'b0);
      for (int tile_row = 64; tile_row < 94; tile_row++) begin
        push_pixel_row(4 * tile_row + random.below(4), pixel(random.below(4), 1'b1, 1'b0) | pixel(60 + random.below(4), 1'b0, 1'b1));
        cycles(12);
      end
      quiesce();
      if (model.edge_fails - edge_fails_before < 50) begin
        fail($sformatf("only %0d edge pixel events judged against a clear flag", model.edge_fails - edge_fails_before));
      end

      // flags set at the read of tile row 94
      link_flag_aim = 1'b1;
      die.set_hold(1'b0);
      push_pixel_row(4 * 94, pixel(1, 1'b0, 1'b1) | pixel(62, 1'b1, 1'b0));
      cycles(40);
      if (link_flag_aim) begin
        fail("no row answered for the row-127 writes");
      end
      passes_before = model.mirror_passes;
      for (int tile_row = 95; tile_row < TILE_ROWS; tile_row++) begin
        push_pixel_row(4 * tile_row + random.below(4), pixel(random.below(4), 1'b1, 1'b0) | pixel(60 + random.below(4), 1'b0, 1'b1));
        cycles(12);
      end
      quiesce();
      if (model.mirror_passes - passes_before < 50) begin
        fail($sformatf("only %0d edge pixel events passed through a mirror after the flags set", model.mirror_passes - passes_before));
      end

      // the neighbors catch up with their passes and run on
      link_restart = 1'b1;
      link_percent = 30;
      link_event_percent = 30;
      link_burst_percent = 1;
      neighbor_pass(link_planned + 1);
      link_running = 1'b1;
      for (int i = 0; i < 150; i++) begin
        push_pixel_row(random.below(ARRAY_ROWS), edge_row());
      end
      run_traffic(1500);
      quiesce();
      check_status();
    endtask

    // BROADCAST WRITES
    // The slice takes any write at hop count 0 and an alias write at every hop count.
    task ring_write_at(logic [7:0] hop, logic [6:0] address, logic [15:0] data);
      logic [15:0] result;
      bit taken;
      taken = hop == 8'd0 || slice_register_broadcast(address);
      if (taken) begin
        settings_sent(slice_register_write(shadow, address, data));
      end
      ring_access(hop, 1'b1, address, data, result);
      if (taken) begin
        shadow = slice_register_write(shadow, address, data);
      end
    endtask

    task expect_settings();
      expect_register(REG_CONTROL, shadow.control);
      expect_register(REG_REFRACTORY, shadow.refractory);
      expect_register(REG_ACTIVITY_WINDOW, shadow.activity_window);
    endtask

    // With no row granted, the model takes the written settings once the passes they start are over.
    task settle_settings();
      ring_cycles(CROSSING_RING_CYCLES + 2);
      cycles(2 * INIT_CYCLES);
      if (model.load(shadow)) begin
        note("filter settings changed, history cleared");
      end
    endtask

    // CONTROL acts on the half-rows issued after it lands, which the bench cannot place to the
    // cycle, so new grants wait until the write has crossed.
    task broadcast_control(logic [7:0] hop, logic [15:0] data);
      bit generating;
      generating = die.generate_rows;
      die.generate_rows = 1'b0;
      while (die.grants.size() != 0 || die.answers.size() != 0) begin
        cycles(1);
      end
      cycles(8);
      ring_write_at(hop, REG_BROADCAST_CONTROL, data);
      ring_cycles(CROSSING_RING_CYCLES + 2);
      model.registers.control = shadow.control;
      die.generate_rows = generating;
    endtask

    task judged_traffic(int length);
      if (!scrub_bound_met(shadow, tick_cycles)) begin
        fail($sformatf("settings %h miss the scrub bound at a tick of %0d cycles", shadow, tick_cycles));
      end
      die.generated_rows = '1;
      die.density = 6;
      die.answer_cycles = 0;
      die.answer_spread = 3;
      die.generate_rows = 1'b1;
      run_traffic(length);
      die.generate_rows = 1'b0;
      quiesce();
      check_status();
    endtask

    // A broadcast packet cut by a ring reset right after the slice has sampled byte last_byte.
    // A cut after byte 3 reaches the core only if the crossing ends before the reset, so the links
    // may then show a pass under either window.
    task broadcast_cut(logic [7:0] hop, logic [6:0] address, logic [15:0] data, int last_byte);
      logic [31:0] packet;
      packet = ring_packet(hop, 1'b1, address, data);
      if (last_byte == 3) begin
        settings_sent(slice_register_write(shadow, address, data));
      end
      @(posedge ring_clk);
      #(RING_OFFSET_NS);
      for (int i = 0; i < 4; i++) begin
        ring_next_frame = 1'b1;
        ring_next_data = packet[8 * (3 - i) +: 8];
        ring_cycles(1);
        if (i == last_byte) begin
          ring_reset_begin();
        end
      end
      ring_next_frame = 1'b0;
      ring_next_data = '0;
      ring_cycles(2);
      ring_reset_end();
      ring_cycles(ACTIVE_EDGE);
      note($sformatf("broadcast of %h to %h cut by a ring reset after byte %0d", data, address, last_byte));
    endtask

    // BROADCAST ROUNDS
    task broadcast_rounds();
      broadcast_ring_reset_round();
      broadcast_core_reset_round();
      broadcast_traffic_round();
      broadcast_unicast_round();
      alias_read_round();
      alias_short_packet_round();
      broadcast_ring_cut_round();
    endtask

    // The first write after a ring reset also sends the reset values of CONTROL and REFRACTORY.
    task broadcast_ring_reset_round();
      note("round broadcast_ring_reset");
      watchdog_cycles = edge_index + 30000;
      quiesce();
      ring_reset_begin();
      ring_cycles(2);
      ring_reset_end();
      while (ring_edge + 3 < ring_active_edge) begin
        ring_cycles(1);
      end
      ring_write_at(8'd6, REG_BROADCAST_ACTIVITY_WINDOW, 16'd150);
      settle_settings();
      expect_settings();
      judged_traffic(1200);
    endtask

    task broadcast_core_reset_round();
      note("round broadcast_core_reset");
      watchdog_cycles = edge_index + 30000;
      quiesce();
      core_reset_begin();
      ring_write_at(8'd255, REG_BROADCAST_REFRACTORY, 16'h0072);
      ring_write_at(8'd2, REG_BROADCAST_CONTROL, 16'h0003);
      cycles(20);
      write_at_release(REG_BROADCAST_ACTIVITY_WINDOW, 16'd120, 8'd1);
      wait_state_ready();
      expect_settings();
      wait_quiet();
      judged_traffic(1200);
    endtask

    // Light traffic runs through every write. Group 50 is left to the probes, which show the
    // broadcast values: period 6 against 2, then window 400 against 120.
    task broadcast_traffic_round();
      longint base;
      note("round broadcast_traffic");
      watchdog_cycles = edge_index + 40000;
      quiesce();
      watch_first = 8 * SETTINGS_GROUP;
      watch_last = watch_first + 7;
      watch_results.delete();
      die.generated_rows = '1;
      die.generated_rows[8 * SETTINGS_GROUP +: 8] = '0;
      die.density = 4;
      die.answer_cycles = 0;
      die.answer_spread = 6;
      die.generate_rows = 1'b1;
      die.set_hold(1'b0);
      cycles(600);

      // refractory alone
      broadcast_control(8'd0, 16'h0001);
      write_setting(REG_BROADCAST_REFRACTORY, 16'h0076, 8'd3);
      fire(406, pixel(12, 1, 0));
      base = watch_ts >> 7;
      wait_coarse(base + 4, 7);
      fire(406, pixel(12, 0, 1));
      wait_coarse(base + 6, 7);
      fire(406, pixel(12, 1, 1));
      expect_decisions("period broadcast", "101");

      // activity alone
      broadcast_control(8'd7, 16'h0002);
      write_setting(REG_BROADCAST_ACTIVITY_WINDOW, 16'd400, 8'd255);
      fire(400, pixel(20, 1, 0));
      wait_time(watch_ts + 200);
      fire(401, pixel(24, 1, 0));
      fire(404, pixel(40, 1, 0));
      wait_time(watch_ts + 450);
      fire(405, pixel(44, 0, 1));
      expect_decisions("window broadcast", "0100");

      die.generate_rows = 1'b0;
      die.generated_rows = '1;
      quiesce();
      check_status();
      expect_settings();
    endtask

    // Hop count 2 or 3 addresses another slice, which keeps its unicast value while this slice
    // keeps the broadcast one.
    task broadcast_unicast_round();
      note("round broadcast_unicast");
      watchdog_cycles = edge_index + 30000;
      quiesce();
      ring_write_at(8'd5, REG_BROADCAST_CONTROL, 16'h0003);
      ring_write_at(8'd200, REG_BROADCAST_REFRACTORY, 16'h007F);
      expect_register(REG_REFRACTORY, 16'h007E);
      ring_write_at(8'd0, REG_REFRACTORY, 16'h0074);
      ring_write_at(8'd2, REG_BROADCAST_ACTIVITY_WINDOW, 16'd500);
      ring_write_at(8'd3, REG_ACTIVITY_WINDOW, 16'd900);
      ring_write_at(8'd2, REG_CONTROL, 16'h0000);
      expect_settings();
      ring_write_at(8'd0, REG_CONTROL, 16'h0001);
      ring_write_at(8'd4, REG_BROADCAST_CONTROL, 16'h0003);
      expect_settings();
      settle_settings();
    endtask

    // Alias reads at hop count 0 have their data replaced by 0; others pass unchanged. The
    // addresses above the aliases are unknown, and each write below would change a register if
    // its low two bits selected one.
    task alias_read_round();
      logic [15:0] value;
      logic [6:0] unknown [10];
      logic [15:0] unknown_data [10];
      note("round alias_read");
      watchdog_cycles = edge_index + 30000;
      for (int i = 0; i < 3; i++) begin
        ring_access(8'd0, 1'b0, REG_BROADCAST_CONTROL + 7'(i), 16'hBEEF, value);
        if (value !== 16'h0000) begin
          fail($sformatf("alias %h reads %h, expected 0", REG_BROADCAST_CONTROL + 7'(i), value));
        end
        ring_access(8'(3 + 4 * i), 1'b0, REG_BROADCAST_CONTROL + 7'(i), 16'h4C1D, value);
      end
      expect_settings();

      unknown = '{7'h43, 7'h44, 7'h45, 7'h46, 7'h47, 7'h4A, 7'h60, 7'h7C, 7'h7D, 7'h7F};
      unknown_data = '{16'hFFFF, 16'h0000, 16'h00F2, 16'h1234, 16'hFFFF, 16'h0BB8, 16'h0000, 16'h0002, 16'h0041, 16'hFFFF};
      foreach (unknown[i]) begin
        ring_write_at(8'(i % 2 == 0 ? 0 : 1 + i), unknown[i], unknown_data[i]);
      end
      expect_register(7'h43, 16'h0000);
      expect_register(7'h44, 16'h0000);
      expect_register(7'h7F, 16'h0000);
      expect_settings();
    endtask

    // Three-byte packets to each alias, then a short packet and a full broadcast one idle cycle
    // after it, which must still be taken.
    task alias_short_packet_round();
      logic [63:0] reply;
      logic [7:0] hops [3];
      logic [7:0] highs [3];
      longint first_edge;
      int waited;
      note("round alias_short_packet");
      watchdog_cycles = edge_index + 30000;
      hops = '{8'd0, 8'd3, 8'd255};
      highs = '{8'h00, 8'h00, 8'hFF};
      for (int i = 0; i < 3; i++) begin
        logic [23:0] packet;
        packet = {hops[i], 1'b1, REG_BROADCAST_CONTROL + 7'(i), highs[i]};
        ring_exchange({40'd0, packet}, 3, reply);
        if (reply[23:0] !== {hops[i] - 8'd1, packet[15:0]}) begin
          fail($sformatf("short packet %h came back as %h", packet, reply[23:0]));
        end
      end
      expect_settings();

      settings_sent(slice_register_write(shadow, REG_BROADCAST_ACTIVITY_WINDOW, 16'd700));
      ring_drive({40'd0, 8'd3, 1'b1, REG_BROADCAST_ACTIVITY_WINDOW, 8'h02}, 3, first_edge);
      ring_drive({32'd0, ring_packet(8'd3, 1'b1, REG_BROADCAST_ACTIVITY_WINDOW, 16'd700)}, 4, first_edge);
      shadow = slice_register_write(shadow, REG_BROADCAST_ACTIVITY_WINDOW, 16'd700);
      waited = 0;
      while (ring_frames.size() < 2 && waited < 20) begin
        ring_cycles(1);
        waited++;
      end
      if (ring_frames.size() != 2 || ring_frames[0].count != 3 || ring_frames[1].count != 4
          || ring_frames[1].bytes[31:0] !== ring_packet(8'd2, 1'b1, REG_BROADCAST_ACTIVITY_WINDOW, 16'd700)) begin
        fail($sformatf("%0d replies to a short packet and a broadcast after it", ring_frames.size()));
      end
      ring_frames.delete();
      ring_cycles(1);
      expect_settings();
      settle_settings();
    endtask

    // A ring reset cuts a broadcast of the window, first between bytes 1 and 2, then right after
    // the last byte. Either way the slice ends on the rewrite, and decisions are judged only after
    // the passes that the rewrite starts.
    task broadcast_ring_cut_round();
      note("round broadcast_ring_cut");
      watchdog_cycles = edge_index + 40000;
      quiesce();
      broadcast_cut(8'd4, REG_BROADCAST_ACTIVITY_WINDOW, 16'd1000, 1);
      expect_reset_values();
      ring_write_at(8'd3, REG_BROADCAST_CONTROL, 16'h0003);
      ring_write_at(8'd0, REG_BROADCAST_REFRACTORY, 16'h0073);
      ring_write_at(8'd255, REG_BROADCAST_ACTIVITY_WINDOW, 16'd1000);
      settle_settings();
      expect_settings();
      judged_traffic(1000);

      broadcast_cut(8'd2, REG_BROADCAST_ACTIVITY_WINDOW, 16'd2500, 3);
      expect_reset_values();
      ring_write_at(8'd9, REG_BROADCAST_CONTROL, 16'h0003);
      ring_write_at(8'd6, REG_BROADCAST_REFRACTORY, 16'h0075);
      ring_write_at(8'd0, REG_BROADCAST_ACTIVITY_WINDOW, 16'd250);
      settle_settings();
      expect_settings();
      judged_traffic(1000);
    endtask

    // STATUS AGE
    // Reads back to back, five ring cycles apart, so that byte 1 meets every phase of the status
    // handshake. Returns the values and the times of the edges that sampled byte 1.
    task ring_read_train(logic [6:0] address, int count, output logic [15:0] values [$],
                         output realtime sample_ns [$]);
      longint first_edge;
      int waited;
      values.delete();
      sample_ns.delete();
      ring_frames.delete();
      for (int i = 0; i < count; i++) begin
        ring_drive({32'd0, ring_packet(8'd0, 1'b0, address, 16'd0)}, 4, first_edge);
        sample_ns.push_back(ring_edge_ns - real'(ring_edge - first_edge - 1) * RING_PERIOD_NS);
      end
      waited = 0;
      while (ring_frames.size() < count && waited < 20) begin
        ring_cycles(1);
        waited++;
      end
      if (ring_frames.size() != count) begin
        fail($sformatf("%0d ring replies to %0d reads", ring_frames.size(), count));
      end
      foreach (ring_frames[i]) begin
        if (ring_frames[i].count != 4 || ring_frames[i].bytes[31:16] !== {8'hFF, 1'b0, address}) begin
          fail($sformatf("reply %h to a read of %h", ring_frames[i].bytes[31:0], address));
        end
        values.push_back(ring_frames[i].bytes[15:0]);
      end
      ring_frames.delete();
      ring_cycles(1);
    endtask

    // A count that changes at a core edge reaches a read only through a snapshot taken at a later
    // edge, whose request passes at least one ring flop before the shadow loads at a later ring
    // edge, and the read takes the shadow as it stood before the edge that samples byte 1. A
    // half-row is decided at c3 at the earliest, more than four cycles after its strobe, so no
    // read may count an event of a row strobed less than two ring cycles and four core cycles
    // before that edge.
    function void check_status_age(logic [15:0] value, logic [15:0] base, realtime sample_ns,
                                   inout realtime closest);
      int rows;
      realtime latest;
      rows = (int'(16'(value - base)) + 1) / 2;
      if (rows == 0) begin
        return;
      end
      if (rows > strobe_times.size()) begin
        fail($sformatf("STATUS_EVENTS read %0d after %0d strobes from a count of %0d", value,
                       strobe_times.size(), base));
        return;
      end
      latest = sample_ns - 2.0 * RING_PERIOD_NS - 4.0 * period_ns;
      if (strobe_times[rows - 1] > latest) begin
        fail($sformatf("STATUS_EVENTS read %0d at %0.3f ns counts the row strobed at %0.3f ns, %0.3f ns before byte 1",
                       value, sample_ns, strobe_times[rows - 1], sample_ns - strobe_times[rows - 1]));
      end else if (latest - strobe_times[rows - 1] < closest) begin
        closest = latest - strobe_times[rows - 1];
      end
    endfunction

    // Status snapshot taken when its request rises (status crossing)
    task status_age_round();
      logic [15:0] base;
      logic [15:0] values [$];
      realtime sample_ns [$];
      realtime closest;
      note("round status_age");
      watchdog_cycles = edge_index + 20000;
      quiesce();
      wait_quiet();
      ring_write(REG_CONTROL, 16'h0000);
      ring_cycles(CROSSING_RING_CYCLES + 2);
      model.registers.control = shadow.control;
      ring_read(REG_STATUS_EVENTS, base);
      if (base !== 16'(model.events_written)) begin
        fail($sformatf("STATUS_EVENTS reads %0d at rest, expected %0d", base, model.events_written));
      end

      // full rate, every half non-empty
      strobe_times.delete();
      strobe_log = 1'b1;
      die.answer_cycles = 0;
      die.answer_spread = 0;
      die.density = 30;
      die.full_rate_order = 1'b1;
      die.generated_rows = '1;
      die.generate_rows = 1'b1;
      die.set_hold(1'b0);
      cycles(300);
      ring_read_train(REG_STATUS_EVENTS, STATUS_AGE_READS, values, sample_ns);
      die.generate_rows = 1'b0;
      die.full_rate_order = 1'b0;
      quiesce();
      strobe_log = 1'b0;

      closest = 1.0e9;
      foreach (values[i]) begin
        check_status_age(values[i], base, sample_ns[i], closest);
      end
      if (values.size() == 0 || values[0] == base || values[$] == values[0]) begin
        fail("STATUS_EVENTS did not move through the reads while rows flowed");
      end
      note($sformatf("%0d STATUS_EVENTS reads while rows flowed, the closest %0.3f ns older than the bound",
                     STATUS_AGE_READS, closest));
      check_status();
    endtask

    task test_broadcast();
      tick_cycles = 4;
      watchdog_cycles = 40000;
      start_up(SLICE_REGISTERS_RESET);
      broadcast_rounds();
    endtask

    // One broadcast round alone, from the settings that the round before it leaves, with traffic
    // after it under the settings it leaves.
    task test_broadcast_round(string name);
      tick_cycles = 4;
      watchdog_cycles = 40000;
      start_up(registers_of(16'h0003, 16'h0073, 16'd100));
      wait_quiet();
      case (name)
        "broadcast_ring_reset": broadcast_ring_reset_round();
        "broadcast_core_reset": broadcast_core_reset_round();
        "broadcast_traffic": broadcast_traffic_round();
        "broadcast_unicast": broadcast_unicast_round();
        "alias_read": alias_read_round();
        "alias_short_packet": alias_short_packet_round();
        "broadcast_ring_cut": broadcast_ring_cut_round();
        default: fail($sformatf("unknown broadcast round %s", name));
      endcase
      judged_traffic(600);
    endtask

    // SINGLE ROUNDS
    // Each round of a run above can also run alone.
    task test_full_rate_worst();
      tick_cycles = 4;
      watchdog_cycles = 40000;
      start_up(registers_of(16'h0000, 16'h0078, 16'h07D0));
      die.density = 30;
      full_rate_worst_round();
    endtask

    task test_short_reset();
      tick_cycles = 4;
      watchdog_cycles = 40000;
      start_up(registers_of(16'h0003, 16'h0085, 16'd800));
      wait_quiet();
      die.density = 6;
      ready_percent = 85;
      short_reset_round();
    endtask

    task test_ring_reset_keeps();
      tick_cycles = 4;
      watchdog_cycles = 40000;
      start_up(registers_of(16'h0003, 16'h0083, 16'd800));
      wait_quiet();
      die.answer_spread = 3;
      die.density = 6;
      ready_percent = 85;
      ring_reset_keeps_round();
    endtask

    task test_lone_row();
      tick_cycles = 4;
      watchdog_cycles = 40000;
      start_up(SLICE_REGISTERS_RESET);
      lone_row_round();
    endtask

    task test_scrub_edge();
      tick_cycles = 2;
      start_up(SLICE_REGISTERS_RESET);
      scrub_edge_round();
    endtask

    task test_scrub_phase();
      tick_cycles = 4;
      start_up(SLICE_REGISTERS_RESET);
      scrub_phase_round();
    endtask

    task test_settings();
      tick_cycles = 4;
      start_up(SLICE_REGISTERS_RESET);
      age_round();
      settings_round();
    endtask

    task test_scrub_period14();
      tick_cycles = 2;
      start_up(SLICE_REGISTERS_RESET);
      scrub_period14_round();
    endtask

    task test_reset_alone();
      tick_cycles = 4;
      start_up(registers_of(16'h0001, 16'h0078, 16'h07D0));
      reset_alone_round();
    endtask

  endclass

  slice_bench bench = new();

  // Outputs are sampled at the falling edge, where they are settled in every simulator. The
  // sample taken after rising edge k is what the slice shows to rising edge k + 1.
  always @(negedge clk) begin
    bench.clock_edge();
  end

  // PIN DRIVERS
  // Some simulators pass a variable written by a class task on to continuous logic only at the
  // next clock edge, so every pin of the slice is driven from a module process. The pins move a
  // little after the rising edge, as the outputs of the top's flops do, which keeps them clear of
  // the slice's gated clocks.
  always begin
    @(posedge clk);
    bench.tick();
    #(offset_ns / 2.0);
    rst_n = !core_reset_request && !core_pulse_low;
    test_mode = test_mode_request;
    time_now = time_abs[15:0];
    sev_ready = ready_random ? random.chance(ready_percent) : ready_level;
  end

  // A core reset pulse shorter than a ring cycle starts just after a rising edge of clk and is
  // timed in ns.
  always begin
    wait (core_pulse_request);
    @(posedge clk);
    #(offset_ns / 2.0);
    core_pulse_low = 1'b1;
    rst_n = 1'b0;
    #(core_pulse_ns);
    core_pulse_low = 1'b0;
    rst_n = !core_reset_request;
    core_pulse_request = 1'b0;
  end

  always begin
    @(posedge ring_clk);
    ring_edge = ring_edge + 1;
    ring_edge_ns = $realtime;
    #(RING_DRIVE_NS);
    ring_rst_n = !ring_reset_request;
    ring_in_frame = ring_next_frame;
    ring_in_data = ring_next_data;
  end

  always @(negedge ring_clk) begin
    bench.ring_sample();
  end

  always @(row_strobe) begin
    if (strobe_log) begin
      strobe_times.push_back($realtime);
    end
  end

  // FUNCTIONAL MODE
  // Every round but test_mode runs with both scan controls low from start to end.
  always @(negedge clk or scan_en or test_mode) begin
    if (test_name != "test_mode") begin
      assert (scan_en === 1'b0 && test_mode === 1'b0)
        else $error("scan_en %b or test_mode %b not low in the functional round %s", scan_en, test_mode, test_name);
    end
  end

  // The neighbors' transfers move a little after the rising edge before the edge that samples
  // them. Between transfers the row and word carry noise.
  always begin
    longint sample;
    int slot;
    @(posedge clk);
    #(offset_ns / 2.0);
    sample = edge_index + 1;
    slot = int'(sample % LINK_PLAN);
    edge_west_in_valid = plan_edge[MIRROR_WEST][slot] == sample;
    edge_west_in_row = edge_west_in_valid ? plan_row[MIRROR_WEST][slot] : 7'(link_random.next());
    edge_west_in_word = edge_west_in_valid ? plan_word[MIRROR_WEST][slot] : 16'(link_random.next());
    edge_east_in_valid = plan_edge[MIRROR_EAST][slot] == sample;
    edge_east_in_row = edge_east_in_valid ? plan_row[MIRROR_EAST][slot] : 7'(link_random.next());
    edge_east_in_word = edge_east_in_valid ? plan_word[MIRROR_EAST][slot] : 16'(link_random.next());
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    link_random = new(seed + 11);
    for (int side = 0; side < 2; side++) begin
      for (int slot = 0; slot < LINK_PLAN; slot++) begin
        plan_edge[side][slot] = -1;
      end
      for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++) begin
        link_last_event[side][tile_row] = -(longint'(1) << 48);
      end
      link_sweep[side] = 0;
      link_burst_left[side] = 0;
    end
    pass_expected = 1'b1;
    pass_windows.push_back(SLICE_REGISTERS_RESET.activity_window);
    pass_window_edges.push_back(0);
    model = new();
    die.reseed(seed + 7);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "smoke": bench.test_smoke();
      "full_rate": bench.test_full_rate();
      "latency": bench.test_latency();
      "reservation": bench.test_reservation();
      "reset_core": bench.test_reset_core();
      "reset_ring": bench.test_reset_ring();
      "unsolicited": bench.test_unsolicited();
      "scrub": bench.test_scrub();
      "ring": begin
        bench.test_ring();
        bench.broadcast_rounds();
        bench.status_age_round();
      end
      "filters": bench.test_filters();
      "test_mode": bench.test_test_mode();
      "window": bench.window_then_edge_links();
      "full_rate_worst": bench.test_full_rate_worst();
      "short_reset": bench.test_short_reset();
      "ring_reset_keeps": bench.test_ring_reset_keeps();
      "lone_row": bench.test_lone_row();
      "scrub_edge": bench.test_scrub_edge();
      "scrub_phase": bench.test_scrub_phase();
      "settings": bench.test_settings();
      "scrub_period14": bench.test_scrub_period14();
      "reset_alone": bench.test_reset_alone();
      "edge_links": bench.test_edge_links();
      "broadcast": bench.test_broadcast();
      "status_age": begin
        bench.start_up(SLICE_REGISTERS_RESET);
        bench.status_age_round();
      end
      "broadcast_ring_reset", "broadcast_core_reset", "broadcast_traffic", "broadcast_unicast", "alias_read",
        "alias_short_packet", "broadcast_ring_cut": bench.test_broadcast_round(test_name);
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase

    if (rows_captured == 0) begin
      bench.fail("no row was captured");
    end
    if (die.errors != 0) begin
      bench.fail($sformatf("%0d pixel-die protocol errors", die.errors));
    end
    if (out_row_writes == 0 || passes_seen == 0) begin
      bench.fail($sformatf("%0d row write-backs and %0d passes seen on the links", out_row_writes, passes_seen));
    end
    $display("links out: %0d row write-backs, %0d scrubs, %0d pass writes, %0d passes", out_row_writes, out_scrubs,
             out_pass_writes, passes_seen);
    $display("links in: %0d transfers taken, %0d sent in a core reset; %0d edge pixel events passed through a mirror alone, %0d free halves",
             link_transfers, link_ignored, model.mirror_passes, model.free_decisions);
    $display("%0d rows captured, %0d events delivered, %0d cycles", rows_captured, transfers, edge_index);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
