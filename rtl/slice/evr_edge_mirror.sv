// Copy of a neighboring slice's edge tile column, written from its link and read beside the activity banks.
module evr_edge_mirror (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // LINK
  input  logic        link_valid,
  input  logic [6:0]  link_row,
  input  logic [15:0] link_word,

  // READ
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic        read_live,
  output logic [15:0] read_word
);

  // PORT REGISTER
  // The register takes its link at every edge. A clock gate here would put the link's valid on a
  // gate enable, whose early clock leaves the link too little of the cycle once its hold is met.
  logic        port_valid;
  logic [6:0]  port_row;
  logic [15:0] port_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_row <= '0;
      port_word <= '0;
    end else begin
      port_valid <= link_valid;
      port_row <= link_row;
      port_word <= link_word;
    end
  end

  // LIVE FLAG
  // The neighbor's initialization pass writes its entries in order, so its first write to the
  // last entry completes the copy. Until then the mirror reads as inactive.
  logic live;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      live <= 1'b0;
    end else if (port_valid && (port_row == 7'd127)) begin
      live <= 1'b1;
    end
  end

  // ENTRIES
  // Entries keep no reset value, because the flag hides them until every one has been written.
  logic [15:0] entries [128];

  for (genvar e = 0; e < 128; e++) begin : g_entry
    logic        entry_clk;
    logic [15:0] entry;

    evr_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid && (port_row == 7'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= port_word;
    end

    assign entries[e] = entry;
  end

  // READ REGISTER
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_live <= 1'b0;
    end else if (read_enable) begin
      read_live <= live;
    end
  end

  evr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= entries[read_address];
  end

endmodule
