// Scrub pointers, visited flags, filter settings in force and the initialization pass.
module evr_scrub (
  input  logic            clk,
  input  logic            reset_n,

  // CONFIGURATION
  input  logic            config_loaded,
  input  logic [3:0]      refractory_period,
  input  logic [3:0]      coarse_shift,
  input  logic [15:0]     activity_window,

  // SETTINGS IN FORCE
  output logic [3:0]      applied_period,
  output logic [3:0]      applied_shift,
  output logic [15:0]     applied_window,

  // ROWS IN FLIGHT
  input  logic            grant_outstanding,
  input  logic            second_pending,

  // SLOT
  input  logic            slot_start,
  input  logic            start_half,
  input  logic            second_issue,
  input  logic            stage_write,
  input  logic            stage_init,
  input  logic [3:0]      pair_serving,
  input  logic            slot_half_valid,
  input  logic [6:0]      slot_tile_row,

  // STATE
  output logic            initialized,
  output logic            run,
  output logic            init_active,
  output logic [7:0]      init_address,

  // SCRUB ADDRESSES
  output logic [3:0][7:0] pair_address,
  output logic            activity_ready,
  output logic [6:0]      activity_address,
  output logic            settings_hold
);

  // SETTINGS IN FORCE
  // The filters keep the settings of the last initialization pass. Outside RUN they follow the
  // loaded copy one cycle late, which also flags a change under a running pass.
  logic [23:0] filter_settings;
  logic [23:0] applied_settings;
  logic        settings_changed;

  assign filter_settings = {refractory_period, coarse_shift, activity_window};
  assign settings_changed = (filter_settings != applied_settings);
  assign {applied_period, applied_shift, applied_window} = applied_settings;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      applied_settings <= '0;
    end else if (!initialized) begin
      applied_settings <= filter_settings;
    end
  end

  // SETTINGS CHANGE IN RUN
  // Grants stop while a change is pending. RUN ends once the rows already granted have left the
  // filters, so they are decided under the old settings and the pass runs with the new ones.
  logic rows_idle;
  logic settings_restart;

  assign rows_idle = !grant_outstanding && !second_pending && !slot_half_valid;
  assign settings_restart = settings_hold && settings_changed && rows_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settings_hold <= 1'b0;
    end else begin
      settings_hold <= initialized && settings_changed;
    end
  end

  // INITIALIZATION PASS
  // The first load after a core reset carries the values held before it, and a write made
  // during the reset follows a few ring cycles later. The pass restarts when the filter
  // settings change under it, so every entry ends up expired under the settings in force.
  logic [7:0] init_count;

  assign init_active = config_loaded && !initialized;
  assign run = initialized;
  assign init_address = init_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_count <= '0;
      initialized <= 1'b0;
    end else if (init_active) begin
      if (settings_changed) begin
        init_count <= '0;
      end else begin
        init_count <= init_count + 8'd1;
        initialized <= (init_count == 8'd255);
      end
    end else if (settings_restart) begin
      initialized <= 1'b0;
    end
  end

  // PAIR POINTERS
  // A pair writes its scrubbed entry at the same edge as the next slot loads its address, so
  // the next slot takes the advanced pointer.
  logic [3:0][7:0] pair_pointer;
  logic [3:0]      pair_advance;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_advance[p] = run && stage_write && !stage_init && !pair_serving[p];
      pair_address[p] = pair_pointer[p] + 8'(pair_advance[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_pointer <= '0;
    end else begin
      pair_pointer <= pair_address;
    end
  end

  // ACTIVITY POINTER
  // The flags clear one cycle after the pointer wraps, to keep the pointer's flag select off the
  // path into all 128 flags. The pointer waits in that cycle.
  logic [127:0] visited;
  logic [6:0]   activity_pointer;
  logic         activity_busy;
  logic         activity_skip;
  logic         activity_scrubbed;
  logic         activity_advance;
  logic         visited_clear;
  logic         row_written;

  assign activity_address = activity_pointer;
  assign activity_ready = run && !visited_clear && !visited[activity_pointer] && !activity_busy;
  assign activity_skip = run && !visited_clear && visited[activity_pointer] && !activity_busy;
  assign activity_scrubbed = activity_busy && stage_write;
  assign activity_advance = activity_skip || activity_scrubbed;
  assign row_written = run && stage_write && slot_half_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      activity_busy <= 1'b0;
    end else if (slot_start) begin
      activity_busy <= (!start_half || second_issue) && activity_ready;
    end else if (stage_write) begin
      activity_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      activity_pointer <= '0;
      visited_clear <= 1'b0;
    end else begin
      if (activity_advance) begin
        activity_pointer <= activity_pointer + 7'd1;
      end
      visited_clear <= activity_advance && (activity_pointer == 7'd127);
    end
  end

  // A half-row written as the flags clear keeps its flag, because its entry is fresh for the
  // next pass. The flags also clear outside RUN, where the initialization pass rewrites every
  // entry.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      visited <= '0;
    end else begin
      for (int e = 0; e < 128; e++) begin
        if (row_written && (slot_tile_row == 7'(e))) begin
          visited[e] <= 1'b1;
        end else if (visited_clear || !run) begin
          visited[e] <= 1'b0;
        end
      end
    end
  end

endmodule
