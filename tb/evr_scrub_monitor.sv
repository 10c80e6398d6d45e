// Checker of the scrub pointers' order, rate and pass length, bound into every scrubber.

// WORST CASES OVER ALL INSTANCES
package evr_scrub_figures_pkg;
  int     pair_step_max = -1;
  int     activity_step_max = -1;      // less the wait after a wrap
  longint pair_pass_max = -1;
  longint activity_pass_max = -1;
  int     passes_judged = 0;
  int     passes_outside = 0;          // judged under a configuration outside the interface's bound
  int     passes_unjudged = 0;         // ended before a whole tick was seen
  bit     reported = 1'b0;
endpackage

module evr_scrub_monitor (
  input logic            clk,
  input logic            reset_n,
  input logic            run,
  input logic [3:0]      applied_period,
  input logic [3:0]      applied_shift,
  input logic [15:0]     applied_window,
  input logic            stage_write,
  input logic            slot_half_valid,
  input logic [6:0]      slot_tile_row,
  input logic [3:0][7:0] pair_pointer,
  input logic [6:0]      activity_pointer,
  input logic            activity_busy,
  input logic [15:0]     time_now
);

  import evr_ref_pkg::*;
  import evr_scrub_figures_pkg::*;

  localparam int POINTERS = 5;           // four pairs, then the activity pointer
  localparam int ACTIVITY = 4;
  localparam int WRAP_WAIT = 1;          // the activity pointer's wait after a wrap

  // SAMPLED STATE
  // Every value is taken as it stood before the rising edge, so a move made at edge k shows at
  // edge k + 1, and all gaps are counted between those sampling edges.
  longint       edge_count = 0;
  bit           reset_before = 1'b1;
  bit           run_before = 1'b0;
  int           position_before [POINTERS];
  int           position [POINTERS];
  int           idle_edges [POINTERS];
  bit           late_reported [POINTERS];
  bit           wrapped_last [POINTERS];
  longint       pass_start [POINTERS];     // edge of the wrap that began the pass, -1 when none
  longint       pass_tick [POINTERS];      // shortest tick seen since, 0 while none is known
  logic [127:0] written;                   // activity entries written by rows since the last wrap
  logic [127:0] written_before;            // the same before the last edge's row write
  bit           busy_before = 1'b0;
  bit           scrub_written;             // the scrubbed entry was written before its slot started
  bit           moved_any = 1'b0;

  // TICK LENGTH
  // Measured from the slice's time input: the edges between two changes of the sampled value.
  logic [15:0] time_before;
  longint      time_change_edge = -1;
  longint      tick_cycles = 0;

  function automatic int pointer_size(int index);
    return (index == ACTIVITY) ? TILE_ROWS : ARRAY_ROWS / 2;
  endfunction

  function automatic longint pass_bound(int index, longint tick);
    if (index == ACTIVITY) begin
      return longint'(65535 - int'(applied_window)) * tick;
    end
    return longint'(15 - int'(applied_period)) * (longint'(1) << applied_shift) * tick;
  endfunction

  // The longest pass that the step bounds give: 256 moves of a pair, 128 moves and the wait of
  // the activity pointer.
  function automatic longint pass_figure(int index);
    if (index == ACTIVITY) begin
      return longint'(TILE_ROWS * SCRUB_ACTIVITY_STEP_MAX + WRAP_WAIT);
    end
    return longint'(ARRAY_ROWS / 2 * SCRUB_PAIR_STEP_MAX);
  endfunction

  function automatic string pointer_name(int index);
    return (index == ACTIVITY) ? "activity pointer" : $sformatf("pair %0d pointer", index);
  endfunction

  // MOVES AND PASSES
  // A pass runs from one wrap to the next, with RUN held throughout.
  function automatic void end_pass(int index);
    longint length;
    longint bound;
    length = edge_count - 1 - pass_start[index];
    if (index == ACTIVITY) begin
      if (length > activity_pass_max) begin
        activity_pass_max = length;
      end
    end else if (length > pair_pass_max) begin
      pair_pass_max = length;
    end
    if (pass_tick[index] == 0) begin
      passes_unjudged++;
      return;
    end
    // A configuration outside the interface's bound is held to the pass that the rate gives.
    bound = pass_bound(index, pass_tick[index]);
    if (bound < pass_figure(index)) begin
      bound = pass_figure(index);
      passes_outside++;
    end
    passes_judged++;
    if (length > bound) begin
      $error("scrub: %m %s took %0d cycles for a pass, above the bound of %0d for period %0d, coarse_shift %0d, window %0d and a tick of %0d cycles",
             pointer_name(index), length, bound, applied_period, applied_shift, applied_window, pass_tick[index]);
    end
  endfunction

  function automatic void record_step(int index, int gap);
    int step;
    step = (wrapped_last[index] && index == ACTIVITY) ? gap - WRAP_WAIT : gap;
    if (index == ACTIVITY) begin
      if (step > activity_step_max) begin
        activity_step_max = step;
      end
    end else if (step > pair_step_max) begin
      pair_step_max = step;
    end
  endfunction

  function automatic void check_pointer(int index);
    int size;
    int limit;
    bit moved;
    size = pointer_size(index);
    moved = position[index] != position_before[index];
    moved_any |= moved;

    // order
    if (moved && position[index] != (position_before[index] + 1) % size) begin
      $error("scrub: %m %s moved from %0d to %0d, not up by one", pointer_name(index), position_before[index], position[index]);
    end

    // rate
    if (!run_before || !run) begin
      idle_edges[index] = 0;
      late_reported[index] = 1'b0;
      wrapped_last[index] = 1'b0;
      pass_start[index] = -1;
      return;
    end
    limit = (index == ACTIVITY) ? SCRUB_ACTIVITY_STEP_MAX : SCRUB_PAIR_STEP_MAX;
    if (wrapped_last[index] && index == ACTIVITY) begin
      limit += WRAP_WAIT;
    end
    if (moved) begin
      record_step(index, idle_edges[index] + 1);
      idle_edges[index] = 0;
      late_reported[index] = 1'b0;
      wrapped_last[index] = position[index] == 0;
    end else begin
      idle_edges[index]++;
      if (idle_edges[index] >= limit && !late_reported[index]) begin
        $error("scrub: %m %s stayed at %0d for more than %0d cycles in RUN", pointer_name(index), position[index], limit);
        late_reported[index] = 1'b1;
      end
    end

    // pass length
    if (moved && position[index] == 0) begin
      if (pass_start[index] >= 0) begin
        end_pass(index);
      end
      pass_start[index] = edge_count - 1;
      pass_tick[index] = tick_cycles;
    end else if (pass_start[index] >= 0 && tick_cycles != 0
                 && (pass_tick[index] == 0 || tick_cycles < pass_tick[index])) begin
      pass_tick[index] = tick_cycles;
    end
  endfunction

  // EDGE PROCESS
  always @(posedge clk) begin
    edge_count++;
    for (int p = 0; p < 4; p++) begin
      position[p] = int'(pair_pointer[p]);
    end
    position[ACTIVITY] = int'(activity_pointer);

    if (!reset_n) begin
      time_change_edge = -1;
      tick_cycles = 0;
      reset_before = 1'b1;
      run_before = 1'b0;
      busy_before = 1'b0;
      written = '0;
      written_before = '0;
    end else if (!$isunknown({run, pair_pointer, activity_pointer, time_now})) begin
      if (reset_before) begin
        foreach (position[index]) begin
          if (position[index] != 0) begin
            $error("scrub: %m %s at %0d after a core reset, not 0", pointer_name(index), position[index]);
          end
          position_before[index] = 0;
        end
      end

      // tick
      if (!reset_before && time_now != time_before) begin
        if (time_change_edge >= 0) begin
          tick_cycles = edge_count - time_change_edge;
        end
        time_change_edge = edge_count;
      end
      time_before = time_now;

      // Visited entries. The flags clear with the wrap, and a row written after it keeps its own.
      // Outside RUN they clear too, because the initialization pass rewrites every entry.
      // A scrub slot that starts at the edge of a row's write-back may take that row's entry,
      // whose flag is set at that edge. Its rewrite follows the row's own write-back, so only a
      // row written before the slot started counts against it.
      if (!run || (run_before && activity_pointer == 7'd0 && position_before[ACTIVITY] == TILE_ROWS - 1)) begin
        written = '0;
        written_before = '0;
      end
      if (activity_busy && !busy_before) begin
        scrub_written = written_before[activity_pointer];
      end
      if (run && activity_busy && stage_write && scrub_written) begin
        $error("scrub: %m activity scrub wrote entry %0d, which a row wrote after the last wrap", activity_pointer);
      end
      written_before = written;
      if (run && stage_write && slot_half_valid) begin
        written[slot_tile_row] = 1'b1;
      end
      busy_before = activity_busy;

      foreach (position[index]) begin
        check_pointer(index);
      end
      reset_before = 1'b0;
      run_before = run;
    end
    position_before = position;
  end

  // FIGURES
  // Every instance adds to the shared worst cases as it goes, so the first to finish prints them.
  final begin
    if (!moved_any) begin
      $error("scrub: %m saw no pointer move in the whole run");
    end
    if (!reported) begin
      $display("FIGURE scrub_pair_step_cycles_max %0d", pair_step_max);
      $display("FIGURE scrub_activity_step_cycles_max %0d", activity_step_max);
      $display("FIGURE scrub_pair_pass_cycles_max %0d", pair_pass_max);
      $display("FIGURE scrub_activity_pass_cycles_max %0d", activity_pass_max);
      $display("scrub monitor: %0d passes judged, %0d of them under a configuration outside the bound, %0d before a tick was measured",
               passes_judged, passes_outside, passes_unjudged);
      reported = 1'b1;
    end
  end

endmodule

bind evr_scrub evr_scrub_monitor u_scrub_monitor (
  .clk             (clk),
  .reset_n         (reset_n),
  .run             (run),
  .applied_period  (applied_period),
  .applied_shift   (applied_shift),
  .applied_window  (applied_window),
  .stage_write     (stage_write),
  .slot_half_valid (slot_half_valid),
  .slot_tile_row   (slot_tile_row),
  .pair_pointer    (pair_pointer),
  .activity_pointer (activity_pointer),
  .activity_busy   (activity_busy),
  .time_now        (evr_slice.time_now)
);
