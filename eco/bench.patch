--- a/tb/evr_ref_pkg.sv
+++ b/tb/evr_ref_pkg.sv
@@ -39,6 +39,7 @@
   localparam logic [6:0] REG_BROADCAST_CONTROL = 7'h40;      // write-only aliases of 0x00 to 0x02
   localparam logic [6:0] REG_BROADCAST_REFRACTORY = 7'h41;
   localparam logic [6:0] REG_BROADCAST_ACTIVITY_WINDOW = 7'h42;
+  localparam logic [3:0] COARSE_SHIFT_MAX = 4'd12;
 
   // TOP REGISTERS
   localparam logic [6:0] REG_PRESCALE = 7'h00;
@@ -67,17 +68,22 @@
     return address >= REG_BROADCAST_CONTROL && address <= REG_BROADCAST_ACTIVITY_WINDOW;
   endfunction
 
-  // Reserved bits are dropped and a period of 15 is stored as 14. An alias writes its register.
+  // Reserved bits are dropped, a period of 15 is stored as 14 and a coarse_shift above 12 as 12.
+  // An alias writes its register.
   function automatic slice_registers_t slice_register_write(slice_registers_t registers,
                                                             logic [6:0] address,
                                                             logic [15:0] data);
     slice_registers_t result;
     logic [6:0] target;
+    logic [3:0] shift;
+    logic [3:0] period;
     result = registers;
     target = slice_register_broadcast(address) ? {1'b0, address[5:0]} : address;
+    shift = (data[7:4] > COARSE_SHIFT_MAX) ? COARSE_SHIFT_MAX : data[7:4];
+    period = (data[3:0] == 4'd15) ? 4'd14 : data[3:0];
     case (target)
       REG_CONTROL: result.control = {14'd0, data[1:0]};
-      REG_REFRACTORY: result.refractory = {8'd0, data[7:4], (data[3:0] == 4'd15) ? 4'd14 : data[3:0]};
+      REG_REFRACTORY: result.refractory = {8'd0, shift, period};
       REG_ACTIVITY_WINDOW: result.activity_window = data;
       default: result = registers;
     endcase
--- a/tb/evr_slice_tb.sv
+++ b/tb/evr_slice_tb.sv
@@ -294,6 +294,8 @@
     localparam int SETTINGS_GROUP = 50;     // tile rows 100 and 101, kept silent for the settings probes
     localparam int PHASE_SPACING = 17;      // cycles between the scrub phase round's rows
     localparam int STATUS_AGE_READS = 12;
+    localparam int SHIFT_ROW = 404;         // in group 50, kept silent for the probes
+    localparam int SHIFT_TICK_CYCLES = 1;
 
     // CHECK HELPERS
     function void note(string text);
@@ -3472,6 +3474,212 @@
       check_status();
     endtask
 
+    // SHIFT BOUND
+    // A write of 13, 14 or 15 to coarse_shift stores 12. The decisions are shown with period 2 and
+    // a tick of one cycle. A pixel passes, is held back one coarse tick later and passes two ticks
+    // later. A stored shift of 13 or more keeps the coarse time still over those two ticks, so it
+    // holds the third event back as well.
+    task shift_rounds();
+      shift_below_bound_round();
+      shift_other_registers_round();
+      shift_clamp_round();
+      shift_period_clamp_round();
+      shift_broadcast_round();
+      shift_no_pass_round();
+      shift_core_reset_round();
+      shift_core_release_round();
+      shift_ring_release_round();
+    endtask
+
+    task shift_decisions(string name, int column);
+      int ticks_before;
+      longint base;
+      set_control(16'h0001);
+      ticks_before = tick_cycles;
+      tick_cycles = SHIFT_TICK_CYCLES;
+      watch_first = SHIFT_ROW;
+      watch_last = SHIFT_ROW;
+      watch_results.delete();
+      wait_coarse((time_abs >> COARSE_SHIFT_MAX) + 1, COARSE_SHIFT_MAX);
+      fire(SHIFT_ROW, pixel(column, 1, 0));
+      base = watch_ts >> COARSE_SHIFT_MAX;
+      wait_coarse(base + 1, COARSE_SHIFT_MAX);
+      fire(SHIFT_ROW, pixel(column, 0, 1));
+      wait_coarse(base + 2, COARSE_SHIFT_MAX);
+      fire(SHIFT_ROW, pixel(column, 1, 1));
+      expect_decisions(name, "101");
+      quiesce();
+      watch_first = -1;
+      watch_last = -1;
+      tick_cycles = ticks_before;
+    endtask
+
+    // Shifts 0 to 12 are stored as written, with any period and reserved bits set.
+    task shift_below_bound_round();
+      logic [15:0] data;
+      note("round shift_below_bound");
+      watchdog_cycles = edge_index + 30000;
+      quiesce();
+      for (int shift = 0; shift <= int'(COARSE_SHIFT_MAX); shift++) begin
+        data = {8'(random.next()), 4'(shift), 4'(random.below(16))};
+        ring_write(REG_REFRACTORY, data);
+        expect_register(REG_REFRACTORY, {8'd0, data[7:4], (data[3:0] == 4'hF) ? 4'hE : data[3:0]});
+      end
+      settle_settings();
+    endtask
+
+    // Low bytes that the bound acts on, written to CONTROL and ACTIVITY_WINDOW by unicast and by
+    // their aliases, are stored unchanged. A REFRACTORY write for another slice passes on with its
+    // data as sent and leaves this slice's register alone.
+    task shift_other_registers_round();
+      logic [7:0] low [3];
+      logic [15:0] refractory;
+      note("round shift_other_registers");
+      watchdog_cycles = edge_index + 30000;
+      quiesce();
+      low = '{8'hF0, 8'hD5, 8'hFF};
+      ring_read(REG_REFRACTORY, refractory);
+      foreach (low[i]) begin
+        ring_write_at(8'd0, REG_ACTIVITY_WINDOW, {8'(4 * i + 1), low[i]});
+        expect_register(REG_ACTIVITY_WINDOW, {8'(4 * i + 1), low[i]});
+        ring_write_at(8'd6, REG_BROADCAST_ACTIVITY_WINDOW, {8'(4 * i + 2), low[i]});
+        expect_register(REG_ACTIVITY_WINDOW, {8'(4 * i + 2), low[i]});
+        ring_write_at(8'd3, REG_BROADCAST_CONTROL, {8'h5A, low[i] ^ 8'h03});
+        expect_register(REG_CONTROL, {14'd0, low[i][1:0] ^ 2'b11});
+        ring_write_at(8'd0, REG_CONTROL, {8'hA5, low[i]});
+        expect_register(REG_CONTROL, {14'd0, low[i][1:0]});
+        ring_write_at(8'd2, REG_REFRACTORY, {8'h00, low[i]});
+        expect_register(REG_REFRACTORY, refractory);
+      end
+      settle_settings();
+    endtask
+
+    // Unicast writes of 13, 14 and 15, each with period 2 and reserved bits set.
+    task shift_clamp_round();
+      logic [3:0] shifts [3];
+      note("round shift_clamp");
+      watchdog_cycles = edge_index + 80000;
+      quiesce();
+      shifts = '{4'd13, 4'd14, 4'd15};
+      foreach (shifts[i]) begin
+        ring_write(REG_REFRACTORY, {8'h5A ^ 8'(i), shifts[i], 4'd2});
+        expect_register(REG_REFRACTORY, 16'h00C2);
+        settle_settings();
+        shift_decisions($sformatf("coarse_shift %0d written", shifts[i]), 20 + 4 * i);
+      end
+    endtask
+
+    // A write of 0xFF meets both limits and stores 0xCE, first over another value and then over
+    // itself.
+    task shift_period_clamp_round();
+      note("round shift_period_clamp");
+      watchdog_cycles = edge_index + 30000;
+      quiesce();
+      ring_write(REG_REFRACTORY, 16'h0073);
+      ring_write(REG_REFRACTORY, 16'hFFFF);
+      expect_register(REG_REFRACTORY, 16'h00CE);
+      ring_write(REG_REFRACTORY, 16'h00FF);
+      expect_register(REG_REFRACTORY, 16'h00CE);
+      settle_settings();
+    endtask
+
+    // The alias takes the bound as a unicast write does, whatever hop count it carries.
+    task shift_broadcast_round();
+      note("round shift_broadcast");
+      watchdog_cycles = edge_index + 50000;
+      quiesce();
+      ring_write_at(8'd4, REG_BROADCAST_REFRACTORY, 16'h00F0);
+      expect_register(REG_REFRACTORY, 16'h00C0);
+      ring_write_at(8'd200, REG_BROADCAST_REFRACTORY, 16'h33E2);
+      expect_register(REG_REFRACTORY, 16'h00C2);
+      settle_settings();
+      shift_decisions("coarse_shift 14 broadcast", 36);
+    endtask
+
+    // With 12 in force, a write of 15 with the same period stores the value in force. No pass
+    // runs, so STATUS_STATE stays 0x0003 and a pixel that passed just before is still held back.
+    task shift_no_pass_round();
+      int ticks_before;
+      note("round shift_no_pass");
+      watchdog_cycles = edge_index + 50000;
+      quiesce();
+      ring_write(REG_REFRACTORY, 16'h00C4);
+      settle_settings();
+      set_control(16'h0001);
+      ticks_before = tick_cycles;
+      tick_cycles = SHIFT_TICK_CYCLES;
+      watch_first = SHIFT_ROW;
+      watch_last = SHIFT_ROW;
+      watch_results.delete();
+      wait_coarse((time_abs >> COARSE_SHIFT_MAX) + 1, COARSE_SHIFT_MAX);
+      fire(SHIFT_ROW, pixel(40, 1, 0));
+      quiesce();
+
+      ring_write(REG_REFRACTORY, 16'h00F4);
+      for (int i = 0; i < 6; i++) begin
+        expect_register(REG_STATUS_STATE, 16'h0003);
+      end
+      expect_register(REG_REFRACTORY, 16'h00C4);
+      settle_settings();
+      die.set_hold(1'b0);
+      fire(SHIFT_ROW, pixel(40, 0, 1));
+      expect_decisions("coarse_shift 15 over 12 in force", "10");
+      quiesce();
+      watch_first = -1;
+      watch_last = -1;
+      tick_cycles = ticks_before;
+    endtask
+
+    // The core copy takes 12 from the resend that follows the reset.
+    task shift_core_reset_round();
+      note("round shift_core_reset");
+      watchdog_cycles = edge_index + 50000;
+      quiesce();
+      core_reset_begin();
+      ring_write(REG_REFRACTORY, 16'h00F2);
+      expect_register(REG_REFRACTORY, 16'h00C2);
+      cycles(20);
+      core_reset_end();
+      wait_state_ready();
+      expect_register(REG_REFRACTORY, 16'h00C2);
+      wait_quiet();
+      shift_decisions("coarse_shift 15 written in a core reset", 44);
+    endtask
+
+    // The write lands just after the resend's load, so the node must send it again.
+    task shift_core_release_round();
+      note("round shift_core_release");
+      watchdog_cycles = edge_index + 50000;
+      quiesce();
+      core_reset_begin();
+      ring_write(REG_REFRACTORY, 16'h0073);
+      cycles(20);
+      write_at_release(REG_REFRACTORY, 16'h00F2);
+      wait_state_ready();
+      expect_register(REG_REFRACTORY, 16'h00C2);
+      wait_quiet();
+      shift_decisions("coarse_shift 15 written as the core reset ends", 48);
+    endtask
+
+    // The write's byte 0 arrives at the node's first active edge. As the first write after the
+    // reset it also sends CONTROL and ACTIVITY_WINDOW at their reset values.
+    task shift_ring_release_round();
+      note("round shift_ring_release");
+      watchdog_cycles = edge_index + 50000;
+      quiesce();
+      ring_reset_begin();
+      ring_cycles(2);
+      ring_reset_end();
+      while (ring_edge + 3 < ring_active_edge) begin
+        ring_cycles(1);
+      end
+      ring_write_at(8'd0, REG_REFRACTORY, 16'h00F2);
+      expect_register(REG_REFRACTORY, 16'h00C2);
+      settle_settings();
+      expect_settings();
+      shift_decisions("coarse_shift 15 written as the ring reset ends", 52);
+    endtask
+
     task test_broadcast();
       tick_cycles = 4;
       watchdog_cycles = 40000;
@@ -3499,6 +3707,27 @@
       judged_traffic(600);
     endtask
 
+    // One shift round alone, with traffic after it under the settings it leaves.
+    task test_shift_round(string name);
+      tick_cycles = 4;
+      watchdog_cycles = 40000;
+      start_up(registers_of(16'h0003, 16'h0073, 16'd100));
+      wait_quiet();
+      case (name)
+        "shift_below_bound": shift_below_bound_round();
+        "shift_other_registers": shift_other_registers_round();
+        "shift_clamp": shift_clamp_round();
+        "shift_period_clamp": shift_period_clamp_round();
+        "shift_broadcast": shift_broadcast_round();
+        "shift_no_pass": shift_no_pass_round();
+        "shift_core_reset": shift_core_reset_round();
+        "shift_core_release": shift_core_release_round();
+        "shift_ring_release": shift_ring_release_round();
+        default: fail($sformatf("unknown shift round %s", name));
+      endcase
+      judged_traffic(600);
+    endtask
+
     // SINGLE ROUNDS
     // Each round of a run above can also run alone.
     task test_full_rate_worst();
@@ -3689,6 +3918,7 @@
         bench.test_ring();
         bench.broadcast_rounds();
         bench.status_age_round();
+        bench.shift_rounds();
       end
       "filters": bench.test_filters();
       "test_mode": bench.test_test_mode();
@@ -3710,6 +3940,8 @@
       end
       "broadcast_ring_reset", "broadcast_core_reset", "broadcast_traffic", "broadcast_unicast", "alias_read",
         "alias_short_packet", "broadcast_ring_cut": bench.test_broadcast_round(test_name);
+      "shift_below_bound", "shift_other_registers", "shift_clamp", "shift_period_clamp", "shift_broadcast",
+        "shift_no_pass", "shift_core_reset", "shift_core_release", "shift_ring_release": bench.test_shift_round(test_name);
       default: bench.fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/evr_top_tb.sv
+++ b/tb/evr_top_tb.sv
@@ -3287,6 +3287,7 @@
     alias_read_round();
     broadcast_unicast_round();
     alias_short_packet_round();
+    shift_rounds();
   endtask
 
   // ALIAS READS
@@ -3347,6 +3348,217 @@
     round_end();
   endtask
 
+  // SHIFT BOUND
+  // A write of 13, 14 or 15 to coarse_shift stores 12 in the slice that takes it. The top's node
+  // has no REFRACTORY, and every node passes the data on as it was sent, which ring_compare checks.
+  localparam int SHIFT_LEAD_CYCLES = 600;
+
+  task automatic shift_rounds();
+    shift_below_bound_round();
+    shift_other_registers_round();
+    shift_clamp_round();
+    shift_period_clamp_round();
+    shift_broadcast_round();
+    shift_no_pass_round();
+    shift_ring_release_round();
+    shift_core_reset_round();
+    shift_core_release_round();
+  endtask
+
+  // Shifts 0 to 12 are stored as written, by unicast with any period and by the alias.
+  task automatic shift_below_bound_round();
+    logic [15:0] data;
+    int          node;
+    round_begin("shift_below_bound");
+    for (int shift = 0; shift <= int'(COARSE_SHIFT_MAX); shift++) begin
+      node = 1 + shift % SLICES;
+      data = {8'(random_source.next()), 4'(shift), 4'(random_source.below(16))};
+      ring_write(node, REG_REFRACTORY, data);
+      ring_expect(node, REG_REFRACTORY, {8'd0, data[7:4], (data[3:0] == 4'hF) ? 4'hE : data[3:0]},
+                  $sformatf("REFRACTORY after a write of %h", data));
+    end
+    ring_broadcast(8'd17, REG_BROADCAST_REFRACTORY, 16'h00C9);
+    ring_expect(1, REG_REFRACTORY, 16'h00C9, "REFRACTORY after a broadcast of 00c9");
+    ring_expect(SLICES, REG_REFRACTORY, 16'h00C9, "REFRACTORY after a broadcast of 00c9");
+    round_end();
+  endtask
+
+  // Low bytes that the bound acts on, written to CONTROL and ACTIVITY_WINDOW by their aliases and
+  // by unicast, are stored unchanged. The top's node ignores a write of 0xF0 to address 0x01.
+  task automatic shift_other_registers_round();
+    logic [7:0] low [3];
+    round_begin("shift_other_registers");
+    low = '{8'hF0, 8'hD5, 8'hFF};
+    foreach (low[i]) begin
+      ring_broadcast(8'(30 * i), REG_BROADCAST_ACTIVITY_WINDOW, {8'(4 * i + 1), low[i]});
+      ring_broadcast(8'(30 * i + 1), REG_BROADCAST_CONTROL, {8'h5A, low[i] ^ 8'h03});
+      ring_write(1 + 3 * i, REG_ACTIVITY_WINDOW, {8'(4 * i + 2), low[i]});
+      ring_write(1 + 3 * i, REG_CONTROL, {8'hA5, low[i]});
+      ring_expect(SLICES, REG_ACTIVITY_WINDOW, {8'(4 * i + 1), low[i]},
+                  $sformatf("ACTIVITY_WINDOW after a broadcast of low byte %h", low[i]));
+      ring_expect(SLICES, REG_CONTROL, {14'd0, low[i][1:0] ^ 2'b11},
+                  $sformatf("CONTROL after a broadcast of low byte %h", low[i] ^ 8'h03));
+      ring_expect(1 + 3 * i, REG_ACTIVITY_WINDOW, {8'(4 * i + 2), low[i]},
+                  $sformatf("ACTIVITY_WINDOW after a write of low byte %h", low[i]));
+      ring_expect(1 + 3 * i, REG_CONTROL, {14'd0, low[i][1:0]},
+                  $sformatf("CONTROL after a write of low byte %h", low[i]));
+    end
+    ring_write(TOP_NODE, REG_REFRACTORY, 16'h00F0);
+    ring_expect(TOP_NODE, REG_REFRACTORY, 16'h0000, "unknown address 01 of the top");
+    ring_expect(TOP_NODE, REG_PRESCALE, prescale_shadow, "PRESCALE after a write of 00f0 to address 01");
+    round_end();
+  endtask
+
+  // Slice k gets coarse_shift 13 + k mod 3 with period 1, and reads back 12. One pixel in every
+  // slice then passes, is held back in the same coarse tick and passes again in the next. A tick
+  // of one cycle and the anchor rows make the bench's time exact. The coarse tick is an odd
+  // multiple of 4,096 ticks, which is no tick of a shift of 13 to 15, so any of those would hold
+  // the third event back.
+  task automatic shift_clamp_round();
+    int           rows [8];
+    logic [127:0] pixels [8];
+    int           now;
+    int           coarse_start;
+
+    round_begin("shift_clamp");
+    wait_first_grants();
+    for (int slice = 0; slice < SLICES; slice++) begin
+      ring_write(slice + 1, REG_CONTROL, 16'h0001);
+      ring_write(slice + 1, REG_REFRACTORY, {8'h5A, 4'(13 + slice % 3), 4'd1});
+      ring_expect(slice + 1, REG_REFRACTORY, 16'h00C1,
+                  $sformatf("REFRACTORY after a write of coarse_shift %0d", 13 + slice % 3));
+    end
+    ring_write(TOP_NODE, REG_PRESCALE, 16'd0);
+    ring_flush();
+    wait_cycles(INIT_CYCLES + 200);
+    time_begin(1, '0);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      rows[slice] = 300 + 8 * slice;
+      pixels[slice] = 128'(1) << (2 * (8 * slice + 2));
+    end
+    post_rows(8'hff, rows, pixels);
+    drain(1000);
+
+    now = int'(time_estimate(cycle));
+    coarse_start = ((now + SHIFT_LEAD_CYCLES) >> COARSE_SHIFT_MAX) + 1;
+    coarse_start = (coarse_start | 1) << COARSE_SHIFT_MAX;
+    wait_cycles(coarse_start - now - SHIFT_LEAD_CYCLES);
+    for (int turn = 0; turn < 3; turn++) begin
+      while (turn == 2 && int'(time_estimate(cycle - 64'(TICK_MARGIN_CYCLES))) < coarse_start % (1 << 16)) begin
+        wait_cycles(1);
+      end
+      for (int slice = 0; slice < SLICES; slice++) begin
+        rows[slice] = 200 + 8 * slice;
+        pixels[slice] = 128'(1) << (2 * (8 * slice + 5));
+        scenario_pass[event_key(slice, rows[slice], slice / 4)] = turn != 1;
+      end
+      post_rows(8'hff, rows, pixels);
+      wait_handed(400);
+    end
+    drain(2000);
+    check_events_out();
+    round_end();
+  endtask
+
+  task automatic shift_period_clamp_round();
+    round_begin("shift_period_clamp");
+    ring_write(1, REG_REFRACTORY, 16'hFFFF);
+    ring_write(SLICES, REG_REFRACTORY, 16'h00FF);
+    ring_expect(1, REG_REFRACTORY, 16'h00CE, "REFRACTORY after a write of ffff");
+    ring_expect(SLICES, REG_REFRACTORY, 16'h00CE, "REFRACTORY after a write of 00ff");
+    round_end();
+  endtask
+
+  task automatic shift_broadcast_round();
+    round_begin("shift_broadcast");
+    ring_broadcast(8'd3, REG_BROADCAST_REFRACTORY, 16'h00F0);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      ring_expect(slice + 1, REG_REFRACTORY, 16'h00C0, "REFRACTORY after a broadcast of 00f0");
+    end
+    ring_expect(TOP_NODE, REG_PRESCALE, prescale_shadow, "PRESCALE after a broadcast of 00f0");
+    round_end();
+  endtask
+
+  // With 12 in force everywhere, a broadcast of 15 with the same period stores the value in force,
+  // so no slice starts a pass. The status reads follow the write back to back, five ring cycles
+  // apart, over longer than a pass and its status delay.
+  task automatic shift_no_pass_round();
+    round_begin("shift_no_pass");
+    ring_broadcast(8'd0, REG_BROADCAST_REFRACTORY, 16'h00C4);
+    wait_idle_passes();
+    ring_broadcast(8'd0, REG_BROADCAST_REFRACTORY, 16'h00F4);
+    for (int read = 0; read < 8; read++) begin
+      ring_expect((read % 2 == 0) ? 1 : SLICES, REG_STATUS_STATE, 16'h0003,
+                  "STATUS_STATE after a broadcast of 00f4 over 00c4");
+    end
+    ring_expect(1, REG_REFRACTORY, 16'h00C4, "REFRACTORY after a broadcast of 00f4 over 00c4");
+    ring_expect(SLICES, REG_REFRACTORY, 16'h00C4, "REFRACTORY after a broadcast of 00f4 over 00c4");
+    round_end();
+  endtask
+
+  // The broadcast's byte 0 reaches the top's node at its first active edge. As the first write
+  // after the reset it also sends CONTROL and ACTIVITY_WINDOW at their reset values.
+  task automatic shift_ring_release_round();
+    round_begin("shift_ring_release");
+    ring_reset();
+    ring_broadcast(8'd0, REG_BROADCAST_REFRACTORY, 16'h00F2);
+    for (int slice = 0; slice < SLICES; slice += SLICES - 1) begin
+      ring_expect(slice + 1, REG_REFRACTORY, 16'h00C2, "REFRACTORY after a broadcast of 00f2 at the ring release");
+      ring_expect(slice + 1, REG_CONTROL, SLICE_REGISTERS_RESET.control, "CONTROL after the ring release");
+    end
+    round_end();
+  endtask
+
+  // Unicast writes of 15 to slices 0 and 7 while the core is in reset, read back in the reset and
+  // after the resend.
+  task automatic shift_core_reset_round();
+    round_begin("shift_core_reset");
+    core_reset_begin();
+    ring_write(1, REG_REFRACTORY, 16'h00F3);
+    ring_write(SLICES, REG_REFRACTORY, 16'h00F5);
+    ring_expect(1, REG_REFRACTORY, 16'h00C3, "REFRACTORY after a write of 00f3 in a core reset");
+    ring_expect(SLICES, REG_REFRACTORY, 16'h00C5, "REFRACTORY after a write of 00f5 in a core reset");
+    ring_wait_back();
+    wait_cycles(20);
+    core_reset_end();
+    ring_flush();
+    ring_expect(1, REG_REFRACTORY, 16'h00C3, "REFRACTORY after the core reset");
+    ring_expect(SLICES, REG_REFRACTORY, 16'h00C5, "REFRACTORY after the core reset");
+    round_end();
+  endtask
+
+  // The write to slice 7 leaves the bench just after rst_n rises, as the first access after it.
+  task automatic shift_core_release_round();
+    round_begin("shift_core_release");
+    core_reset_begin();
+    ring_flush();
+    @(posedge ring_clk);
+    ring_write(SLICES, REG_REFRACTORY, 16'h00F6);
+    wait_cycles(6);
+    core_reset_end();
+    ring_flush();
+    ring_expect(SLICES, REG_REFRACTORY, 16'h00C6, "REFRACTORY after a write of 00f6 at the core release");
+    round_end();
+  endtask
+
+  // One shift round alone, from the reset values.
+  task automatic test_shift_round(input string name);
+    start_up();
+    time_begin(PRESCALE_RESET, active_edge());
+    case (name)
+      "shift_below_bound": shift_below_bound_round();
+      "shift_other_registers": shift_other_registers_round();
+      "shift_clamp": shift_clamp_round();
+      "shift_period_clamp": shift_period_clamp_round();
+      "shift_broadcast": shift_broadcast_round();
+      "shift_no_pass": shift_no_pass_round();
+      "shift_ring_release": shift_ring_release_round();
+      "shift_core_reset": shift_core_reset_round();
+      "shift_core_release": shift_core_release_round();
+      default: fail($sformatf("unknown shift round %s", name));
+    endcase
+  endtask
+
   // BACKPRESSURE
   task automatic test_backpressure();
     int pairs [4][2];
@@ -3532,7 +3744,10 @@
     $display("test %s, clock period %0.3f ns, seed %0d", test_name, period_ns, seed);
     test_known = test_name inside {"workload", "order", "stall", "strip_edge", "edge_window",
                                    "edge_settings", "edge_windows_differ", "edge_sweep", "filters",
-                                   "scrub", "reset_core", "reset_ring", "ring", "backpressure"};
+                                   "scrub", "reset_core", "reset_ring", "ring", "backpressure",
+                                   "shift_below_bound", "shift_other_registers", "shift_clamp",
+                                   "shift_period_clamp", "shift_broadcast", "shift_no_pass",
+                                   "shift_ring_release", "shift_core_reset", "shift_core_release"};
     test_started = 1'b1;
     if (!test_known) begin
       fail($sformatf("unknown test %s", test_name));
@@ -3651,5 +3866,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (test_started);
+    if (test_known && test_name.substr(0, 5) == "shift_") begin
+      test_shift_round(test_name);
+      finish_run();
+    end
+  end
 
 endmodule
