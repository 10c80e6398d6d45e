// Activity filter over four banks of 16-bit last-activity words, one per 4x4 tile.
module evr_activity (
  input  logic        clk,
  input  logic        reset_n,

  // CONFIGURATION
  input  logic        activity_enable,
  input  logic [15:0] activity_window,

  // SLOT START
  input  logic        init_active,
  input  logic [6:0]  init_address,
  input  logic        slot_start,
  input  logic        start_half,
  input  logic        second_issue,
  input  logic [6:0]  start_tile_row,
  input  logic        scrub_start,      // a free slot that also scrubs this filter
  input  logic [6:0]  scrub_address,

  // SLOT
  input  logic        stage_read,
  input  logic        stage_write,
  input  logic        stage_init,
  input  logic [15:0] slot_ts,
  input  logic        slot_half,
  input  logic [31:0] slot_events,
  input  logic [7:0]  second_tiles,

  // EDGE MIRRORS
  output logic        mirror_read,
  output logic [6:0]  mirror_address,
  input  logic        west_live,
  input  logic [15:0] west_word,
  input  logic        east_live,
  input  logic [15:0] east_word,

  // EDGE LINKS
  output logic        bank_write,
  output logic [6:0]  bank_address,
  output logic [15:0] west_edge_word,
  output logic [15:0] east_edge_word,

  output logic [7:0]  tile_pass
);

  // ADDRESS REGISTER
  // A row reads and writes its tile row in its first slot only. The slot of a second half takes
  // its window results from registers and leaves the banks to the scrubber.
  logic       row_start;
  logic [6:0] address;
  logic       active;
  logic       forwarded;

  assign row_start = start_half && !second_issue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address <= '0;
      active <= 1'b0;
      forwarded <= 1'b0;
    end else if (init_active) begin
      address <= init_address;
      active <= 1'b1;
      forwarded <= 1'b0;
    end else if (slot_start) begin
      address <= row_start ? start_tile_row : scrub_address;
      active <= row_start || scrub_start;
      forwarded <= second_issue;
    end
  end

  // SLOT CONSTANTS
  // A word is inside the window when it lies in [ts - window + 1, ts] modulo 2^16. The bounds
  // and the wrap flag are registered a cycle ahead, so the read-to-write path holds two
  // magnitude compares in parallel instead of a subtract followed by a compare.
  logic [15:0] window_last;
  logic [15:0] expired_next;
  logic [15:0] newest;
  logic [15:0] oldest;
  logic [15:0] expired_word;
  logic        range_wraps;
  logic        window_open;
  logic        filter_enable;

  assign window_last = activity_window - 16'd1;
  assign expired_next = slot_ts - activity_window;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      newest <= '0;
      oldest <= '0;
      expired_word <= '0;
      range_wraps <= 1'b0;
      window_open <= 1'b0;
      filter_enable <= 1'b0;
    end else begin
      newest <= slot_ts;
      oldest <= expired_next + 16'd1;
      expired_word <= expired_next;
      range_wraps <= (window_last > slot_ts);
      window_open <= (activity_window != 16'd0);
      filter_enable <= activity_enable;
    end
  end

  // BANKS
  logic              chip_enable;
  logic              write_enable;
  logic [3:0][63:0]  read_data;
  logic [3:0][63:0]  write_data;

  assign chip_enable = active && (stage_read || stage_write);
  assign write_enable = active && stage_write;

  // The mirrors are read at the banks' read edge, and every bank write goes out on the links.
  assign mirror_read = active && stage_read;
  assign mirror_address = address;
  assign bank_write = write_enable;
  assign bank_address = address;
  assign west_edge_word = write_data[0][15:0];
  assign east_edge_word = write_data[3][63:48];

  evr_sram_128x64 u_bank_0 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[0]),
    .read_data    (read_data[0])
  );

  evr_sram_128x64 u_bank_1 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[1]),
    .read_data    (read_data[1])
  );

  evr_sram_128x64 u_bank_2 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[2]),
    .read_data    (read_data[2])
  );

  evr_sram_128x64 u_bank_3 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[3]),
    .read_data    (read_data[3])
  );

  // TILE WORDS
  // Tile t sits in bank t mod 4 as word t / 4.
  logic [15:0][15:0] words;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      words[t] = read_data[t % 4][16*(t / 4) +: 16];
    end
  end

  // WINDOW CHECK
  // Written as a four-level tree of greater and equal terms, so that no carry ripples through
  // the read-to-write path.
  function automatic logic not_below(input logic [15:0] value, input logic [15:0] bound);
    logic [15:0] greater;
    logic [15:0] equal;
    for (int b = 0; b < 16; b++) begin
      greater[b] = value[b] && !bound[b];
      equal[b] = value[b] == bound[b];
    end
    for (int span = 1; span < 16; span = 2 * span) begin
      for (int b = 0; b < 16; b += 2 * span) begin
        greater[b] = greater[b + span] || (equal[b + span] && greater[b]);
        equal[b] = equal[b + span] && equal[b];
      end
    end
    return greater[0] || equal[0];
  endfunction

  logic [15:0] recent;
  logic [15:0] above_oldest;
  logic [15:0] below_newest;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      above_oldest[t] = not_below(words[t], oldest);
      below_newest[t] = not_below(newest, words[t]);
      if (range_wraps) begin
        recent[t] = window_open && (above_oldest[t] || below_newest[t]);
      end else begin
        recent[t] = window_open && above_oldest[t] && below_newest[t];
      end
    end
  end

  // NEIGHBOR TILES
  // Tiles -1 and 16 are the neighboring slices' edge tiles, read from the mirrors. A mirror that
  // has not yet received its neighbor's pass counts as inactive.
  logic [1:0]  edge_words_valid;
  logic [1:0]  edge_above_oldest;
  logic [1:0]  edge_below_newest;
  logic [1:0]  edge_recent;

  assign edge_words_valid = {east_live, west_live};
  assign edge_above_oldest = {not_below(east_word, oldest), not_below(west_word, oldest)};
  assign edge_below_newest = {not_below(newest, east_word), not_below(newest, west_word)};

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      if (range_wraps) begin
        edge_recent[side] = edge_words_valid[side] && window_open && (edge_above_oldest[side] || edge_below_newest[side]);
      end else begin
        edge_recent[side] = edge_words_valid[side] && window_open && edge_above_oldest[side] && edge_below_newest[side];
      end
    end
  end

  // NEIGHBOR CHECK
  logic [17:0] recent_padded;
  logic [15:0] near;

  assign recent_padded = {edge_recent[1], recent, edge_recent[0]};

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      near[t] = recent_padded[t] || recent_padded[t + 1] || recent_padded[t + 2];
    end
  end

  // WRITE-BACK
  // The first slot of a row writes the events of both halves. A second half's slot writes only
  // when it scrubs, and then with no events.
  logic [7:0]  half_tile_events;
  logic [15:0] tile_events;
  logic [15:0] keep;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      half_tile_events[k] = |slot_events[4*k +: 4];
    end
  end

  always_comb begin
    if (forwarded) begin
      tile_events = '0;
    end else if (slot_half) begin
      tile_events = {half_tile_events, 8'd0};
    end else begin
      tile_events = {second_tiles, half_tile_events};
    end
  end

  assign keep = recent & {16{!stage_init}};

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      if (tile_events[t]) begin
        write_data[t % 4][16*(t / 4) +: 16] = newest;
      end else if (keep[t]) begin
        write_data[t % 4][16*(t / 4) +: 16] = words[t];
      end else begin
        write_data[t % 4][16*(t / 4) +: 16] = expired_word;
      end
    end
  end

  // FORWARDED WINDOW
  // These are the flags that a second read after the first half's write-back would give for
  // tiles 7 to 16. Tiles 8 to 15 get no first-half event, and tile 16 keeps the word that the
  // east mirror gave at the row's read edge.
  logic [9:0]  forward;
  logic [7:0]  forward_near;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward <= '0;
    end else if (stage_write && !forwarded) begin
      forward <= {edge_recent[1], recent[15:8], recent[7] || (tile_events[7] && window_open)};
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      forward_near[t] = forward[t] || forward[t + 1] || forward[t + 2];
    end
  end

  // TILE DECISION
  always_comb begin
    if (forwarded) begin
      tile_pass = forward_near | {8{!filter_enable}};
    end else if (slot_half) begin
      tile_pass = near[15:8] | {8{!filter_enable}};
    end else begin
      tile_pass = near[7:0] | {8{!filter_enable}};
    end
  end

endmodule
