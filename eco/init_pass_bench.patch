--- a/tb/evr_slice_tb.sv
+++ b/tb/evr_slice_tb.sv
@@ -282,6 +282,10 @@
   longint           out_scrubs = 0;
   longint           out_pass_writes = 0;
   int               passes_seen = 0;
+  bit               link_log = 1'b0;         // every outgoing transfer is kept for a directed round
+  row_write_t       logged_transfers [$];
+  logic [15:0]      logged_from_words [2][TILE_ROWS];   // own words as they stood when the log began
+  row_write_t       pass_writes [$];
 
   // BENCH PROCEDURES
   // Kept in a class so that each procedure is compiled once and not copied into every caller.
@@ -1090,6 +1094,13 @@
                        edge_west_out_row, edge_east_out_row, edge_west_out_word, edge_east_out_word, write_edge, link_held));
       end
       link_held = {edge_west_out_row, edge_east_out_row, edge_west_out_word, edge_east_out_word};
+      if (link_log && valid) begin
+        row_write_t transfer;
+        transfer.write_edge = write_edge;
+        transfer.row = tile_row;
+        transfer.word = words;
+        logged_transfers.push_back(transfer);
+      end
 
       // row write-backs
       while (row_writes.size() != 0 && row_writes[0].write_edge < write_edge) begin
@@ -3680,6 +3691,337 @@
       shift_decisions("coarse_shift 15 written as the ring reset ends", 52);
     endtask
 
+    // INITIALIZATION PASS
+    // The first write of every pass, after a core reset and in RUN, must use the slice's time and
+    // the settings that the pass runs under. The links show the activity words of each pass write,
+    // and rows 0 and 1 meet refractory entry 0 of every pair.
+    localparam int INIT_TICK_CYCLES = 850;
+    localparam logic [15:0] INIT_TIME = 16'h068C;          // coarse 13 at coarse_shift 7
+    localparam logic [15:0] INIT_TIME_BEFORE = 16'h03F8;   // coarse 7, a few ticks before the reset
+    localparam logic [127:0] ALL_ON = {64{2'b01}};
+
+    task init_pass_rounds();
+      init_core_reset_round();
+      init_core_reset_traffic_round();
+      init_settings_run_round();
+      init_settings_restart_round();
+    endtask
+
+    function void log_links();
+      logged_transfers.delete();
+      for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++) begin
+        logged_from_words[MIRROR_WEST][tile_row] = own_word[MIRROR_WEST][tile_row];
+        logged_from_words[MIRROR_EAST][tile_row] = own_word[MIRROR_EAST][tile_row];
+      end
+      link_log = 1'b1;
+    endfunction
+
+    // Transfers from an edge on with another one on the edge before or after them. Scrub writes
+    // never come on consecutive edges, but in RUN the scrubber's last write can come just before
+    // the pass. The rounds in RUN make every word recent first, so that scrub sends its word
+    // unchanged, which no pass write does. Returns the number of runs.
+    function int collect_pass(longint from_edge, bit in_run);
+      row_write_t transfers [$];
+      int runs;
+      pass_writes.delete();
+      foreach (logged_transfers[i]) begin
+        if (logged_transfers[i].write_edge >= from_edge) begin
+          transfers.push_back(logged_transfers[i]);
+        end
+      end
+      runs = 0;
+      foreach (transfers[i]) begin
+        bit joined_before;
+        bit joined_after;
+        joined_before = i > 0 && transfers[i - 1].write_edge == transfers[i].write_edge - 1;
+        joined_after = i + 1 < transfers.size() && transfers[i + 1].write_edge == transfers[i].write_edge + 1;
+        if (joined_before || joined_after) begin
+          if (!joined_before) begin
+            runs++;
+          end
+          pass_writes.push_back(transfers[i]);
+        end
+      end
+      if (in_run && pass_writes.size() > 1
+          && pass_writes[0].word[MIRROR_WEST] == logged_from_words[MIRROR_WEST][pass_writes[0].row]
+          && pass_writes[0].word[MIRROR_EAST] == logged_from_words[MIRROR_EAST][pass_writes[0].row]) begin
+        note($sformatf("scrub of tile row %0d at edge %0d, just before the pass", pass_writes[0].row, pass_writes[0].write_edge));
+        void'(pass_writes.pop_front());
+      end
+      return runs;
+    endfunction
+
+    function bit time_word_fits(logic [15:0] word, longint write_edge, logic [15:0] window);
+      for (longint at = write_edge - 6; at <= write_edge; at++) begin
+        if (word == 16'(time_at_edge[at % 1024] - longint'(window))) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // Pass writes first to first + count - 1 on consecutive edges, tile rows 0 to 127 and again,
+    // with both words the slice's time less the window. Only the first fault is reported.
+    function void check_pass_writes(string name, int first, int count, logic [15:0] window);
+      for (int i = 0; i < count; i++) begin
+        row_write_t transfer;
+        transfer = pass_writes[first + i];
+        if (i > 0 && transfer.write_edge != pass_writes[first + i - 1].write_edge + 1) begin
+          fail($sformatf("%s: pass write %0d at edge %0d follows the one at edge %0d", name, i,
+                         transfer.write_edge, pass_writes[first + i - 1].write_edge));
+          return;
+        end
+        if (transfer.row != 7'(i % TILE_ROWS)) begin
+          fail($sformatf("%s: pass write %0d at edge %0d is for tile row %0d, where %0d is due", name, i,
+                         transfer.write_edge, transfer.row, i % TILE_ROWS));
+          return;
+        end
+        if (!time_word_fits(transfer.word[MIRROR_WEST], transfer.write_edge, window)
+            || !time_word_fits(transfer.word[MIRROR_EAST], transfer.write_edge, window)) begin
+          fail($sformatf("%s: pass write %0d at edge %0d carries %h and %h for tile row %0d, where %h (time %h less window %h) is due",
+                         name, i, transfer.write_edge, transfer.word[MIRROR_WEST], transfer.word[MIRROR_EAST],
+                         transfer.row, 16'(time_at_edge[(transfer.write_edge - 1) % 1024] - longint'(window)),
+                         16'(time_at_edge[(transfer.write_edge - 1) % 1024]), window));
+          return;
+        end
+      end
+    endfunction
+
+    function void check_single_pass(string name, longint from_edge, bit in_run, logic [15:0] window);
+      int runs;
+      runs = collect_pass(from_edge, in_run);
+      if (pass_writes.size() == 0) begin
+        fail($sformatf("%s: no pass on the links from edge %0d", name, from_edge));
+        return;
+      end
+      note($sformatf("%s: %0d transfers on consecutive edges from edge %0d to %0d, the first for tile row %0d with %h and %h",
+                     name, pass_writes.size(), pass_writes[0].write_edge, pass_writes[$].write_edge,
+                     pass_writes[0].row, pass_writes[0].word[MIRROR_WEST], pass_writes[0].word[MIRROR_EAST]));
+      if (runs != 1 || pass_writes.size() != 2 * TILE_ROWS) begin
+        fail($sformatf("%s: %0d transfers in %0d runs on consecutive edges, where one pass of %0d is due",
+                       name, pass_writes.size(), runs, 2 * TILE_ROWS));
+      end
+      check_pass_writes(name, 0, (pass_writes.size() < 2 * TILE_ROWS) ? pass_writes.size() : 2 * TILE_ROWS, window);
+    endfunction
+
+    // No transfer from an edge on carries the slice's time less a window that is no longer in force.
+    function void check_no_window(string name, longint from_edge, logic [15:0] window);
+      foreach (logged_transfers[i]) begin
+        if (logged_transfers[i].write_edge >= from_edge
+            && time_word_fits(logged_transfers[i].word[MIRROR_WEST], logged_transfers[i].write_edge, window)
+            && time_word_fits(logged_transfers[i].word[MIRROR_EAST], logged_transfers[i].write_edge, window)) begin
+          fail($sformatf("%s: transfer of tile row %0d at edge %0d carries %h and %h, the time less the old window %h",
+                         name, logged_transfers[i].row, logged_transfers[i].write_edge, logged_transfers[i].word[MIRROR_WEST],
+                         logged_transfers[i].word[MIRROR_EAST], window));
+          return;
+        end
+      end
+    endfunction
+
+    // Waits for the events that the model expects. Missing ones are reported and dropped, so the
+    // run goes on to its other checks.
+    task expect_delivered(string name, int limit);
+      int waited;
+      waited = 0;
+      while (expected.size() != 0 && waited < limit) begin
+        cycles(1);
+        waited++;
+      end
+      if (expected.size() != 0) begin
+        fail($sformatf("%s: %0d expected events not delivered within %0d cycles, the first %s", name,
+                       expected.size(), limit, event_text(expected[0].word)));
+        model.events_written -= expected.size();
+        expected.delete();
+      end
+    endtask
+
+    // Rows 0 and 1 with every pixel ON in both halves, granted once the quiet time is over. An age
+    // written from time 0 is (0 >> coarse_shift) - period, which holds back every pixel of entry 0
+    // while the coarse time is less than period ticks past it.
+    task first_rows(string name);
+      longint coarse;
+      logic [3:0] distance;
+      watch_first = 0;
+      watch_last = 1;
+      watch_results.delete();
+      die.answer_cycles = 0;
+      die.answer_spread = 0;
+      die.set_hold(1'b0);
+      for (int row = 0; row < 2; row++) begin
+        fire(row, ALL_ON);
+        if (watch_kept != '1) begin
+          fail($sformatf("%s: model keeps columns %h of row %0d", name, watch_kept, row));
+        end
+      end
+      coarse = watch_ts >> coarse_shift(shadow);
+      distance = coarse[3:0] + 4'(refractory_period(shadow));
+      if (int'(distance) >= refractory_period(shadow)) begin
+        fail($sformatf("%s: coarse time %0d leaves an age from time 0 expired", name, coarse));
+      end
+      expect_decisions(name, "11");
+      expect_delivered(name, 40);
+      watch_first = -1;
+      watch_last = -1;
+      quiesce();
+    endtask
+
+    // Start-up with the refractory filter alone: ring reset released, CONTROL written and the
+    // filter settings left at their reset values, then the core reset released. The time base
+    // has long left 0 and reads INIT_TIME from before the first active edge on.
+    task init_core_reset_round();
+      note("round init_core_reset");
+      watchdog_cycles = edge_index + 20000;
+      quiesce();
+      core_reset_begin();
+      ring_reset_begin();
+      ring_cycles(2);
+      ring_reset_end();
+      ring_cycles(4);
+      ring_write(REG_CONTROL, 16'h0001);
+      ring_cycles(2);
+      tick_cycles = INIT_TICK_CYCLES;
+      tick_count = 0;
+      time_abs = INIT_TIME;
+      log_links();
+      core_reset_end();
+      wait_state_ready();
+      link_log = 1'b0;
+      expect_settings();
+      note($sformatf("first active edge %0d", core_active_edge));
+      check_single_pass("pass after the core reset", core_active_edge, 1'b0, SLICE_REGISTERS_RESET.activity_window);
+      first_rows("rows 0 and 1 after the core reset");
+    endtask
+
+    // A core reset of 300 cycles in mid-traffic, with the filter settings in force equal to their
+    // reset values, so the resend waits at the first active edge and loads the same values. The
+    // time moves from coarse 7 to coarse 8 inside the reset.
+    task init_core_reset_traffic_round();
+      longint time_at_start;
+      note("round init_core_reset_traffic");
+      watchdog_cycles = edge_index + 30000;
+      quiesce();
+      core_reset_begin();
+      write_all(registers_of(16'h0001, SLICE_REGISTERS_RESET.refractory, SLICE_REGISTERS_RESET.activity_window));
+      tick_cycles = INIT_TICK_CYCLES;
+      tick_count = 0;
+      time_abs = INIT_TIME_BEFORE;
+      core_reset_end();
+      wait_state_ready();
+      wait_quiet();
+
+      // traffic away from group 0 until the tick to 0x0400 is 150 cycles off
+      die.generated_rows = '1;
+      die.generated_rows[7:0] = '0;
+      die.density = 6;
+      die.answer_cycles = 0;
+      die.answer_spread = 3;
+      die.generate_rows = 1'b1;
+      die.set_hold(1'b0);
+      while (time_abs < 16'h03FF || (time_abs == 16'h03FF && tick_count < INIT_TICK_CYCLES - 150)) begin
+        cycles(1);
+      end
+      core_reset_begin();
+      die.generate_rows = 1'b0;
+      die.set_hold(1'b1);
+      cycles(300);
+      log_links();
+      core_reset_end();
+      wait_state_ready();
+      link_log = 1'b0;
+      time_at_start = time_at_edge[core_active_edge % 1024];
+      note($sformatf("first active edge %0d, time %h", core_active_edge, 16'(time_at_start)));
+      if (time_at_start >> 7 != 8) begin
+        fail($sformatf("time %h at the first active edge, where coarse 8 is aimed at", 16'(time_at_start)));
+      end
+      check_single_pass("pass after the core reset in mid-traffic", core_active_edge, 1'b0,
+                        SLICE_REGISTERS_RESET.activity_window);
+      wait_quiet();
+      die.generated_rows = '1;
+      first_rows("rows 0 and 1 after the core reset in mid-traffic");
+    endtask
+
+    // One row in every tile row with pixels in tiles 0 and 15, so every word on the links is recent.
+    task fill_edge_tiles();
+      die.answer_cycles = 0;
+      die.answer_spread = 0;
+      for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++) begin
+        push_pixel_row(4 * tile_row + 3, pixel(0, 1'b0, 1'b1) | pixel(STRIP_COLUMNS - 1, 1'b0, 1'b1));
+      end
+      die.set_hold(1'b0);
+      quiesce();
+    endtask
+
+    // One write of a filter setting to an idle slice in RUN. A tick has just passed, so the time
+    // stays still until the pass is over.
+    task settings_pass(string name, logic [6:0] address, logic [15:0] data);
+      longint from;
+      logic [15:0] old_window;
+      fill_edge_tiles();
+      while (tick_count > 4) begin
+        cycles(1);
+      end
+      from = edge_index;
+      old_window = shadow.activity_window;
+      log_links();
+      ring_write(address, data);
+      settle_settings();
+      link_log = 1'b0;
+      check_single_pass(name, from, 1'b1, shadow.activity_window);
+      if (old_window != shadow.activity_window) begin
+        check_no_window(name, from, old_window);
+      end
+    endtask
+
+    task init_settings_run_round();
+      note("round init_settings_run");
+      watchdog_cycles = edge_index + 20000;
+      quiesce();
+      tick_cycles = INIT_TICK_CYCLES;
+      ring_write(REG_REFRACTORY, 16'h0085);
+      ring_write(REG_ACTIVITY_WINDOW, 16'h07D0);
+      settle_settings();
+      settings_pass("pass after ACTIVITY_WINDOW 07d0 to 1234", REG_ACTIVITY_WINDOW, 16'h1234);
+      settings_pass("pass after REFRACTORY 0085 to 0086", REG_REFRACTORY, 16'h0086);
+      expect_settings();
+    endtask
+
+    // Two window writes one idle ring cycle apart, so the second loads while the pass of the first
+    // runs. The pass restarts from tile row 0 under the second window.
+    task init_settings_restart_round();
+      logic [15:0] windows [$];
+      longint from;
+      int restart;
+      note("round init_settings_restart");
+      watchdog_cycles = edge_index + 20000;
+      quiesce();
+      tick_cycles = INIT_TICK_CYCLES;
+      ring_write(REG_ACTIVITY_WINDOW, 16'h07D0);
+      settle_settings();
+      fill_edge_tiles();
+      while (tick_count > 4) begin
+        cycles(1);
+      end
+      from = edge_index;
+      log_links();
+      windows = '{16'h0C00, 16'h1234};
+      ring_write_burst(REG_ACTIVITY_WINDOW, windows);
+      settle_settings();
+      link_log = 1'b0;
+      void'(collect_pass(from, 1'b1));
+      restart = pass_writes.size() - 2 * TILE_ROWS;
+      note($sformatf("restarted pass: %0d transfers on consecutive edges, %0d of them before the restart",
+                     pass_writes.size(), restart));
+      if (restart <= 0 || restart >= 2 * TILE_ROWS) begin
+        fail($sformatf("%0d pass writes after two window writes, where a pass cut by a restart is aimed at",
+                       pass_writes.size()));
+      end else begin
+        check_pass_writes("pass before the restart", 0, restart, windows[0]);
+        check_pass_writes("restarted pass", restart, 2 * TILE_ROWS, windows[1]);
+      end
+      check_no_window("passes after two window writes", from, 16'h07D0);
+      expect_settings();
+    endtask
+
     task test_broadcast();
       tick_cycles = 4;
       watchdog_cycles = 40000;
@@ -3728,6 +4070,22 @@
       judged_traffic(600);
     endtask
 
+    // One initialization pass round alone, with traffic after it under the settings it leaves.
+    task test_init_pass_round(string name);
+      tick_cycles = 4;
+      watchdog_cycles = 40000;
+      start_up(registers_of(16'h0003, 16'h0073, 16'd100));
+      wait_quiet();
+      case (name)
+        "init_core_reset": init_core_reset_round();
+        "init_core_reset_traffic": init_core_reset_traffic_round();
+        "init_settings_run": init_settings_run_round();
+        "init_settings_restart": init_settings_restart_round();
+        default: fail($sformatf("unknown initialization pass round %s", name));
+      endcase
+      judged_traffic(600);
+    endtask
+
     // SINGLE ROUNDS
     // Each round of a run above can also run alone.
     task test_full_rate_worst();
@@ -3919,6 +4277,7 @@
         bench.broadcast_rounds();
         bench.status_age_round();
         bench.shift_rounds();
+        bench.init_pass_rounds();
       end
       "filters": bench.test_filters();
       "test_mode": bench.test_test_mode();
@@ -3942,6 +4301,8 @@
         "alias_short_packet", "broadcast_ring_cut": bench.test_broadcast_round(test_name);
       "shift_below_bound", "shift_other_registers", "shift_clamp", "shift_period_clamp", "shift_broadcast",
         "shift_no_pass", "shift_core_reset", "shift_core_release", "shift_ring_release": bench.test_shift_round(test_name);
+      "init_core_reset", "init_core_reset_traffic", "init_settings_run",
+        "init_settings_restart": bench.test_init_pass_round(test_name);
       default: bench.fail($sformatf("unknown test %s", test_name));
     endcase
 
