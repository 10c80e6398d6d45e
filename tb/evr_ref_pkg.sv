// Transaction-level reference model of the event readout, shared by the slice and top benches.
package evr_ref_pkg;

  // SIZES
  localparam int STRIP_COLUMNS = 64;
  localparam int ARRAY_ROWS = 512;
  localparam int ROW_GROUPS = 64;
  localparam int TILE_COLUMNS = 16;
  localparam int TILE_ROWS = 128;
  localparam int SLICES = 8;

  // TIMING RULES
  localparam int FIFO_DEPTH = 20;       // behind the output register
  localparam int QUIET_CYCLES = 4096;            // first active edge to the first grant
  localparam int QUIET_AFTER_TRANSITION = 4098;  // s2 change of a dropped transition to the first grant
  localparam int ANSWER_CYCLES_MAX = 3500;
  localparam int INIT_CYCLES = 256;
  localparam int LATENCY_BOUND = 7;
  localparam int LATENCY_FIRST_HALF = 4;   // c0 to the first issued half's FIFO write
  localparam int LATENCY_SECOND_HALF = 6;
  localparam int CROSSING_RING_CYCLES = 10;
  localparam int ACTIVE_EDGE = 3;          // rising edges from a reset pin's rise to the first active edge
  localparam int SCRUB_PAIR_STEP_MAX = 7;       // cycles between two moves of a pair's scrub pointer in RUN
  localparam int SCRUB_ACTIVITY_STEP_MAX = 7;   // the same for the activity pointer, the wrap's wait aside

  // SLICE REGISTERS
  localparam logic [6:0] REG_CONTROL = 7'h00;
  localparam logic [6:0] REG_REFRACTORY = 7'h01;
  localparam logic [6:0] REG_ACTIVITY_WINDOW = 7'h02;
  localparam logic [6:0] REG_RESERVED = 7'h03;    // first unused address
  localparam logic [6:0] REG_STATUS_STROBES = 7'h10;
  localparam logic [6:0] REG_STATUS_EVENTS = 7'h11;
  localparam logic [6:0] REG_STATUS_DROPPED = 7'h12;
  localparam logic [6:0] REG_STATUS_STATE = 7'h13;

  // TOP REGISTERS
  localparam logic [6:0] REG_PRESCALE = 7'h00;
  localparam logic [6:0] REG_TOP_STATUS = 7'h10;
  localparam logic [6:0] REG_EVENTS_OUT = 7'h11;
  localparam logic [15:0] PRESCALE_RESET = 16'h0352;

  typedef struct packed {
    logic [15:0] control;
    logic [15:0] refractory;
    logic [15:0] activity_window;
  } slice_registers_t;

  localparam slice_registers_t SLICE_REGISTERS_RESET = '{
    control: 16'h0003,
    refractory: 16'h0078,
    activity_window: 16'h07D0
  };

  function automatic bit slice_register_writable(logic [6:0] address);
    return address < REG_RESERVED;
  endfunction

  // Reserved bits are dropped and a period of 15 is stored as 14.
  function automatic slice_registers_t slice_register_write(slice_registers_t registers,
                                                            logic [6:0] address,
                                                            logic [15:0] data);
    slice_registers_t result;
    result = registers;
    case (address)
      REG_CONTROL: result.control = {14'd0, data[1:0]};
      REG_REFRACTORY: result.refractory = {8'd0, data[7:4], (data[3:0] == 4'd15) ? 4'd14 : data[3:0]};
      REG_ACTIVITY_WINDOW: result.activity_window = data;
      default: result = registers;
    endcase
    return result;
  endfunction

  function automatic logic [15:0] slice_register_read(slice_registers_t registers, logic [6:0] address);
    case (address)
      REG_CONTROL: return registers.control;
      REG_REFRACTORY: return registers.refractory;
      REG_ACTIVITY_WINDOW: return registers.activity_window;
      default: return 16'd0;
    endcase
  endfunction

  function automatic int refractory_period(slice_registers_t registers);
    return int'(registers.refractory[3:0]);
  endfunction

  function automatic int coarse_shift(slice_registers_t registers);
    return int'(registers.refractory[7:4]);
  endfunction

  // Worst-case scrub bounds of the specification, for a tick of the given length in core cycles.
  function automatic bit scrub_bound_met(slice_registers_t registers, int tick_cycles);
    longint refractory_span;
    longint activity_span;
    refractory_span = longint'(15 - refractory_period(registers)) * (longint'(1) << coarse_shift(registers)) * tick_cycles;
    activity_span = longint'(65535 - registers.activity_window) * tick_cycles;
    return (longint'(256 * SCRUB_PAIR_STEP_MAX) <= refractory_span) &&
           (longint'(2 * (128 * SCRUB_ACTIVITY_STEP_MAX + 1)) <= activity_span);
  endfunction

  // EVENT WORDS
  typedef struct packed {
    logic [8:0]  row;
    logic        half;
    logic [15:0] ts;
    logic [31:0] on;
    logic [31:0] off;
  } slice_event_t;

  function automatic logic [95:0] port_word(logic [2:0] slice, slice_event_t event_word);
    logic [92:0] data;
    logic [95:0] word;
    data = {slice, event_word};
    for (int lane = 0; lane < 3; lane++) begin
      word[32 * lane +: 31] = data[31 * lane +: 31];
      word[32 * lane + 31] = ^data[31 * lane +: 31];
    end
    return word;
  endfunction

  function automatic bit port_parity_ok(logic [95:0] word);
    return (^word[31:0] == 1'b0) && (^word[63:32] == 1'b0) && (^word[95:64] == 1'b0);
  endfunction

  function automatic logic [92:0] port_data(logic [95:0] word);
    return {word[94:64], word[62:32], word[30:0]};
  endfunction

  function automatic string event_text(slice_event_t event_word);
    return $sformatf("row %0d half %0d ts %0d on %08h off %08h",
                     event_word.row, event_word.half, event_word.ts, event_word.on, event_word.off);
  endfunction

  // TIME
  // The latest unwrapped time at or before now whose low 16 bits equal the stamp.
  function automatic longint unwrap_time(logic [15:0] stamp, longint now);
    return now - longint'(16'(now[15:0] - stamp));
  endfunction

  // RING PACKETS
  // Byte 0 (the hop count) is in bits [31:24].
  function automatic logic [31:0] ring_packet(logic [7:0] hop, logic write, logic [6:0] address, logic [15:0] data);
    return {hop, write, address, data};
  endfunction

  // RANDOM NUMBERS
  // The same sequence in every simulator, so a failing seed repeats anywhere.
  class evr_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:32] % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Each bit set with the given probability in percent.
    function logic [63:0] sparse(int percent);
      logic [63:0] result;
      result = '0;
      for (int i = 0; i < 64; i++) begin
        result[i] = chance(percent);
      end
      return result;
    endfunction
  endclass

  // FILTER MODEL
  // Filters of one slice with unbounded time: a pixel remembers the coarse tick of its last
  // passed event and a tile the tick of its last input event.
  class evr_slice_model;
    localparam longint NEVER = -(longint'(1) << 48);

    slice_registers_t registers;
    longint pixel_passed [ARRAY_ROWS][STRIP_COLUMNS];
    longint tile_active [TILE_ROWS][TILE_COLUMNS];

    slice_event_t produced [2];
    logic [1:0] issued;

    int unsigned events_written;
    int unsigned half_rows_dropped;
    int unsigned refractory_fails;
    int unsigned activity_fails;
    int unsigned edge_fails;
    int unsigned pixels_kept;

    function new();
      registers = SLICE_REGISTERS_RESET;
      clear();
    endfunction

    // State after a core reset and its initialization pass.
    function void clear();
      clear_history();
      events_written = 0;
      half_rows_dropped = 0;
    endfunction

    // No earlier event anywhere, as after an initialization pass.
    function void clear_history();
      for (int row = 0; row < ARRAY_ROWS; row++) begin
        for (int column = 0; column < STRIP_COLUMNS; column++) begin
          pixel_passed[row][column] = NEVER;
        end
      end
      for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++) begin
        for (int tile = 0; tile < TILE_COLUMNS; tile++) begin
          tile_active[tile_row][tile] = NEVER;
        end
      end
    endfunction

    // A load in RUN. A changed period, coarse_shift or window starts an initialization pass, so
    // the rows after it start from an empty history; returns 1 when that happens. Call it between
    // the last row granted before the load and the first row granted after the pass.
    function bit load(slice_registers_t next);
      bit changed;
      changed = next.refractory != registers.refractory || next.activity_window != registers.activity_window;
      registers = next;
      if (changed) begin
        clear_history();
      end
      return changed;
    endfunction

    function bit tile_recent(int tile_row, int tile, longint ts);
      if (tile < 0 || tile >= TILE_COLUMNS) begin
        return 1'b0;
      end
      return ts - tile_active[tile_row][tile] < longint'(registers.activity_window);
    endfunction

    // One half-row as the slice issues it; returns 1 when it makes an event.
    function bit filter_half(logic [8:0] row, bit half, logic [63:0] bits, longint ts, output slice_event_t result);
      int tile_row;
      longint coarse;
      bit refractory_on;
      bit activity_on;
      logic [31:0] kept;
      logic [TILE_COLUMNS-1:0] tile_hit;

      tile_row = int'(row[8:2]);
      coarse = ts >>> coarse_shift(registers);
      refractory_on = registers.control[0];
      activity_on = registers.control[1];
      kept = '0;
      tile_hit = '0;

      // decisions on the words as read
      for (int i = 0; i < 32; i++) begin
        int column;
        int tile;
        bit refractory_pass;
        bit activity_pass;
        if (bits[2 * i +: 2] == 2'b00) begin
          continue;
        end
        column = 32 * half + i;
        tile = column / 4;
        tile_hit[tile] = 1'b1;
        refractory_pass = !refractory_on || (coarse - pixel_passed[row][column] >= refractory_period(registers));
        activity_pass = !activity_on
                        || tile_recent(tile_row, tile - 1, ts)
                        || tile_recent(tile_row, tile, ts)
                        || tile_recent(tile_row, tile + 1, ts);
        if (!refractory_pass) begin
          refractory_fails++;
        end
        if (!activity_pass) begin
          activity_fails++;
          if (tile == 0 || tile == TILE_COLUMNS - 1) begin
            edge_fails++;
          end
        end
        if (refractory_pass) begin
          pixel_passed[row][column] = coarse;
        end
        kept[i] = refractory_pass && activity_pass;
      end

      // tile write-back after every decision
      for (int tile = 0; tile < TILE_COLUMNS; tile++) begin
        if (tile_hit[tile]) begin
          tile_active[tile_row][tile] = ts;
        end
      end

      result.row = row;
      result.half = half;
      result.ts = ts[15:0];
      for (int i = 0; i < 32; i++) begin
        result.on[i] = kept[i] && bits[2 * i];
        result.off[i] = kept[i] && bits[2 * i + 1];
      end

      if (kept != '0) begin
        events_written++;
        pixels_kept += $countones(kept);
        return 1'b1;
      end
      half_rows_dropped++;
      return 1'b0;
    endfunction

    // A captured row; produced[h] holds half h's event when bit h of the result is set.
    function logic [1:0] filter_row(logic [8:0] row, logic [127:0] data, longint ts);
      logic [1:0] made;
      made = '0;
      for (int half = 0; half < 2; half++) begin
        issued[half] = data[64 * half +: 64] != '0;
        if (issued[half]) begin
          made[half] = filter_half(row, half[0], data[64 * half +: 64], ts, produced[half]);
        end
      end
      return made;
    endfunction
  endclass

endpackage
