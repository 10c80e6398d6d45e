// Event readout top: time base, merge tree, event port and register ring over eight slices.
module evr_top (
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // ROW INTERFACE
  input  logic [511:0]  row_req,
  output logic [511:0]  row_grant,
  input  logic [23:0]   row_sel,
  input  logic [1023:0] row_data,
  input  logic [7:0]    row_strobe,

  // EVENT PORT
  output logic          evt_valid,
  input  logic          evt_ready,
  output logic [95:0]   evt_data,

  // REGISTER RING
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_frame,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_frame,

  // TEST
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          scan_ring_in,
  output logic          scan_ring_out
);

endmodule
