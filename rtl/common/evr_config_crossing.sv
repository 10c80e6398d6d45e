// Four-phase crossing of configuration registers from the ring clock into the core clock.
module evr_config_crossing #(
  parameter int               WIDTH       = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // RING SIDE
  input  logic [WIDTH-1:0] config_shadow,
  input  logic             config_written,

  // CORE SIDE
  output logic [WIDTH-1:0] config_value,
  output logic             config_loaded
);

  // RING SIDE HANDSHAKE
  // The ring side also sends while the core reports no load since its reset, so every core
  // reset is followed by a resend even when the reset is shorter than a ring cycle.
  logic             config_req;
  logic             config_ack;
  logic             ack_seen;
  logic             loaded_seen;
  logic             dirty;
  logic             send;
  logic             held_clk;
  logic [WIDTH-1:0] config_held;

  evr_sync #(
    .WIDTH (2)
  ) u_ring_sync (
    .clk (ring_clk),
    .d   ({config_ack, config_loaded}),
    .q   ({ack_seen, loaded_seen})
  );

  assign send = !config_req && !ack_seen && (dirty || !loaded_seen);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      dirty <= 1'b0;
    end else if (config_written) begin
      dirty <= 1'b1;
    end else if (send) begin
      dirty <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_req <= 1'b0;
    end else if (send) begin
      config_req <= 1'b1;
    end else if (ack_seen) begin
      config_req <= 1'b0;
    end
  end

  // HELD COPY
  evr_clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (send || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!ring_rst_n) begin
      config_held <= RESET_VALUE;
    end else begin
      config_held <= config_shadow;
    end
  end

  // CORE SIDE HANDSHAKE
  logic req_seen;
  logic load;
  logic core_clk;

  evr_sync u_core_sync (
    .clk (clk),
    .d   (config_req),
    .q   (req_seen)
  );

  assign load = req_seen && !config_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      config_loaded <= 1'b0;
    end else begin
      config_ack <= req_seen;
      config_loaded <= config_loaded || load;
    end
  end

  // CORE COPY
  evr_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      config_value <= RESET_VALUE;
    end else begin
      config_value <= config_held;
    end
  end

endmodule
