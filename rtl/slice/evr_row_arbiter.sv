// Token-ring row arbiter toggling one grant line per row under FIFO reservation.
module evr_row_arbiter #(
  parameter int FIFO_DEPTH = 16,
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,

  // REQUESTS AND GRANTS
  input  logic [63:0]            request,
  output logic [63:0]            row_grant,
  output logic                   grant_outstanding,
  output logic [5:0]             grant_group,

  // GRANT CONDITIONS
  input  logic                   run,
  input  logic                   quiet_done,
  input  logic                   settings_hold,
  input  logic                   capture_now,

  // RESERVATION
  input  logic [COUNT_WIDTH-1:0] stored_count,
  input  logic [1:0]             empty_halves,
  input  logic                   decision_valid
);

  // RESERVATION
  // Each granted row holds two FIFO entries until each half is written or discarded, so a
  // captured row never waits for room.
  logic [COUNT_WIDTH-1:0] reserved;
  logic                   room;
  logic                   grant_fire;

  assign room = (COUNT_WIDTH'(stored_count + reserved) <= COUNT_WIDTH'(FIFO_DEPTH - 2));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (grant_fire ? COUNT_WIDTH'(2) : '0) - COUNT_WIDTH'(empty_halves) - COUNT_WIDTH'(decision_valid);
    end
  end

  // TOKEN RING
  // The next group is the first requesting one above the last granted, else the lowest. Both
  // searches run side by side on parallel prefix ORs, and the mask of groups above the winner
  // falls out of the same prefix for the next round.
  logic [63:0] above_last;
  logic [63:0] masked;
  logic [63:0] masked_prefix;
  logic [63:0] request_prefix;
  logic [63:0] winner;
  logic [63:0] above_winner;

  assign masked = request & above_last;

  always_comb begin
    masked_prefix = masked;
    request_prefix = request;
    for (int d = 1; d < 64; d = 2 * d) begin
      masked_prefix = masked_prefix | (masked_prefix << d);
      request_prefix = request_prefix | (request_prefix << d);
    end
  end

  always_comb begin
    if (masked_prefix[63]) begin
      winner = masked & ~(masked_prefix << 1);
      above_winner = masked_prefix << 1;
    end else begin
      winner = request & ~(request_prefix << 1);
      above_winner = request_prefix << 1;
    end
  end

  // GRANT
  // The last winner is kept one-hot and encoded after the flop, because the group number is
  // needed only at capture, two cycles or more after the grant.
  logic [63:0] grant_state;
  logic [63:0] last_winner;

  assign grant_fire = !grant_outstanding && !capture_now && run && quiet_done && !settings_hold && !test_mode && room && request_prefix[63];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_state <= '0;
      last_winner <= {1'b1, 63'd0};
      above_last <= '0;
      grant_outstanding <= 1'b0;
    end else if (grant_fire) begin
      grant_state <= grant_state ^ winner;
      last_winner <= winner;
      above_last <= above_winner;
      grant_outstanding <= 1'b1;
    end else if (capture_now) begin
      grant_outstanding <= 1'b0;
    end
  end

  always_comb begin
    grant_group = '0;
    for (int g = 0; g < 64; g++) begin
      grant_group = grant_group | (last_winner[g] ? 6'(g) : 6'd0);
    end
  end

  // Scan shifting must never toggle a grant line.
  assign row_grant = grant_state & {64{!test_mode}};

endmodule
