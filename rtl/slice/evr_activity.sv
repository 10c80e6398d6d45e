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
  input  logic [6:0]  start_tile_row,
  input  logic        scrub_start,      // an idle slot that also scrubs this filter
  input  logic [6:0]  scrub_address,

  // SLOT
  input  logic        stage_read,
  input  logic        stage_write,
  input  logic        stage_init,
  input  logic [15:0] slot_ts,
  input  logic        slot_half,
  input  logic [31:0] slot_events,

  output logic [7:0]  tile_pass
);

  // ADDRESS REGISTER
  logic [6:0] address;
  logic       active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address <= '0;
      active <= 1'b0;
    end else if (init_active) begin
      address <= init_address;
      active <= 1'b1;
    end else if (slot_start) begin
      address <= start_half ? start_tile_row : scrub_address;
      active <= start_half || scrub_start;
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

  // NEIGHBOR CHECK
  // Tiles beyond the strip edges are held by the neighboring slices and count as inactive.
  logic [17:0] recent_padded;
  logic [15:0] near;

  assign recent_padded = {1'b0, recent, 1'b0};

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      near[t] = recent_padded[t] || recent_padded[t + 1] || recent_padded[t + 2];
    end
  end

  assign tile_pass = (slot_half ? near[15:8] : near[7:0]) | {8{!filter_enable}};

  // WRITE-BACK
  logic [7:0]  half_tile_events;
  logic [15:0] tile_events;
  logic [15:0] keep;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      half_tile_events[k] = |slot_events[4*k +: 4];
    end
  end

  assign tile_events = slot_half ? {half_tile_events, 8'd0} : {8'd0, half_tile_events};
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

endmodule
