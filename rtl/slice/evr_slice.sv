// One hardened readout slice serving a 64-column strip of the pixel array.
module evr_slice (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // ROW INTERFACE
  input  logic [63:0]  row_req,
  output logic [63:0]  row_grant,
  input  logic [2:0]   row_sel,
  input  logic [127:0] row_data,
  input  logic         row_strobe,

  // TIME BASE
  input  logic [15:0]  time_now,

  // SLICE EVENT PORT
  output logic         sev_valid,
  input  logic         sev_ready,
  output logic [89:0]  sev_data,
  output logic [15:0]  sev_wm,

  // REGISTER RING
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  // Chains are stitched in the layout.
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

endmodule
