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

  // Scan controls the reset straight from the pin in test mode.
  assign rst_out_n = test_mode ? rst_in_n : stage_second;

endmodule
