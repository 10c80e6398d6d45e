// Four-phase crossing of status counters from the core clock back to the ring clock.
module evr_status_crossing #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] status_value,
  output logic [WIDTH-1:0] status_shadow
);

  // CORE SIDE HANDSHAKE
  logic             status_req;
  logic             status_ack;
  logic             ack_seen;
  logic             capture;
  logic             snapshot_clk;
  logic [WIDTH-1:0] status_snapshot;

  evr_sync u_core_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (ack_seen)
  );

  assign capture = !status_req && !ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else begin
      status_req <= !ack_seen;
    end
  end

  // CORE SNAPSHOT
  evr_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      status_snapshot <= '0;
    end else begin
      status_snapshot <= status_value;
    end
  end

  // RING SIDE HANDSHAKE
  logic req_seen;
  logic take;
  logic shadow_clk;

  evr_sync u_ring_sync (
    .clk (ring_clk),
    .d   (status_req),
    .q   (req_seen)
  );

  assign take = req_seen && !status_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= req_seen;
    end
  end

  // RING SHADOW
  evr_clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (take || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!ring_rst_n) begin
      status_shadow <= '0;
    end else begin
      status_shadow <= status_snapshot;
    end
  end

endmodule
