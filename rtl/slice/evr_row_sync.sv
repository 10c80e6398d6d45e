// Synchronizers for the 64 asynchronous row-group requests.
module evr_row_sync (
  input  logic        clk,
  input  logic [63:0] row_req,
  output logic [63:0] request
);

  evr_sync #(
    .WIDTH (64)
  ) u_sync (
    .clk (clk),
    .d   (row_req),
    .q   (request)
  );

endmodule
