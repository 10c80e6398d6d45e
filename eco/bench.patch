diff --git a/tb/evr_ref_pkg.sv b/tb/evr_ref_pkg.sv
--- a/tb/evr_ref_pkg.sv
+++ b/tb/evr_ref_pkg.sv
@@ -36,6 +36,9 @@ package evr_ref_pkg;
   localparam logic [6:0] REG_STATUS_EVENTS = 7'h11;
   localparam logic [6:0] REG_STATUS_DROPPED = 7'h12;
   localparam logic [6:0] REG_STATUS_STATE = 7'h13;
+  localparam logic [6:0] REG_BROADCAST_CONTROL = 7'h40;      // write-only aliases of 0x00 to 0x02
+  localparam logic [6:0] REG_BROADCAST_REFRACTORY = 7'h41;
+  localparam logic [6:0] REG_BROADCAST_ACTIVITY_WINDOW = 7'h42;
 
   // TOP REGISTERS
   localparam logic [6:0] REG_PRESCALE = 7'h00;
@@ -59,13 +62,20 @@ package evr_ref_pkg;
     return address < REG_RESERVED;
   endfunction
 
-  // Reserved bits are dropped and a period of 15 is stored as 14.
+  // Every slice node takes a write to a broadcast alias, whatever hop count it receives.
+  function automatic bit slice_register_broadcast(logic [6:0] address);
+    return address >= REG_BROADCAST_CONTROL && address <= REG_BROADCAST_ACTIVITY_WINDOW;
+  endfunction
+
+  // Reserved bits are dropped and a period of 15 is stored as 14. An alias writes its register.
   function automatic slice_registers_t slice_register_write(slice_registers_t registers,
                                                             logic [6:0] address,
                                                             logic [15:0] data);
     slice_registers_t result;
+    logic [6:0] target;
     result = registers;
-    case (address)
+    target = slice_register_broadcast(address) ? {1'b0, address[5:0]} : address;
+    case (target)
       REG_CONTROL: result.control = {14'd0, data[1:0]};
       REG_REFRACTORY: result.refractory = {8'd0, data[7:4], (data[3:0] == 4'd15) ? 4'd14 : data[3:0]};
       REG_ACTIVITY_WINDOW: result.activity_window = data;
diff --git a/tb/evr_slice_tb.sv b/tb/evr_slice_tb.sv
--- a/tb/evr_slice_tb.sv
+++ b/tb/evr_slice_tb.sv
@@ -1306,11 +1306,11 @@ module evr_slice_tb;
 
     // Ends a core reset so that the first active edge falls about half a ring cycle before the
     // edge that samples the packet's last byte.
-    task write_at_release(logic [6:0] address, logic [15:0] data);
+    task write_at_release(logic [6:0] address, logic [15:0] data, logic [7:0] hop = 8'd0);
       longint first_edge;
       logic [31:0] packet;
       int waited;
-      packet = ring_packet(8'd0, 1'b1, address, data);
+      packet = ring_packet(hop, 1'b1, address, data);
       settings_sent(slice_register_write(shadow, address, data));
       ring_drive({32'd0, packet}, 4, first_edge);
       shadow = slice_register_write(shadow, address, data);
@@ -1320,7 +1320,7 @@ module evr_slice_tb;
         ring_cycles(1);
         waited++;
       end
-      if (ring_frames.size() == 0 || ring_frames[0].bytes[31:0] !== ring_packet(8'hFF, 1'b1, address, data)) begin
+      if (ring_frames.size() == 0 || ring_frames[0].bytes[31:0] !== ring_packet(hop - 8'd1, 1'b1, address, data)) begin
         fail($sformatf("no reply to the write of %h at the end of a core reset", data));
       end
       ring_frames.delete();
@@ -1461,7 +1461,7 @@ module evr_slice_tb;
 
     // A filter setting written in RUN, which the model takes with the first row granted after the
     // pass. Returns once the model has it.
-    task write_setting(logic [6:0] address, logic [15:0] data);
+    task write_setting(logic [6:0] address, logic [15:0] data, logic [7:0] hop = 8'd0);
       longint first_edge;
       int waited;
       if (settings_pending) begin
@@ -1469,7 +1469,7 @@ module evr_slice_tb;
       end
       // taken just before the node samples the last byte
       settings_sent(slice_register_write(shadow, address, data));
-      ring_drive({32'd0, ring_packet(8'd0, 1'b1, address, data)}, 4, first_edge);
+      ring_drive({32'd0, ring_packet(hop, 1'b1, address, data)}, 4, first_edge);
       settings_edge = edge_index;
       shadow = slice_register_write(shadow, address, data);
       settings_next = shadow;
@@ -1480,7 +1480,7 @@ module evr_slice_tb;
         ring_cycles(1);
         waited++;
       end
-      if (ring_frames.size() == 0 || ring_frames[0].bytes[31:0] !== ring_packet(8'hFF, 1'b1, address, data)) begin
+      if (ring_frames.size() == 0 || ring_frames[0].bytes[31:0] !== ring_packet(hop - 8'd1, 1'b1, address, data)) begin
         fail($sformatf("no reply to the write of %h in RUN", data));
       end
       ring_frames.delete();
@@ -3064,6 +3064,328 @@ module evr_slice_tb;
       check_status();
     endtask
 
+    // BROADCAST WRITES
+    // The slice takes any write at hop count 0 and an alias write at every hop count.
+    task ring_write_at(logic [7:0] hop, logic [6:0] address, logic [15:0] data);
+      logic [15:0] result;
+      bit taken;
+      taken = hop == 8'd0 || slice_register_broadcast(address);
+      if (taken) begin
+        settings_sent(slice_register_write(shadow, address, data));
+      end
+      ring_access(hop, 1'b1, address, data, result);
+      if (taken) begin
+        shadow = slice_register_write(shadow, address, data);
+      end
+    endtask
+
+    task expect_settings();
+      expect_register(REG_CONTROL, shadow.control);
+      expect_register(REG_REFRACTORY, shadow.refractory);
+      expect_register(REG_ACTIVITY_WINDOW, shadow.activity_window);
+    endtask
+
+    // With no row granted, the model takes the written settings once the passes they start are over.
+    task settle_settings();
+      ring_cycles(CROSSING_RING_CYCLES + 2);
+      cycles(2 * INIT_CYCLES);
+      if (model.load(shadow)) begin
+        note("filter settings changed, history cleared");
+      end
+    endtask
+
+    // CONTROL acts on the half-rows issued after it lands, which the bench cannot place to the
+    // cycle, so new grants wait until the write has crossed.
+    task broadcast_control(logic [7:0] hop, logic [15:0] data);
+      bit generating;
+      generating = die.generate_rows;
+      die.generate_rows = 1'b0;
+      while (die.grants.size() != 0 || die.answers.size() != 0) begin
+        cycles(1);
+      end
+      cycles(8);
+      ring_write_at(hop, REG_BROADCAST_CONTROL, data);
+      ring_cycles(CROSSING_RING_CYCLES + 2);
+      model.registers.control = shadow.control;
+      die.generate_rows = generating;
+    endtask
+
+    task judged_traffic(int length);
+      if (!scrub_bound_met(shadow, tick_cycles)) begin
+        fail($sformatf("settings %h miss the scrub bound at a tick of %0d cycles", shadow, tick_cycles));
+      end
+      die.generated_rows = '1;
+      die.density = 6;
+      die.answer_cycles = 0;
+      die.answer_spread = 3;
+      die.generate_rows = 1'b1;
+      run_traffic(length);
+      die.generate_rows = 1'b0;
+      quiesce();
+      check_status();
+    endtask
+
+    // A broadcast packet cut by a ring reset right after the slice has sampled byte last_byte.
+    // A cut after byte 3 reaches the core only if the crossing ends before the reset, so the links
+    // may then show a pass under either window.
+    task broadcast_cut(logic [7:0] hop, logic [6:0] address, logic [15:0] data, int last_byte);
+      logic [31:0] packet;
+      packet = ring_packet(hop, 1'b1, address, data);
+      if (last_byte == 3) begin
+        settings_sent(slice_register_write(shadow, address, data));
+      end
+      @(posedge ring_clk);
+      #(RING_OFFSET_NS);
+      for (int i = 0; i < 4; i++) begin
+        ring_next_frame = 1'b1;
+        ring_next_data = packet[8 * (3 - i) +: 8];
+        ring_cycles(1);
+        if (i == last_byte) begin
+          ring_reset_begin();
+        end
+      end
+      ring_next_frame = 1'b0;
+      ring_next_data = '0;
+      ring_cycles(2);
+      ring_reset_end();
+      ring_cycles(ACTIVE_EDGE);
+      note($sformatf("broadcast of %h to %h cut by a ring reset after byte %0d", data, address, last_byte));
+    endtask
+
+    // BROADCAST ROUNDS
+    task broadcast_rounds();
+      broadcast_ring_reset_round();
+      broadcast_core_reset_round();
+      broadcast_traffic_round();
+      broadcast_unicast_round();
+      alias_read_round();
+      alias_short_packet_round();
+      broadcast_ring_cut_round();
+    endtask
+
+    // The first write after a ring reset also sends the reset values of CONTROL and REFRACTORY.
+    task broadcast_ring_reset_round();
+      note("round broadcast_ring_reset");
+      watchdog_cycles = edge_index + 30000;
+      quiesce();
+      ring_reset_begin();
+      ring_cycles(2);
+      ring_reset_end();
+      while (ring_edge + 3 < ring_active_edge) begin
+        ring_cycles(1);
+      end
+      ring_write_at(8'd6, REG_BROADCAST_ACTIVITY_WINDOW, 16'd150);
+      settle_settings();
+      expect_settings();
+      judged_traffic(1200);
+    endtask
+
+    task broadcast_core_reset_round();
+      note("round broadcast_core_reset");
+      watchdog_cycles = edge_index + 30000;
+      quiesce();
+      core_reset_begin();
+      ring_write_at(8'd255, REG_BROADCAST_REFRACTORY, 16'h0072);
+      ring_write_at(8'd2, REG_BROADCAST_CONTROL, 16'h0003);
+      cycles(20);
+      write_at_release(REG_BROADCAST_ACTIVITY_WINDOW, 16'd120, 8'd1);
+      wait_state_ready();
+      expect_settings();
+      wait_quiet();
+      judged_traffic(1200);
+    endtask
+
+    // Light traffic runs through every write. Group 50 is left to the probes, which show the
+    // broadcast values: period 6 against 2, then window 400 against 120.
+    task broadcast_traffic_round();
+      longint base;
+      note("round broadcast_traffic");
+      watchdog_cycles = edge_index + 40000;
+      quiesce();
+      watch_first = 8 * SETTINGS_GROUP;
+      watch_last = watch_first + 7;
+      watch_results.delete();
+      die.generated_rows = '1;
+      die.generated_rows[8 * SETTINGS_GROUP +: 8] = '0;
+      die.density = 4;
+      die.answer_cycles = 0;
+      die.answer_spread = 6;
+      die.generate_rows = 1'b1;
+      die.set_hold(1'b0);
+      cycles(600);
+
+      // refractory alone
+      broadcast_control(8'd0, 16'h0001);
+      write_setting(REG_BROADCAST_REFRACTORY, 16'h0076, 8'd3);
+      fire(406, pixel(12, 1, 0));
+      base = watch_ts >> 7;
+      wait_coarse(base + 4, 7);
+      fire(406, pixel(12, 0, 1));
+      wait_coarse(base + 6, 7);
+      fire(406, pixel(12, 1, 1));
+      expect_decisions("period broadcast", "101");
+
+      // activity alone
+      broadcast_control(8'd7, 16'h0002);
+      write_setting(REG_BROADCAST_ACTIVITY_WINDOW, 16'd400, 8'd255);
+      fire(400, pixel(20, 1, 0));
+      wait_time(watch_ts + 200);
+      fire(401, pixel(24, 1, 0));
+      fire(404, pixel(40, 1, 0));
+      wait_time(watch_ts + 450);
+      fire(405, pixel(44, 0, 1));
+      expect_decisions("window broadcast", "0100");
+
+      die.generate_rows = 1'b0;
+      die.generated_rows = '1;
+      quiesce();
+      check_status();
+      expect_settings();
+    endtask
+
+    // Hop count 2 or 3 addresses another slice, which keeps its unicast value while this slice
+    // keeps the broadcast one.
+    task broadcast_unicast_round();
+      note("round broadcast_unicast");
+      watchdog_cycles = edge_index + 30000;
+      quiesce();
+      ring_write_at(8'd5, REG_BROADCAST_CONTROL, 16'h0003);
+      ring_write_at(8'd200, REG_BROADCAST_REFRACTORY, 16'h007F);
+      expect_register(REG_REFRACTORY, 16'h007E);
+      ring_write_at(8'd0, REG_REFRACTORY, 16'h0074);
+      ring_write_at(8'd2, REG_BROADCAST_ACTIVITY_WINDOW, 16'd500);
+      ring_write_at(8'd3, REG_ACTIVITY_WINDOW, 16'd900);
+      ring_write_at(8'd2, REG_CONTROL, 16'h0000);
+      expect_settings();
+      ring_write_at(8'd0, REG_CONTROL, 16'h0001);
+      ring_write_at(8'd4, REG_BROADCAST_CONTROL, 16'h0003);
+      expect_settings();
+      settle_settings();
+    endtask
+
+    // Alias reads at hop count 0 have their data replaced by 0; others pass unchanged. The
+    // addresses above the aliases are unknown, and each write below would change a register if
+    // its low two bits selected one.
+    task alias_read_round();
+      logic [15:0] value;
+      logic [6:0] unknown [10];
+      logic [15:0] unknown_data [10];
+      note("round alias_read");
+      watchdog_cycles = edge_index + 30000;
+      for (int i = 0; i < 3; i++) begin
+        ring_access(8'd0, 1'b0, REG_BROADCAST_CONTROL + 7'(i), 16'hBEEF, value);
+        if (value !== 16'h0000) begin
+          fail($sformatf("alias %h reads %h, expected 0", REG_BROADCAST_CONTROL + 7'(i), value));
+        end
+        ring_access(8'(3 + 4 * i), 1'b0, REG_BROADCAST_CONTROL + 7'(i), 16'h4C1D, value);
+      end
+      expect_settings();
+
+      unknown = '{7'h43, 7'h44, 7'h45, 7'h46, 7'h47, 7'h4A, 7'h60, 7'h7C, 7'h7D, 7'h7F};
+      unknown_data = '{16'hFFFF, 16'h0000, 16'h00F2, 16'h1234, 16'hFFFF, 16'h0BB8, 16'h0000, 16'h0002, 16'h0041, 16'hFFFF};
+      foreach (unknown[i]) begin
+        ring_write_at(8'(i % 2 == 0 ? 0 : 1 + i), unknown[i], unknown_data[i]);
+      end
+      expect_register(7'h43, 16'h0000);
+      expect_register(7'h44, 16'h0000);
+      expect_register(7'h7F, 16'h0000);
+      expect_settings();
+    endtask
+
+    // Three-byte packets to each alias, then a short packet and a full broadcast one idle cycle
+    // after it, which must still be taken.
+    task alias_short_packet_round();
+      logic [63:0] reply;
+      logic [7:0] hops [3];
+      logic [7:0] highs [3];
+      longint first_edge;
+      int waited;
+      note("round alias_short_packet");
+      watchdog_cycles = edge_index + 30000;
+      hops = '{8'd0, 8'd3, 8'd255};
+      highs = '{8'h00, 8'h00, 8'hFF};
+      for (int i = 0; i < 3; i++) begin
+        logic [23:0] packet;
+        packet = {hops[i], 1'b1, REG_BROADCAST_CONTROL + 7'(i), highs[i]};
+        ring_exchange({40'd0, packet}, 3, reply);
+        if (reply[23:0] !== {hops[i] - 8'd1, packet[15:0]}) begin
+          fail($sformatf("short packet %h came back as %h", packet, reply[23:0]));
+        end
+      end
+      expect_settings();
+
+      settings_sent(slice_register_write(shadow, REG_BROADCAST_ACTIVITY_WINDOW, 16'd700));
+      ring_drive({40'd0, 8'd3, 1'b1, REG_BROADCAST_ACTIVITY_WINDOW, 8'h02}, 3, first_edge);
+      ring_drive({32'd0, ring_packet(8'd3, 1'b1, REG_BROADCAST_ACTIVITY_WINDOW, 16'd700)}, 4, first_edge);
+      shadow = slice_register_write(shadow, REG_BROADCAST_ACTIVITY_WINDOW, 16'd700);
+      waited = 0;
+      while (ring_frames.size() < 2 && waited < 20) begin
+        ring_cycles(1);
+        waited++;
+      end
+      if (ring_frames.size() != 2 || ring_frames[0].count != 3 || ring_frames[1].count != 4
+          || ring_frames[1].bytes[31:0] !== ring_packet(8'd2, 1'b1, REG_BROADCAST_ACTIVITY_WINDOW, 16'd700)) begin
+        fail($sformatf("%0d replies to a short packet and a broadcast after it", ring_frames.size()));
+      end
+      ring_frames.delete();
+      ring_cycles(1);
+      expect_settings();
+      settle_settings();
+    endtask
+
+    // A ring reset cuts a broadcast of the window, first between bytes 1 and 2, then right after
+    // the last byte. Either way the slice ends on the rewrite, and decisions are judged only after
+    // the passes that the rewrite starts.
+    task broadcast_ring_cut_round();
+      note("round broadcast_ring_cut");
+      watchdog_cycles = edge_index + 40000;
+      quiesce();
+      broadcast_cut(8'd4, REG_BROADCAST_ACTIVITY_WINDOW, 16'd1000, 1);
+      expect_reset_values();
+      ring_write_at(8'd3, REG_BROADCAST_CONTROL, 16'h0003);
+      ring_write_at(8'd0, REG_BROADCAST_REFRACTORY, 16'h0073);
+      ring_write_at(8'd255, REG_BROADCAST_ACTIVITY_WINDOW, 16'd1000);
+      settle_settings();
+      expect_settings();
+      judged_traffic(1000);
+
+      broadcast_cut(8'd2, REG_BROADCAST_ACTIVITY_WINDOW, 16'd2500, 3);
+      expect_reset_values();
+      ring_write_at(8'd9, REG_BROADCAST_CONTROL, 16'h0003);
+      ring_write_at(8'd6, REG_BROADCAST_REFRACTORY, 16'h0075);
+      ring_write_at(8'd0, REG_BROADCAST_ACTIVITY_WINDOW, 16'd250);
+      settle_settings();
+      expect_settings();
+      judged_traffic(1000);
+    endtask
+
+    task test_broadcast();
+      tick_cycles = 4;
+      watchdog_cycles = 40000;
+      start_up(SLICE_REGISTERS_RESET);
+      broadcast_rounds();
+    endtask
+
+    // One broadcast round alone, from the settings that the round before it leaves, with traffic
+    // after it under the settings it leaves.
+    task test_broadcast_round(string name);
+      tick_cycles = 4;
+      watchdog_cycles = 40000;
+      start_up(registers_of(16'h0003, 16'h0073, 16'd100));
+      wait_quiet();
+      case (name)
+        "broadcast_ring_reset": broadcast_ring_reset_round();
+        "broadcast_core_reset": broadcast_core_reset_round();
+        "broadcast_traffic": broadcast_traffic_round();
+        "broadcast_unicast": broadcast_unicast_round();
+        "alias_read": alias_read_round();
+        "alias_short_packet": alias_short_packet_round();
+        "broadcast_ring_cut": broadcast_ring_cut_round();
+        default: fail($sformatf("unknown broadcast round %s", name));
+      endcase
+      judged_traffic(600);
+    endtask
+
     // SINGLE ROUNDS
     // Each round of a run above can also run alone.
     task test_full_rate_worst();
@@ -3243,7 +3565,10 @@ module evr_slice_tb;
       "reset_ring": bench.test_reset_ring();
       "unsolicited": bench.test_unsolicited();
       "scrub": bench.test_scrub();
-      "ring": bench.test_ring();
+      "ring": begin
+        bench.test_ring();
+        bench.broadcast_rounds();
+      end
       "filters": bench.test_filters();
       "test_mode": bench.test_test_mode();
       "window": bench.window_then_edge_links();
@@ -3257,6 +3582,9 @@ module evr_slice_tb;
       "scrub_period14": bench.test_scrub_period14();
       "reset_alone": bench.test_reset_alone();
       "edge_links": bench.test_edge_links();
+      "broadcast": bench.test_broadcast();
+      "broadcast_ring_reset", "broadcast_core_reset", "broadcast_traffic", "broadcast_unicast", "alias_read",
+        "alias_short_packet", "broadcast_ring_cut": bench.test_broadcast_round(test_name);
       default: bench.fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/evr_top_tb.sv b/tb/evr_top_tb.sv
--- a/tb/evr_top_tb.sv
+++ b/tb/evr_top_tb.sv
@@ -329,6 +329,19 @@ module evr_top_tb;
   bit               load_waiting [SLICES];
   logic [63:0]      load_latest [SLICES];
   int               load_sequence [int];          // slice by ring sequence number
+  bit               load_all [int];               // broadcasts, by ring sequence number
+
+  // CONTROL BROADCAST IN RUN
+  // A new CONTROL acts on the half-rows issued after it lands, and each slice lands it somewhere
+  // between the last byte leaving the bench and its load deadline. A row captured in that span may
+  // be filtered under either value. Only the activity enable may differ between the two, so the
+  // filter state moves the same way under both and only the row's own pixels are in doubt.
+  logic [15:0]      control_next [SLICES];
+  bit               control_waiting [SLICES];
+  logic [63:0]      control_from [SLICES];
+  logic [63:0]      control_until [SLICES];
+  bit               control_all [int];            // by ring sequence number
+  int               control_free_halves = 0;
 
   function automatic void edge_reset();
     edge_columns.clear_all();
@@ -337,6 +350,7 @@ module evr_top_tb;
       edge_free_until[boundary] = EDGE_FOREVER;
     end
     load_waiting = '{default: 1'b0};
+    control_waiting = '{default: 1'b0};
   endfunction
 
   function automatic void apply_load(input int slice);
@@ -445,24 +459,59 @@ module evr_top_tb;
     return result;
   endfunction
 
+  // Pixels of a row that the refractory filter alone lets through under the given CONTROL, taken
+  // before the model records the row.
+  function automatic logic [127:0] refractory_survivors(input int slice, input logic [8:0] row,
+                                                        input logic [127:0] data, input longint ts,
+                                                        input logic [15:0] control);
+    slice_registers_t registers;
+    longint           coarse;
+    logic [127:0]     kept;
+    registers = slice_model[slice].registers;
+    coarse = ts >>> coarse_shift(registers);
+    kept = '0;
+    for (int column = 0; column < STRIP_COLUMNS; column++) begin
+      if (!control[0] || coarse - slice_model[slice].pixel_passed[row][column] >= refractory_period(registers)) begin
+        kept[2 * column +: 2] = data[2 * column +: 2];
+      end
+    end
+    return kept;
+  endfunction
+
   function automatic void take_handover(input int slice, input logic [8:0] row,
                                         input logic [127:0] data, input logic [63:0] capture,
                                         input logic [63:0] grant_cycle);
-    logic [1:0]  made;
-    logic [63:0] must [2];
-    logic [63:0] may [2];
-    longint      ts;
-    expected_t   entry;
-    int          key;
-    int          kept_across;
+    logic [1:0]   made;
+    logic [63:0]  must [2];
+    logic [63:0]  may [2];
+    longint       ts;
+    expected_t    entry;
+    int           key;
+    int           kept_across;
+    bit           control_free;
+    logic [15:0]  control_old;
+    logic [127:0] either;
 
     if (load_waiting[slice] && grant_cycle > load_latest[slice]) begin
       apply_load(slice);
     end
+    if (control_waiting[slice] && capture > control_until[slice]) begin
+      slice_model[slice].registers.control = control_next[slice];
+      control_waiting[slice] = 1'b0;
+    end
     handover_cycle[slice * 1024 + int'(row)] = capture;
     ts = longint'(time_estimate(capture));
+
+    // rows that a CONTROL load in flight may filter either way
+    control_free = control_waiting[slice] && capture + 64'(LATENCY_BOUND) >= control_from[slice];
+    control_old = slice_model[slice].registers.control;
+    if (control_free) begin
+      either = refractory_survivors(slice, row, data, ts, control_old & control_next[slice]);
+      slice_model[slice].registers.control = control_old | control_next[slice];
+    end
     edge_rule(slice, row, data, capture, ts, must, may);
     made = slice_model[slice].filter_row(row, data, ts);
+    slice_model[slice].registers.control = control_old;
 
     // own edge words, as the neighbors will see them
     if (data != '0) begin
@@ -484,6 +533,11 @@ module evr_top_tb;
       entry.off = slice_model[slice].produced[half].off | odd_bits(must[half]);
       entry.may_on = even_bits(may[half]);
       entry.may_off = odd_bits(may[half]);
+      if (control_free) begin
+        entry.may_on |= even_bits(either[64 * half +: 64]) & ~entry.on;
+        entry.may_off |= odd_bits(either[64 * half +: 64]) & ~entry.off;
+        control_free_halves += int'((entry.may_on | entry.may_off) != '0);
+      end
       kept_across = $countones(even_bits(must[half]) | odd_bits(must[half]));
       slice_model[slice].activity_fails -= kept_across;
       slice_model[slice].edge_fails -= kept_across;
@@ -492,7 +546,7 @@ module evr_top_tb;
         slice_model[slice].events_written++;
         slice_model[slice].half_rows_dropped--;
       end
-      entry.optional = !made[half] && may[half] != '0;
+      entry.optional = !made[half] && (entry.may_on | entry.may_off) != '0;
       if (scenario_pass.exists(key) && (entry.optional || scenario_pass[key] != made[half])) begin
         fail($sformatf("reference model says %0s for slice %0d row %0d half %0d, the scenario %0d",
                        entry.optional ? "free" : $sformatf("%0d", made[half]), slice, row, half,
@@ -855,6 +909,7 @@ module evr_top_tb;
   int          ring_current_sequence;
   logic [7:0]  ring_frame_bytes [$];
   int          ring_reset_edges;
+  int          ring_frames_ended = 0;    // frames whose last byte has been driven
 
   // LIVE STATUS READS
   // A read of EVENTS_OUT taken while events flow must return a count that the port had at some
@@ -950,6 +1005,22 @@ module evr_top_tb;
       if (ring_byte == 4 && load_sequence.exists(ring_current_sequence)) begin
         load_latest[load_sequence[ring_current_sequence]] = load_deadline(load_sequence[ring_current_sequence]);
       end
+      if (ring_byte == 4 && load_all.exists(ring_current_sequence)) begin
+        for (int slice = 0; slice < SLICES; slice++) begin
+          if (load_waiting[slice]) begin
+            load_latest[slice] = load_deadline(slice);
+          end
+        end
+      end
+      if (ring_byte == 4 && control_all.exists(ring_current_sequence)) begin
+        for (int slice = 0; slice < SLICES; slice++) begin
+          control_from[slice] = cycle;
+          control_until[slice] = load_deadline(slice);
+        end
+      end
+      if (ring_byte == ring_length) begin
+        ring_frames_ended++;
+      end
       ring_byte = (ring_byte == ring_length) ? 0 : ring_byte + 1;
     end else begin
       ring_in_frame <= 1'b0;
@@ -1324,6 +1395,112 @@ module evr_top_tb;
     end
   endtask
 
+  // BROADCAST WRITES
+  // Every slice takes a write to an alias whatever hop count it receives, and the top's node
+  // ignores it. The bench's copies follow at once, as for ring_write, so the slices must be idle.
+  task automatic ring_broadcast(input logic [7:0] hop, input logic [6:0] address,
+                                input logic [15:0] data);
+    ring_frame(int'(hop), 1'b1, address, data, 4);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      slice_shadow[slice] = slice_register_write(slice_shadow[slice], address, data);
+      load_next[slice] = slice_shadow[slice];
+      apply_load(slice);
+    end
+  endtask
+
+  // A filter setting broadcast while rows flow, as settings_change does it for unicast writes.
+  // Back-to-back changes share one free interval, which opens at the first of them.
+  task automatic broadcast_change(input logic [7:0] hop, input logic [6:0] address,
+                                  input logic [15:0] data);
+    for (int boundary = 0; boundary < SLICES - 1; boundary++) begin
+      if (edge_free_from[boundary] == EDGE_FOREVER || edge_free_until[boundary] != EDGE_FOREVER) begin
+        edge_free_from[boundary] = longint'(cycle);
+        edge_free_until[boundary] = EDGE_FOREVER;
+      end
+    end
+    load_all[ring_sent.size() + ring_outbox.size()] = 1'b1;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      load_latest[slice] = '1;
+      slice_shadow[slice] = slice_register_write(slice_shadow[slice], address, data);
+      load_next[slice] = slice_shadow[slice];
+      load_waiting[slice] = 1'b1;
+    end
+    ring_frame(int'(hop), 1'b1, address, data, 4);
+  endtask
+
+  task automatic broadcast_control(input logic [7:0] hop, input logic [15:0] data);
+    control_all[ring_sent.size() + ring_outbox.size()] = 1'b1;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      slice_shadow[slice] = slice_register_write(slice_shadow[slice], REG_BROADCAST_CONTROL, data);
+      load_next[slice] = slice_shadow[slice];
+      control_next[slice] = slice_shadow[slice].control;
+      if (((control_next[slice] ^ slice_model[slice].registers.control) & 16'h0001) != '0) begin
+        fail("a CONTROL broadcast while rows flow may change the activity enable alone");
+      end
+      control_waiting[slice] = 1'b1;
+      control_from[slice] = '1;
+      control_until[slice] = '1;
+    end
+    ring_frame(int'(hop), 1'b1, REG_BROADCAST_CONTROL, data, 4);
+  endtask
+
+  // Ring reset cutting a broadcast (design review R33)
+  // The top's node samples the last byte at the first rising ring edge after it is driven and slice
+  // k at the k + 1st after that. The reset falls half a cycle after slice 2 has sampled it, when
+  // slices 0 and 1 have already loaded the value and slice 2 has not raised its request yet. Which
+  // slices keep the value is left open until the rewrite, so no row may flow meanwhile.
+  task automatic broadcast_cut(input logic [7:0] hop, input logic [6:0] address,
+                               input logic [15:0] data);
+    int ended;
+    ring_flush();
+    ended = ring_frames_ended;
+    ring_frame(int'(hop), 1'b1, address, data, -4);
+    wait (ring_frames_ended > ended);
+    repeat (4) @(posedge ring_clk);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (8) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    prescale_shadow = PRESCALE_RESET;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      slice_shadow[slice] = SLICE_REGISTERS_RESET;
+    end
+    ring_send_from = ring_cycle + 64'(ACTIVE_EDGE - 1);
+  endtask
+
+  // Idle slices start the pass at the load, and the last load follows the returned packets within
+  // the crossing bound that ring_flush waits out.
+  task automatic wait_idle_passes();
+    ring_flush();
+    wait_cycles(INIT_CYCLES + NEIGHBOR_SEEN + 16);
+  endtask
+
+  // RELEASE 1.2 ROUNDS
+  // Each round names itself and counts its own errors, once its reads are back and, where rows
+  // flowed, the events have drained.
+  string round_name;
+  int    round_errors;
+
+  task automatic round_begin(input string name);
+    ring_wait_back();
+    round_name = name;
+    round_errors = errors;
+    $display("round %s", name);
+  endtask
+
+  task automatic round_end();
+    ring_wait_back();
+    settle_optional();
+    if (expected_inside() != 0) begin
+      fail($sformatf("%s: %0d events never left", round_name, expected_inside()));
+    end
+    if (errors == round_errors) begin
+      $display("round %s passed", round_name);
+    end else begin
+      $display("round %s failed with %0d errors", round_name, errors - round_errors);
+    end
+  endtask
+
   function automatic bit die_idle();
     for (int slice = 0; slice < 8; slice++) begin
       if (strip_storm[slice] || strip_outstanding[slice] != 0 || strip_pending[slice] != 0) begin
@@ -2040,6 +2217,45 @@ module evr_top_tb;
       ring_expect(slice + 1, REG_STATUS_STATE, 16'h0003, "STATUS_STATE");
     end
     check_events_out();
+
+    broadcast_traffic_round();
+  endtask
+
+  // BROADCAST WITH TRAFFIC
+  // A broadcast switches the refractory filter on while the slices are idle. With rows flowing,
+  // the window (400 to 250 ticks) and the refractory settings (period 8 at coarse_shift 8 to period
+  // 1 at coarse_shift 7, both inside the scrub bound at a tick a cycle) then go out back to back,
+  // and after the passes a third broadcast switches the activity filter off. Every slice is judged
+  // on the new settings outside the free interval.
+  localparam int BROADCAST_PHASE_CYCLES = 600;
+
+  task automatic broadcast_traffic_round();
+    round_begin("broadcast_traffic");
+    ring_broadcast(8'd200, REG_BROADCAST_CONTROL, 16'h0003);
+    ring_flush();
+    edge_rate = EDGE_RATE;
+    wait_cycles(BROADCAST_PHASE_CYCLES / 2);
+    broadcast_change(8'd0, REG_BROADCAST_ACTIVITY_WINDOW, 16'd250);
+    broadcast_change(8'd5, REG_BROADCAST_REFRACTORY, 16'h0071);
+    wait_passes(8'hff);
+    wait_cycles(BROADCAST_PHASE_CYCLES);
+    broadcast_control(8'd130, 16'h0001);
+    wait_cycles(BROADCAST_PHASE_CYCLES);
+    edge_rate = 0;
+    drain(4000);
+
+    $display("broadcast with traffic: %s, %0d half-rows free under the CONTROL load", edge_counts(),
+             control_free_halves);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      ring_expect(slice + 1, REG_REFRACTORY, slice_shadow[slice].refractory, "REFRACTORY after the broadcast");
+    end
+    for (int slice = 0; slice < SLICES; slice += SLICES - 1) begin
+      ring_expect(slice + 1, REG_CONTROL, slice_shadow[slice].control, "CONTROL after the broadcast");
+      ring_expect(slice + 1, REG_ACTIVITY_WINDOW, slice_shadow[slice].activity_window,
+                  "ACTIVITY_WINDOW after the broadcast");
+    end
+    check_events_out();
+    round_end();
   endtask
 
   // Unequal windows (design review R26)
@@ -2681,6 +2897,89 @@ module evr_top_tb;
       check_status(slice);
     end
     check_events_out();
+
+    broadcast_core_reset_round();
+  endtask
+
+  // BROADCAST IN A CORE RESET
+  // CONTROL is broadcast while the core is in reset, and REFRACTORY (period 1 at coarse_shift 0) in
+  // the first packet after it, whose byte 0 leaves the bench just after rst_n rises. Both act once
+  // the quiet time is over: a pixel repeated within one tick is held back, and one repeated a tick
+  // later passes. The captures keep well clear of the tick edges, which the bench's time model
+  // places only to within a few cycles.
+  localparam int TICK_MARGIN_CYCLES = 60;
+  localparam int SAME_TICK_CYCLES = 200;
+
+  task automatic broadcast_core_reset_round();
+    int           rows [8];
+    logic [127:0] pixels [8];
+    logic [15:0]  first_tick;
+
+    round_begin("broadcast_core_reset");
+    core_reset_begin();
+    ring_broadcast(8'd0, REG_BROADCAST_CONTROL, 16'h0001);
+    ring_flush();
+    @(posedge ring_clk);
+    ring_broadcast(8'd9, REG_BROADCAST_REFRACTORY, 16'h0001);
+    wait_cycles(6);
+    core_reset_end();
+    repeat (ACTIVE_EDGE) @(posedge clk);
+    @(negedge clk);
+    time_begin(PRESCALE_RESET, active_edge());
+    wait_first_grants();
+
+    // one pixel per slice, twice in one tick and once in the next
+    while (time_estimate(cycle - 64'(TICK_MARGIN_CYCLES)) != time_estimate(cycle + 64'(SAME_TICK_CYCLES))) begin
+      wait_cycles(1);
+    end
+    first_tick = time_estimate(cycle);
+    for (int turn = 0; turn < 3; turn++) begin
+      while (turn == 2 && time_estimate(cycle - 64'(TICK_MARGIN_CYCLES)) == first_tick) begin
+        wait_cycles(1);
+      end
+      for (int slice = 0; slice < SLICES; slice++) begin
+        rows[slice] = 40 + 8 * slice;
+        pixels[slice] = 128'(1) << (2 * (8 * slice + 3));
+        scenario_pass[event_key(slice, rows[slice], slice / 4)] = turn != 1;
+      end
+      post_rows(8'hff, rows, pixels);
+      wait_handed(400);
+    end
+
+    drain(2000);
+    check_events_out();
+    round_end();
+  endtask
+
+  // BROADCAST AFTER A RING RESET
+  // ACTIVITY_WINDOW is broadcast in the first packet after a ring reset. As the first write to every
+  // slice node it also sends CONTROL and REFRACTORY at their reset values, and the new window runs a
+  // pass. Rows across every strip edge then judge the new settings.
+  task automatic broadcast_ring_reset_round();
+    round_begin("broadcast_ring_reset");
+    ring_reset();
+    ring_broadcast(8'd0, REG_BROADCAST_ACTIVITY_WINDOW, 16'd64);
+    wait_idle_passes();
+    edge_step(20, 63, 1'b1, 20, 0, 1'b0, 1'b0);
+    drain(2000);
+    check_events_out();
+    round_end();
+  endtask
+
+  // A ring reset cuts a broadcast of the window (64 to 32 ticks), so slices 0 and 1 may run on 32
+  // and the others on 64. Software then rewrites the three registers by broadcast, the window to a
+  // value that differs from both, so every slice runs a pass. Rows flow only after the last one.
+  task automatic broadcast_ring_cut_round();
+    round_begin("broadcast_ring_cut");
+    broadcast_cut(8'd0, REG_BROADCAST_ACTIVITY_WINDOW, 16'd32);
+    ring_broadcast(8'd0, REG_BROADCAST_CONTROL, 16'h0002);
+    ring_broadcast(8'd100, REG_BROADCAST_REFRACTORY, 16'h0078);
+    ring_broadcast(8'd5, REG_BROADCAST_ACTIVITY_WINDOW, 16'd128);
+    wait_idle_passes();
+    edge_step(24, 63, 1'b0, 24, 0, 1'b1, 1'b1);
+    drain(2000);
+    check_events_out();
+    round_end();
   endtask
 
   // RING RESET
@@ -2720,6 +3019,9 @@ module evr_top_tb;
     drain(4000);
     ring_expect(TOP_NODE, REG_PRESCALE, prescale_shadow, "PRESCALE");
     check_events_out();
+
+    broadcast_ring_reset_round();
+    broadcast_ring_cut_round();
   endtask
 
   // RING
@@ -2825,6 +3127,68 @@ module evr_top_tb;
     if (data != 16'hdead) begin
       fail($sformatf("a packet for no node came back with data %h", data));
     end
+
+    alias_read_round();
+    broadcast_unicast_round();
+    alias_short_packet_round();
+  endtask
+
+  // ALIAS READS
+  // The aliases are write-only. A read of one is served as before by the node that receives hop
+  // count 0 and returns 0 there, at a slice as at the top. A read that no node serves comes back
+  // with its data untouched.
+  task automatic alias_read_round();
+    logic [15:0] data;
+    round_begin("alias_read");
+    for (int address = REG_BROADCAST_CONTROL; address <= REG_BROADCAST_ACTIVITY_WINDOW; address++) begin
+      ring_expect(TOP_NODE, 7'(address), 16'h0000, $sformatf("alias %h", 7'(address)));
+      ring_expect(1, 7'(address), 16'h0000, $sformatf("alias %h", 7'(address)));
+      ring_expect(SLICES, 7'(address), 16'h0000, $sformatf("alias %h", 7'(address)));
+    end
+    ring_read(NODES + 40, REG_BROADCAST_REFRACTORY, data);
+    if (data != 16'hdead) begin
+      fail($sformatf("an alias read for no node came back with data %h", data));
+    end
+    round_end();
+  endtask
+
+  // BROADCAST THEN UNICAST
+  // Each alias goes out with a different hop count, the REFRACTORY one with a period of 15. Slices
+  // 2 and 5 then get a unicast write of one register each, and writes to the unknown addresses 0x43
+  // and 0x7E follow. Every slice must hold the broadcast values apart from its own unicast one, and
+  // the top's PRESCALE must not have taken the CONTROL broadcast.
+  task automatic broadcast_unicast_round();
+    round_begin("broadcast_unicast");
+    ring_broadcast(8'd0, REG_BROADCAST_CONTROL, 16'hfff2);
+    ring_broadcast(8'd3, REG_BROADCAST_REFRACTORY, 16'h5a3f);
+    ring_broadcast(8'd255, REG_BROADCAST_ACTIVITY_WINDOW, 16'h4321);
+    ring_write(3, REG_REFRACTORY, 16'h0021);
+    ring_write(6, REG_ACTIVITY_WINDOW, 16'h0bbb);
+    ring_broadcast(8'd6, 7'h43, 16'hffff);
+    ring_broadcast(8'd200, 7'h7e, 16'h0777);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      for (int address = REG_CONTROL; address <= REG_ACTIVITY_WINDOW; address++) begin
+        ring_expect(slice + 1, 7'(address), slice_register_read(slice_shadow[slice], 7'(address)),
+                    $sformatf("register %h after the broadcasts", 7'(address)));
+      end
+    end
+    ring_expect(1, 7'h43, 16'h0000, "unknown address 43 after a write");
+    ring_expect(SLICES, 7'h43, 16'h0000, "unknown address 43 after a write");
+    ring_expect(TOP_NODE, REG_PRESCALE, prescale_shadow, "PRESCALE after the broadcasts");
+    round_end();
+  endtask
+
+  // A packet of three bytes to an alias changes no slice and comes back with its hop count less 9.
+  task automatic alias_short_packet_round();
+    round_begin("alias_short_packet");
+    ring_frame(1, 1'b1, REG_BROADCAST_ACTIVITY_WINDOW, 16'h0f0f, 3);
+    ring_frame(200, 1'b1, REG_BROADCAST_CONTROL, 16'h0101, 3);
+    for (int slice = 0; slice < SLICES; slice += SLICES - 1) begin
+      ring_expect(slice + 1, REG_CONTROL, slice_shadow[slice].control, "CONTROL after a short packet");
+      ring_expect(slice + 1, REG_ACTIVITY_WINDOW, slice_shadow[slice].activity_window,
+                  "ACTIVITY_WINDOW after a short packet");
+    end
+    round_end();
   endtask
 
   // BACKPRESSURE
