// Column token arbiter issuing the captured row's halves into two-cycle filter slots.
module evr_col_arbiter (
  input  logic         clk,
  input  logic         reset_n,

  // CAPTURED ROW
  input  logic         capture_now,
  input  logic [2:0]   capture_sel,
  input  logic [127:0] capture_data,
  input  logic [5:0]   grant_group,
  input  logic [15:0]  time_local,
  output logic         capture_release,
  output logic [1:0]   empty_halves,

  // SCRUB STATE
  input  logic         run,
  input  logic         init_active,

  // SLOT START
  output logic         slot_start,
  output logic         start_half,
  output logic [8:0]   start_row,
  output logic         start_half_index,
  output logic         second_issue,
  output logic         second_pending,

  // SLOT
  output logic         stage_read,
  output logic         stage_write,
  output logic         stage_init,
  output logic         slot_half_valid,
  output logic [8:0]   slot_row,
  output logic         slot_half,
  output logic [15:0]  slot_ts,
  output logic [31:0]  slot_on,
  output logic [31:0]  slot_off,
  output logic [7:0]   second_tiles,      // tile events of the second half, in the first slot

  // WATERMARK FLOOR
  input  logic         decision_valid,
  input  logic [15:0]  decision_ts,
  output logic [15:0]  floor_ts
);

  // HALF SELECTION
  logic        low_empty;
  logic        high_empty;
  logic        first_issue;
  logic [8:0]  row_number;
  logic [15:0] row_ts;
  logic        idle_start;
  logic [15:0] start_ts;
  logic [63:0] start_data;

  assign low_empty = ~|capture_data[63:0];
  assign high_empty = ~|capture_data[127:64];
  assign first_issue = capture_now && !(low_empty && high_empty);
  assign second_issue = second_pending && stage_write;

  assign start_half = first_issue || second_issue;
  assign start_half_index = second_issue || low_empty;
  assign start_row = second_issue ? row_number : {grant_group, capture_sel};
  assign start_ts = second_issue ? row_ts : time_local;
  assign start_data = start_half_index ? capture_data[127:64] : capture_data[63:0];

  // An idle slot may start at any edge but a read edge. A row captured while an idle slot reads
  // still issues at the next edge, and the idle slot's write is dropped, so scrubbing never
  // delays a row.
  assign idle_start = run && !start_half && !stage_read && !second_pending;
  assign slot_start = start_half || idle_start;

  // Capture release
  assign capture_release = (capture_now && (low_empty || high_empty)) || second_issue;
  assign empty_halves = capture_now ? (2'(low_empty) + 2'(high_empty)) : 2'd0;

  // CAPTURED ROW
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_pending <= 1'b0;
    end else if (capture_now) begin
      second_pending <= !low_empty && !high_empty;
    end else if (second_issue) begin
      second_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_number <= '0;
      row_ts <= '0;
    end else if (capture_now) begin
      row_number <= {grant_group, capture_sel};
      row_ts <= time_local;
    end
  end

  // SLOT STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_read <= 1'b0;
      stage_write <= 1'b0;
      stage_init <= 1'b0;
    end else if (init_active) begin
      stage_read <= 1'b0;
      stage_write <= 1'b1;
      stage_init <= 1'b1;
    end else if (slot_start) begin
      stage_read <= 1'b1;
      stage_write <= 1'b0;
      stage_init <= 1'b0;
    end else begin
      stage_read <= 1'b0;
      stage_write <= stage_read;
      stage_init <= 1'b0;
    end
  end

  // SLOT REGISTERS
  // Outside a slot the timestamp follows the time base, which the scrub and the
  // initialization pass use.
  logic [7:0] high_tiles;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      high_tiles[k] = |capture_data[64 + 8*k +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_half_valid <= 1'b0;
      slot_row <= '0;
      slot_half <= 1'b0;
      slot_ts <= '0;
      slot_on <= '0;
      slot_off <= '0;
      second_tiles <= '0;
    end else if (slot_start) begin
      slot_half_valid <= start_half;
      slot_row <= start_row;
      slot_half <= start_half_index;
      slot_ts <= start_half ? start_ts : time_local;
      for (int i = 0; i < 32; i++) begin
        slot_on[i] <= start_half && start_data[2*i];
        slot_off[i] <= start_half && start_data[2*i + 1];
      end
      second_tiles <= (first_issue && !low_empty) ? high_tiles : 8'd0;
    end else if (!stage_read) begin
      slot_half_valid <= 1'b0;
      slot_ts <= time_local;
      slot_on <= '0;
      slot_off <= '0;
      second_tiles <= '0;
    end
  end

  // WATERMARK FLOOR
  // The oldest half-row not yet in the FIFO sits furthest down the pipeline.
  always_comb begin
    if (decision_valid) begin
      floor_ts = decision_ts;
    end else if (slot_half_valid) begin
      floor_ts = slot_ts;
    end else if (second_pending) begin
      floor_ts = row_ts;
    end else begin
      floor_ts = time_local;
    end
  end

endmodule
