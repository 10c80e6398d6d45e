// Decision register combining both filters into the half-row event.
module evr_decision (
  input  logic        clk,
  input  logic        reset_n,

  // SLOT
  input  logic        stage_write,
  input  logic        slot_half_valid,
  input  logic [8:0]  slot_row,
  input  logic        slot_half,
  input  logic [15:0] slot_ts,
  input  logic [31:0] slot_on,
  input  logic [31:0] slot_off,
  input  logic [31:0] fresh,
  input  logic [7:0]  tile_pass,

  // EVENT
  output logic        decision_valid,
  output logic [15:0] decision_ts,
  output logic        write_valid,
  output logic [89:0] write_data,

  // STATUS
  output logic [15:0] event_count,
  output logic [15:0] dropped_count
);

  // SURVIVING BITS
  logic        decide;
  logic [31:0] pass;

  assign decide = stage_write && slot_half_valid;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pass[i] = fresh[i] && tile_pass[i / 4];
    end
  end

  // DECISION REGISTER
  logic [8:0]  decision_row;
  logic        decision_half;
  logic [31:0] decision_on;
  logic [31:0] decision_off;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= decide;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_row <= '0;
      decision_half <= 1'b0;
      decision_ts <= '0;
      decision_on <= '0;
      decision_off <= '0;
    end else if (decide) begin
      decision_row <= slot_row;
      decision_half <= slot_half;
      decision_ts <= slot_ts;
      decision_on <= slot_on & pass;
      decision_off <= slot_off & pass;
    end
  end

  assign write_valid = decision_valid && (|{decision_on, decision_off});
  assign write_data = {decision_row, decision_half, decision_ts, decision_on, decision_off};

  // STATUS COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_count <= '0;
      dropped_count <= '0;
    end else if (decision_valid) begin
      if (write_valid) begin
        event_count <= event_count + 16'd1;
      end else begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

endmodule
