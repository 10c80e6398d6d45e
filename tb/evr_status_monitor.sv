// Checker of the status snapshot, bound into every status crossing.
module evr_status_monitor #(
  parameter int WIDTH = 16
) (
  input logic             clk,
  input logic             rst_n,
  input logic             ring_clk,
  input logic             ring_rst_n,
  input logic             scan_en,
  input logic             status_req,
  input logic [WIDTH-1:0] status_value,
  input logic             shadow_clk,
  input logic [WIDTH-1:0] status_shadow
);

  // SNAPSHOT MODEL
  // The counters as they stood at the core edge at which the request rose, and 0 from a core
  // reset on. The request is seen high one edge after it rose, so the value of that edge is kept.
  logic [WIDTH-1:0] value_before;
  logic             request_before = 1'b0;
  logic [WIDTH-1:0] snapshot = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      snapshot = '0;
    end else if (status_req === 1'b1 && request_before === 1'b0) begin
      snapshot = value_before;
    end
    request_before = rst_n ? status_req : 1'b0;
    value_before = status_value;
  end

  // SHADOW LOADS
  // A pulse of the shadow's gated clock outside a ring reset is a load. The value loaded is read
  // at the next falling edge of ring_clk, once the flops have settled.
  logic             load_seen = 1'b0;
  logic [WIDTH-1:0] load_expected;
  int               loads = 0;

  always @(posedge shadow_clk) begin
    if (ring_rst_n === 1'b1 && scan_en === 1'b0) begin
      load_seen = 1'b1;
      load_expected = snapshot;
    end
  end

  always @(negedge ring_clk) begin
    if (load_seen) begin
      loads++;
      if (status_shadow !== load_expected) begin
        $error("status: %m shadow loaded %h, but the counters stood at %h when the request rose", status_shadow, load_expected);
      end
    end
    load_seen = 1'b0;
  end

  final begin
    if (loads == 0) begin
      $error("status: %m saw no shadow load in the whole run");
    end
  end

endmodule

bind evr_status_crossing evr_status_monitor #(
  .WIDTH (WIDTH)
) u_status_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .ring_clk      (ring_clk),
  .ring_rst_n    (ring_rst_n),
  .scan_en       (scan_en),
  .status_req    (status_req),
  .status_value  (status_value),
  .shadow_clk    (shadow_clk),
  .status_shadow (status_shadow)
);
