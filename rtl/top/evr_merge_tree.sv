// Seven-node merge tree from the eight slices to the event port.
module evr_merge_tree (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [6:0][15:0] time_copy,

  // SLICES
  input  logic [7:0]       slice_valid,
  output logic [7:0]       slice_ready,
  input  logic [7:0][89:0] slice_data,
  input  logic [7:0][15:0] slice_wm,

  // ROOT
  output logic             root_valid,
  input  logic             root_ready,
  output logic [92:0]      root_data
);

  // LEAVES
  // Leaf i sits under slices 2i and 2i+1 and takes its time copy from slice 2i.
  logic [3:0]       leaf_valid;
  logic [3:0]       leaf_ready;
  logic [3:0][90:0] leaf_data;
  logic [3:0][15:0] leaf_wm;

  evr_merge_node #(
    .WIDTH (90)
  ) u_leaf_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .time_now  (time_copy[0]),
    .a_valid   (slice_valid[0]),
    .a_ready   (slice_ready[0]),
    .a_data    (slice_data[0]),
    .a_wm      (slice_wm[0]),
    .b_valid   (slice_valid[1]),
    .b_ready   (slice_ready[1]),
    .b_data    (slice_data[1]),
    .b_wm      (slice_wm[1]),
    .out_valid (leaf_valid[0]),
    .out_ready (leaf_ready[0]),
    .out_data  (leaf_data[0]),
    .out_wm    (leaf_wm[0])
  );

  evr_merge_node #(
    .WIDTH (90)
  ) u_leaf_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .time_now  (time_copy[2]),
    .a_valid   (slice_valid[2]),
    .a_ready   (slice_ready[2]),
    .a_data    (slice_data[2]),
    .a_wm      (slice_wm[2]),
    .b_valid   (slice_valid[3]),
    .b_ready   (slice_ready[3]),
    .b_data    (slice_data[3]),
    .b_wm      (slice_wm[3]),
    .out_valid (leaf_valid[1]),
    .out_ready (leaf_ready[1]),
    .out_data  (leaf_data[1]),
    .out_wm    (leaf_wm[1])
  );

  evr_merge_node #(
    .WIDTH (90)
  ) u_leaf_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .time_now  (time_copy[4]),
    .a_valid   (slice_valid[4]),
    .a_ready   (slice_ready[4]),
    .a_data    (slice_data[4]),
    .a_wm      (slice_wm[4]),
    .b_valid   (slice_valid[5]),
    .b_ready   (slice_ready[5]),
    .b_data    (slice_data[5]),
    .b_wm      (slice_wm[5]),
    .out_valid (leaf_valid[2]),
    .out_ready (leaf_ready[2]),
    .out_data  (leaf_data[2]),
    .out_wm    (leaf_wm[2])
  );

  evr_merge_node #(
    .WIDTH (90)
  ) u_leaf_3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .time_now  (time_copy[6]),
    .a_valid   (slice_valid[6]),
    .a_ready   (slice_ready[6]),
    .a_data    (slice_data[6]),
    .a_wm      (slice_wm[6]),
    .b_valid   (slice_valid[7]),
    .b_ready   (slice_ready[7]),
    .b_data    (slice_data[7]),
    .b_wm      (slice_wm[7]),
    .out_valid (leaf_valid[3]),
    .out_ready (leaf_ready[3]),
    .out_data  (leaf_data[3]),
    .out_wm    (leaf_wm[3])
  );

  // LEVEL TWO
  // Middle node j sits under slices 4j+1 and 4j+2.
  logic [1:0]       middle_valid;
  logic [1:0]       middle_ready;
  logic [1:0][91:0] middle_data;
  logic [1:0][15:0] middle_wm;

  evr_merge_node #(
    .WIDTH (91)
  ) u_middle_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .time_now  (time_copy[1]),
    .a_valid   (leaf_valid[0]),
    .a_ready   (leaf_ready[0]),
    .a_data    (leaf_data[0]),
    .a_wm      (leaf_wm[0]),
    .b_valid   (leaf_valid[1]),
    .b_ready   (leaf_ready[1]),
    .b_data    (leaf_data[1]),
    .b_wm      (leaf_wm[1]),
    .out_valid (middle_valid[0]),
    .out_ready (middle_ready[0]),
    .out_data  (middle_data[0]),
    .out_wm    (middle_wm[0])
  );

  evr_merge_node #(
    .WIDTH (91)
  ) u_middle_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .time_now  (time_copy[5]),
    .a_valid   (leaf_valid[2]),
    .a_ready   (leaf_ready[2]),
    .a_data    (leaf_data[2]),
    .a_wm      (leaf_wm[2]),
    .b_valid   (leaf_valid[3]),
    .b_ready   (leaf_ready[3]),
    .b_data    (leaf_data[3]),
    .b_wm      (leaf_wm[3]),
    .out_valid (middle_valid[1]),
    .out_ready (middle_ready[1]),
    .out_data  (middle_data[1]),
    .out_wm    (middle_wm[1])
  );

  // ROOT
  // Nothing downstream of the root orders events, so its watermark is left open.
  logic [15:0] unused_root_wm;

  evr_merge_node #(
    .WIDTH (92)
  ) u_root (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .time_now  (time_copy[3]),
    .a_valid   (middle_valid[0]),
    .a_ready   (middle_ready[0]),
    .a_data    (middle_data[0]),
    .a_wm      (middle_wm[0]),
    .b_valid   (middle_valid[1]),
    .b_ready   (middle_ready[1]),
    .b_data    (middle_data[1]),
    .b_wm      (middle_wm[1]),
    .out_valid (root_valid),
    .out_ready (root_ready),
    .out_data  (root_data),
    .out_wm    (unused_root_wm)
  );

endmodule
