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
  localparam int READ_EDGE = 2;            // c0 to the activity and mirror read of a row (c2)
  localparam int WRITE_EDGE = 3;           // c0 to the row's activity write and link load (c3)
  localparam int MIRROR_SEEN = 2;          // a transfer sampled at P is seen by reads registered at P + 2 on
  localparam int NEIGHBOR_SEEN = 3;        // a neighbor's write at W is seen by reads registered at W + 3 on

  // SLICE REGISTERS
  localparam logic [6:0] REG_CONTROL = 7'h00;
  localparam logic [6:0] REG_REFRACTORY = 7'h01;
  localparam logic [6:0] REG_ACTIVITY_WINDOW = 7'h02;
  localparam logic [6:0] REG_RESERVED = 7'h03;    // first unused address
  localparam logic [6:0] REG_STATUS_STROBES = 7'h10;
  localparam logic [6:0] REG_STATUS_EVENTS = 7'h11;
  localparam logic [6:0] REG_STATUS_DROPPED = 7'h12;
  localparam logic [6:0] REG_STATUS_STATE = 7'h13;
  localparam logic [6:0] REG_BROADCAST_CONTROL = 7'h40;      // write-only aliases of 0x00 to 0x02
  localparam logic [6:0] REG_BROADCAST_REFRACTORY = 7'h41;
  localparam logic [6:0] REG_BROADCAST_ACTIVITY_WINDOW = 7'h42;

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

  // Every slice node takes a write to a broadcast alias, whatever hop count it receives.
  function automatic bit slice_register_broadcast(logic [6:0] address);
    return address >= REG_BROADCAST_CONTROL && address <= REG_BROADCAST_ACTIVITY_WINDOW;
  endfunction

  // Reserved bits are dropped and a period of 15 is stored as 14. An alias writes its register.
  function automatic slice_registers_t slice_register_write(slice_registers_t registers,
                                                            logic [6:0] address,
                                                            logic [15:0] data);
    slice_registers_t result;
    logic [6:0] target;
    result = registers;
    target = slice_register_broadcast(address) ? {1'b0, address[5:0]} : address;
    case (target)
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

  // EDGE LINKS
  localparam int MIRROR_WEST = 0;   // mirror of slice s - 1's tile 15, read as tile -1
  localparam int MIRROR_EAST = 1;   // mirror of slice s + 1's tile 0, read as tile 16
  localparam longint LATEST_READ = longint'(1) << 60;   // a read that sees every transfer sent

  typedef struct {
    longint      sample_edge;   // edge at which the receiving port samples it
    logic [6:0]  row;
    logic [15:0] word;
  } edge_transfer_t;

  function automatic string side_name(int side);
    return (side == MIRROR_WEST) ? "west" : "east";
  endfunction

  // Activity of a 16-bit word at a reader's ts, as the activity banks and the mirrors compare it.
  function automatic bit word_recent(logic [15:0] word, longint ts, logic [15:0] window);
    logic [15:0] age;
    age = 16'(ts) - word;
    return age < window;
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

    // edge mirrors, as the in-ports have sampled them
    logic [15:0]    mirror [2][TILE_ROWS];
    bit             mirror_flag [2];
    edge_transfer_t mirror_queue [2][$];    // sent, not yet seen by every later read
    longint         read_edge;              // read edge of the row being filtered
    longint         edge_free_from;         // reads in this interval take edge decisions as free
    longint         edge_free_to;

    // A half whose edge decision is free can make either event; the one not chosen is kept here.
    bit             free_half [2];
    slice_event_t   produced_alternative [2];
    bit             made_alternative [2];

    int unsigned mirror_passes;     // pixel events that only a mirror let pass
    int unsigned free_decisions;

    function new();
      registers = SLICE_REGISTERS_RESET;
      read_edge = LATEST_READ;
      edge_free_from = LATEST_READ;
      edge_free_to = -1;
      for (int side = 0; side < 2; side++) begin
        mirror_flag[side] = 1'b0;
        for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++) begin
          mirror[side][tile_row] = '0;
        end
      end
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

    // MIRRORS
    // A transfer as the in-port samples it. Transfers of one side are sent in sample order.
    function void mirror_send(int side, longint sample_edge, logic [6:0] row, logic [15:0] word);
      edge_transfer_t transfer;
      int place;
      transfer.sample_edge = sample_edge;
      transfer.row = row;
      transfer.word = word;
      place = mirror_queue[side].size();
      while (place > 0 && mirror_queue[side][place - 1].sample_edge > sample_edge) begin
        place--;
      end
      mirror_queue[side].insert(place, transfer);
    endfunction

    // Writes every transfer that reads registered at the given edge and later all see.
    function void mirror_settle(int side, longint read);
      while (mirror_queue[side].size() != 0 && mirror_queue[side][0].sample_edge <= read - MIRROR_SEEN) begin
        mirror[side][mirror_queue[side][0].row] = mirror_queue[side][0].word;
        if (mirror_queue[side][0].row == 7'(TILE_ROWS - 1)) begin
          mirror_flag[side] = 1'b1;
        end
        void'(mirror_queue[side].pop_front());
      end
    endfunction

    // A core reset clears both flags and drops what the in-ports hold. The entries keep the
    // transfers sampled before its first edge.
    function void mirror_reset(longint first_reset_edge);
      for (int side = 0; side < 2; side++) begin
        mirror_settle(side, first_reset_edge - 1 + MIRROR_SEEN);
        mirror_queue[side].delete();
        mirror_flag[side] = 1'b0;
      end
    endfunction

    // Edge decisions of rows read from one edge to another are free (a settings change).
    function void set_edge_free(longint from, longint to);
      edge_free_from = from;
      edge_free_to = to;
    endfunction

    // Tile -1 (west) or 16 (east) at the current read edge. The result is the older word's; free is
    // set when a transfer sampled one or no edge before the read would judge otherwise.
    function bit mirror_active(int side, int tile_row, longint ts, output bit free);
      bit active;
      bit flag_later;
      logic [15:0] window;
      window = registers.activity_window;
      mirror_settle(side, read_edge);
      active = mirror_flag[side] && word_recent(mirror[side][tile_row], ts, window);
      free = read_edge >= edge_free_from && read_edge <= edge_free_to;
      flag_later = mirror_flag[side];
      for (int i = 0; i < mirror_queue[side].size(); i++) begin
        if (mirror_queue[side][i].sample_edge > read_edge) begin
          break;
        end
        if (mirror_queue[side][i].row == 7'(TILE_ROWS - 1)) begin
          flag_later = 1'b1;
        end
      end
      if (flag_later && word_recent(mirror[side][tile_row], ts, window) != active) begin
        free = 1'b1;
      end
      for (int i = 0; i < mirror_queue[side].size(); i++) begin
        if (mirror_queue[side][i].sample_edge > read_edge) begin
          break;
        end
        if (mirror_queue[side][i].row == 7'(tile_row)) begin
          bit recent;
          recent = word_recent(mirror_queue[side][i].word, ts, window);
          if ((mirror_flag[side] && recent) != active || (flag_later && recent) != active) begin
            free = 1'b1;
          end
        end
      end
      return active;
    endfunction

    // Tile-0 and tile-15 words that a row's write-back at ts leaves, after filter_row has taken
    // the row. They go out on the west and east links.
    function void edge_words(int tile_row, longint ts, output logic [15:0] west, output logic [15:0] east);
      west = written_word(tile_active[tile_row][0], ts);
      east = written_word(tile_active[tile_row][TILE_COLUMNS - 1], ts);
    endfunction

    // A word keeps the ts of its last input event while it is inside the window, and is rewritten to
    // exactly expired by the first write after that.
    function logic [15:0] written_word(longint last_event, longint ts);
      if (ts - last_event < longint'(registers.activity_window)) begin
        return 16'(last_event);
      end
      return 16'(ts - longint'(registers.activity_window));
    endfunction

    // One half-row as the slice issues it; returns 1 when it makes an event.
    function bit filter_half(logic [8:0] row, bit half, logic [63:0] bits, longint ts, output slice_event_t result);
      int tile_row;
      longint coarse;
      bit refractory_on;
      bit activity_on;
      logic [31:0] kept;
      logic [31:0] free_columns;
      logic [31:0] other_kept;
      logic [TILE_COLUMNS-1:0] tile_hit;

      tile_row = int'(row[8:2]);
      coarse = ts >>> coarse_shift(registers);
      refractory_on = registers.control[0];
      activity_on = registers.control[1];
      kept = '0;
      free_columns = '0;
      tile_hit = '0;

      // decisions on the words as read
      for (int i = 0; i < 32; i++) begin
        int column;
        int tile;
        bit refractory_pass;
        bit activity_pass;
        bit edge_free;
        if (bits[2 * i +: 2] == 2'b00) begin
          continue;
        end
        column = 32 * half + i;
        tile = column / 4;
        tile_hit[tile] = 1'b1;
        refractory_pass = !refractory_on || (coarse - pixel_passed[row][column] >= refractory_period(registers));
        activity_pass = tile_recent(tile_row, tile - 1, ts)
                        || tile_recent(tile_row, tile, ts)
                        || tile_recent(tile_row, tile + 1, ts);
        edge_free = 1'b0;
        if (activity_on && !activity_pass && (tile == 0 || tile == TILE_COLUMNS - 1)) begin
          activity_pass = mirror_active((tile == 0) ? MIRROR_WEST : MIRROR_EAST, tile_row, ts, edge_free);
          if (activity_pass) begin
            mirror_passes++;
          end
        end
        activity_pass = !activity_on || activity_pass;
        free_columns[i] = edge_free && refractory_pass;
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

      // the other outcome of a free edge decision, which flips every pixel of that edge tile
      free_half[half] = free_columns != '0;
      other_kept = kept ^ free_columns;
      produced_alternative[half] = result;
      for (int i = 0; i < 32; i++) begin
        produced_alternative[half].on[i] = other_kept[i] && bits[2 * i];
        produced_alternative[half].off[i] = other_kept[i] && bits[2 * i + 1];
      end
      made_alternative[half] = other_kept != '0;
      if (free_half[half]) begin
        free_decisions++;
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
        free_half[half] = 1'b0;
        if (issued[half]) begin
          made[half] = filter_half(row, half[0], data[64 * half +: 64], ts, produced[half]);
        end
      end
      return made;
    endfunction

    // A captured row whose mirrors are read at the given edge (c0 + READ_EDGE).
    function logic [1:0] filter_row_at(logic [8:0] row, logic [127:0] data, longint ts, longint read);
      logic [1:0] made;
      read_edge = read;
      made = filter_row(row, data, ts);
      read_edge = LATEST_READ;
      return made;
    endfunction
  endclass

endpackage
