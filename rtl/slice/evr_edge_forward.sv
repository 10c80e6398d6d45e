// Link register that sends one edge tile column's activity writes to a neighboring slice.
module evr_edge_forward (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // ACTIVITY WRITE
  input  logic        bank_write,
  input  logic [6:0]  bank_address,
  input  logic [15:0] edge_word,

  // LINK
  output logic        link_valid,
  output logic [6:0]  link_row,
  output logic [15:0] link_word
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= bank_write;
    end
  end

  logic link_clk;

  evr_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (bank_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    if (!reset_n) begin
      link_row <= '0;
      link_word <= '0;
    end else begin
      link_row <= bank_address;
      link_word <= edge_word;
    end
  end

endmodule
