// Two-entry merge input buffer with a registered ready and the upstream watermark.
module evr_merge_buffer #(
  parameter int WIDTH = 90
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // UPSTREAM
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [15:0]      in_wm,

  // NODE
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [15:0]      wm,
  input  logic             pop
);

  // OCCUPANCY
  // Ready is high only while at most one entry is held, so a transfer already accepted fits even
  // when the node does not pop in the same cycle.
  logic             push;
  logic             tail_valid;
  logic             head_load;
  logic             tail_load;
  logic             head_valid_next;
  logic             tail_valid_next;
  logic [WIDTH-1:0] tail_data;

  assign push = in_valid && in_ready;
  assign head_load = (!head_valid || pop) && (tail_valid || push);
  assign tail_load = push && head_valid && !pop;
  assign head_valid_next = (head_valid && !pop) || tail_valid || push;
  assign tail_valid_next = !pop && (tail_valid || (push && head_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      in_ready <= !(head_valid_next && tail_valid_next);
    end
  end

  // ENTRIES
  logic head_clk;
  logic tail_clk;

  evr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  evr_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (tail_valid) begin
      head_data <= tail_data;
    end else begin
      head_data <= in_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      tail_data <= '0;
    end else begin
      tail_data <= in_data;
    end
  end

  // WATERMARK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wm <= '0;
    end else begin
      wm <= in_wm;
    end
  end

endmodule
