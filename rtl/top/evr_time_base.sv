// Tick prescaler, 16-bit tick counter and the first stage of its distribution.
module evr_time_base #(
  parameter int COPIES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [15:0]             prescale,
  output logic [COPIES-1:0][15:0] time_copy
);

  // PRESCALER
  // The count runs from 1 to PRESCALE, so a PRESCALE of 0 ticks every cycle like 1, and a
  // lowered PRESCALE takes effect at once.
  logic [15:0] cycle_count;
  logic        tick;

  assign tick = (cycle_count >= prescale);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 16'd1;
    end else if (tick) begin
      cycle_count <= 16'd1;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // TICK COUNTER
  logic [15:0] time_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_count <= '0;
    end else if (tick) begin
      time_count <= time_count + 16'd1;
    end
  end

  // DISTRIBUTION STAGE
  // One copy is placed under each slice. Every user registers its copy once more, so slices,
  // merge nodes and the event port see the same time in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_copy <= '0;
    end else begin
      for (int k = 0; k < COPIES; k++) begin
        time_copy[k] <= time_count;
      end
    end
  end

endmodule
