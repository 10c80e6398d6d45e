// Two-input merge node that forwards events in timestamp order and appends the source bit.
module evr_merge_node #(
  parameter int WIDTH  = 90,
  parameter int TS_LSB = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [15:0]      time_now,

  // INPUT A
  input  logic             a_valid,
  output logic             a_ready,
  input  logic [WIDTH-1:0] a_data,
  input  logic [15:0]      a_wm,

  // INPUT B
  input  logic             b_valid,
  output logic             b_ready,
  input  logic [WIDTH-1:0] b_data,
  input  logic [15:0]      b_wm,

  // OUTPUT
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH:0]   out_data,
  output logic [15:0]      out_wm
);

  // LOCAL TIME
  logic [15:0] time_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_local <= '0;
    end else begin
      time_local <= time_now;
    end
  end

  // INPUT BUFFERS
  logic             head_a_valid;
  logic             head_b_valid;
  logic [WIDTH-1:0] head_a;
  logic [WIDTH-1:0] head_b;
  logic [15:0]      wm_a;
  logic [15:0]      wm_b;
  logic             pop_a;
  logic             pop_b;

  evr_merge_buffer #(
    .WIDTH (WIDTH)
  ) u_buffer_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (a_valid),
    .in_ready   (a_ready),
    .in_data    (a_data),
    .in_wm      (a_wm),
    .head_valid (head_a_valid),
    .head_data  (head_a),
    .wm         (wm_a),
    .pop        (pop_a)
  );

  evr_merge_buffer #(
    .WIDTH (WIDTH)
  ) u_buffer_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (b_valid),
    .in_ready   (b_ready),
    .in_data    (b_data),
    .in_wm      (b_wm),
    .head_valid (head_b_valid),
    .head_data  (head_b),
    .wm         (wm_b),
    .pop        (pop_b)
  );

  // AGES
  // Stamps are ordered by age against the local time, exact while no event waits 2^16 ticks.
  // No age is subtracted, to keep the pop loop one comparator deep. A stamp above the local time
  // has wrapped and is the older, and two stamps on the same side of it compare directly.
  function automatic logic as_old(
    input logic        first_wrapped,
    input logic        second_wrapped,
    input logic [15:0] first,
    input logic [15:0] second
  );
    return (first_wrapped == second_wrapped) ? (first <= second) : first_wrapped;
  endfunction

  logic [15:0] ts_a;
  logic [15:0] ts_b;
  logic        wrapped_a;
  logic        wrapped_b;
  logic        wrapped_wm_a;
  logic        wrapped_wm_b;
  logic        a_older;

  assign ts_a = head_a[TS_LSB +: 16];
  assign ts_b = head_b[TS_LSB +: 16];
  assign wrapped_a = (ts_a > time_local);
  assign wrapped_b = (ts_b > time_local);
  assign wrapped_wm_a = (wm_a > time_local);
  assign wrapped_wm_b = (wm_b > time_local);
  assign a_older = as_old(wrapped_a, wrapped_b, ts_a, ts_b);

  // POP SELECT
  // Equal ages leave the order free, and A goes first. A lone head leaves only when it is not
  // later than the other input's watermark.
  logic a_eligible;
  logic b_eligible;
  logic output_free;

  assign a_eligible = head_a_valid && (head_b_valid ? a_older : as_old(wrapped_a, wrapped_wm_b, ts_a, wm_b));
  assign b_eligible = head_b_valid && (head_a_valid ? !a_older : as_old(wrapped_b, wrapped_wm_a, ts_b, wm_a));
  assign output_free = !out_valid || out_ready;
  assign pop_a = output_free && a_eligible;
  assign pop_b = output_free && b_eligible;

  // OUTPUT REGISTER
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop_a || pop_b || !output_free;
    end
  end

  evr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop_a || pop_b || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (pop_a) begin
      out_data <= {1'b0, head_a};
    end else begin
      out_data <= {1'b1, head_b};
    end
  end

  // WATERMARK
  // The bound of an input is its head's timestamp, else its watermark. The output register is a
  // stage of its own, so while it holds an event it forwards that event's timestamp.
  logic [15:0] bound_a;
  logic [15:0] bound_b;
  logic        wrapped_bound_a;
  logic        wrapped_bound_b;
  logic [15:0] bound_older;

  assign bound_a = head_a_valid ? ts_a : wm_a;
  assign bound_b = head_b_valid ? ts_b : wm_b;
  assign wrapped_bound_a = head_a_valid ? wrapped_a : wrapped_wm_a;
  assign wrapped_bound_b = head_b_valid ? wrapped_b : wrapped_wm_b;
  assign bound_older = as_old(wrapped_bound_a, wrapped_bound_b, bound_a, bound_b) ? bound_a : bound_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_wm <= '0;
    end else if (!output_free) begin
      out_wm <= out_data[TS_LSB +: 16];
    end else begin
      out_wm <= bound_older;
    end
  end

endmodule
