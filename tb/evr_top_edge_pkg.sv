package evr_top_edge_pkg;

  import evr_ref_pkg::*;

  // HISTORY
  localparam int     EDGE_HISTORY = 4;         // writes kept for each entry
  localparam longint EDGE_NEVER = -(longint'(1) << 48);
  localparam longint EDGE_FOREVER = longint'(1) << 60;

  typedef enum int {
    MIRROR_INACTIVE,
    MIRROR_ACTIVE,
    MIRROR_FREE
  } mirror_state_t;

  // EDGE COLUMNS
  // The activity writes of every slice's tile-0 (side 0, sent west) and tile-15 (side 1, sent
  // east) words, in the order that the links carry them. Only a write of an input event counts.
  // Expiry rewrites, scrub rewrites and initialization writes leave a word inactive under the
  // writer's window, so under equal windows they change no decision.
  class evr_edge_columns;
    longint write_edge [SLICES][2][TILE_ROWS][EDGE_HISTORY];
    longint write_ts [SLICES][2][TILE_ROWS][EDGE_HISTORY];
    int     writes [SLICES][2][TILE_ROWS];

    function new();
      clear_all();
    endfunction

    function void clear(int slice);
      for (int side = 0; side < 2; side++) begin
        for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++) begin
          writes[slice][side][tile_row] = 0;
        end
      end
    endfunction

    function void clear_all();
      for (int slice = 0; slice < SLICES; slice++) begin
        clear(slice);
      end
    endfunction

    // Rows of one slice are captured at least 4 cycles apart, so a read never needs a write older
    // than the last EDGE_HISTORY ones.
    function void write(int slice, int side, int tile_row, longint edge_index, longint ts);
      int slot;
      slot = writes[slice][side][tile_row] % EDGE_HISTORY;
      write_edge[slice][side][tile_row][slot] = edge_index;
      write_ts[slice][side][tile_row][slot] = ts;
      writes[slice][side][tile_row]++;
    endfunction

    // The writer's word as a read registered at read_edge sees it, under the reader's ts and window.
    // A write at read_edge - 2 or read_edge - 1 may or may not be seen, so the read is free when
    // that write alone would make the word active.
    function mirror_state_t read(int slice, int side, int tile_row, longint read_edge, longint ts,
                                 longint window);
      longint seen;
      longint late;
      bit     has_late;
      int     count;
      int     slot;
      seen = EDGE_NEVER;
      late = EDGE_NEVER;
      has_late = 1'b0;
      count = writes[slice][side][tile_row];
      for (int index = (count > EDGE_HISTORY) ? count - EDGE_HISTORY : 0; index < count; index++) begin
        slot = index % EDGE_HISTORY;
        if (write_edge[slice][side][tile_row][slot] <= read_edge - NEIGHBOR_SEEN) begin
          seen = write_ts[slice][side][tile_row][slot];
        end else if (write_edge[slice][side][tile_row][slot] < read_edge) begin
          late = write_ts[slice][side][tile_row][slot];
          has_late = 1'b1;
        end
      end
      if (ts - seen < window) begin
        return MIRROR_ACTIVE;
      end
      if (has_late && ts - late < window) begin
        return MIRROR_FREE;
      end
      return MIRROR_INACTIVE;
    endfunction
  endclass

endpackage
