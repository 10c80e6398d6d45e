// Event port output buffer with lane parity, event counter and the old-event flag.
module evr_event_port #(
  parameter int TS_LSB = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] time_now,

  // ROOT NODE
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [92:0] in_data,

  // EVENT PORT
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [95:0] evt_data,

  // STATUS
  output logic        old_event,
  output logic [15:0] events_out
);

  // LOCAL TIME
  logic [15:0] time_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_local <= '0;
    end else begin
      time_local <= time_now;
    end
  end

  // LANE PARITY
  logic [2:0] in_parity;

  for (genvar k = 0; k < 3; k++) begin : g_parity
    assign in_parity[k] = ^in_data[31*k +: 31];
  end

  // BUFFER CONTROL
  // The second entry only fills while the port stalls, so ready to the root is its empty flag
  // and evt_ready reaches nothing but this buffer's flops.
  logic        spare_valid;
  logic        output_free;
  logic        accept;
  logic        port_load;
  logic        spare_load;

  assign in_ready = !spare_valid;
  assign output_free = !evt_valid || evt_ready;
  assign accept = in_valid && !spare_valid;
  assign port_load = output_free && (spare_valid || accept);
  assign spare_load = !output_free && accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      evt_valid <= !output_free || spare_valid || accept;
      spare_valid <= !output_free && (spare_valid || accept);
    end
  end

  // ENTRIES
  logic        port_clk;
  logic        spare_clk;
  logic [2:0]  port_parity;
  logic [92:0] port_word;
  logic [2:0]  spare_parity;
  logic [92:0] spare_word;

  evr_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  evr_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (!rst_n) begin
      spare_parity <= '0;
      spare_word <= '0;
    end else begin
      spare_parity <= in_parity;
      spare_word <= in_data;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      port_parity <= '0;
      port_word <= '0;
    end else if (spare_valid) begin
      port_parity <= spare_parity;
      port_word <= spare_word;
    end else begin
      port_parity <= in_parity;
      port_word <= in_data;
    end
  end

  // LANES
  assign evt_data = {port_parity[2], port_word[92:62], port_parity[1], port_word[61:31], port_parity[0], port_word[30:0]};

  // STATUS COUNTERS
  // Departures are registered before they are counted, so evt_ready meets only a gate before a flop.
  logic aged;
  logic sent;
  logic sent_old;

  assign aged = (time_local - port_word[TS_LSB +: 16]) >= 16'h8000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      sent_old <= 1'b0;
    end else begin
      sent <= evt_valid && evt_ready;
      sent_old <= evt_valid && evt_ready && aged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_event <= 1'b0;
      events_out <= '0;
    end else begin
      old_event <= old_event || sent_old;
      events_out <= events_out + {15'd0, sent};
    end
  end

endmodule
