// Reset synchronizer with asynchronous assertion and synchronous release.
module evr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // TEST BYPASS
  // Scan controls the reset straight from the pin in test mode. The select is built from kit
  // cells, because a synthesized mux keeps a consensus term that passes the raw reset to every
  // register even with test_mode held low.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  OA22x2_ASAP7_75t_R u_bypass (
    .A1 (rst_in_n),
    .A2 (test_mode_n),
    .B1 (stage_second),
    .B2 (test_mode),
    .Y  (rst_out_n)
  );

endmodule
