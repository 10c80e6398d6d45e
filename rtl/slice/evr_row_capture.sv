// Row strobe synchronizer, capture register and unsolicited strobe count.
module evr_row_capture (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // PIXEL DIE
  input  logic         row_strobe,
  input  logic [2:0]   row_sel,
  input  logic [127:0] row_data,

  // CAPTURE
  input  logic         grant_outstanding,
  input  logic         capture_release,
  output logic         capture_now,
  output logic [2:0]   capture_sel,
  output logic [127:0] capture_data,
  output logic         quiet_done,

  // STATUS
  output logic [15:0]  strobe_count
);

  localparam int QUIET_CYCLES = 4096;

  // STROBE EDGE
  // The third stage has no reset and follows the synchronizer in reset too, so the level at
  // reset release is the baseline and raises no transition.
  logic strobe_sync;
  logic strobe_last;
  logic transition;

  evr_sync u_strobe_sync (
    .clk (clk),
    .d   (row_strobe),
    .q   (strobe_sync)
  );

  always_ff @(posedge clk) begin
    strobe_last <= strobe_sync;
  end

  assign transition = strobe_sync ^ strobe_last;
  assign capture_now = transition && grant_outstanding;

  // QUIET TIME
  logic [$clog2(QUIET_CYCLES)-1:0] quiet_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_count <= '0;
      quiet_done <= 1'b0;
    end else if (!quiet_done) begin
      if (transition) begin
        quiet_count <= '0;
      end else begin
        quiet_count <= quiet_count + 1'b1;
        quiet_done <= (quiet_count == '1);
      end
    end
  end

  // CAPTURE REGISTER
  // The register follows the pins until the synchronized strobe changes, so it holds the data
  // sampled at that edge, one cycle after the transition is first seen.
  logic open;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open <= 1'b1;
    end else if (capture_release) begin
      open <= 1'b1;
    end else if (capture_now) begin
      open <= 1'b0;
    end
  end

  evr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((open && !transition) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!reset_n) begin
      capture_sel <= '0;
      capture_data <= '0;
    end else begin
      capture_sel <= row_sel;
      capture_data <= row_data;
    end
  end

  // UNSOLICITED STROBES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_count <= '0;
    end else if (transition && !grant_outstanding && (strobe_count != 16'hFFFF)) begin
      strobe_count <= strobe_count + 16'd1;
    end
  end

endmodule
