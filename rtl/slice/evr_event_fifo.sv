// Event FIFO with clock-gated entries and an output register driving the slice event port.
module evr_event_fifo #(
  parameter int FIFO_DEPTH = 16,
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH),
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // WRITE SIDE
  input  logic                   write_valid,
  input  logic [89:0]            write_data,
  input  logic [15:0]            floor_ts,
  output logic [COUNT_WIDTH-1:0] stored_count,

  // SLICE EVENT PORT
  output logic                   sev_valid,
  input  logic                   sev_ready,
  output logic [89:0]            sev_data,
  output logic [15:0]            sev_wm
);

  // FLOW CONTROL
  logic output_free;
  logic stored;
  logic load_from_storage;
  logic load_from_write;
  logic store_write;

  assign output_free = !sev_valid || sev_ready;
  assign stored = (stored_count != '0);
  assign load_from_storage = output_free && stored;
  assign load_from_write = output_free && !stored && write_valid;
  assign store_write = write_valid && !load_from_write;

  // POINTERS
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load_from_storage) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored_count <= stored_count + COUNT_WIDTH'(store_write) - COUNT_WIDTH'(load_from_storage);
    end
  end

  // ENTRIES
  logic [89:0] entries [FIFO_DEPTH];

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [89:0] entry;

    evr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((store_write && (write_pointer == POINTER_WIDTH'(k))) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        entry <= '0;
      end else begin
        entry <= write_data;
      end
    end

    assign entries[k] = entry;
  end

  // OUTPUT REGISTER
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sev_valid <= 1'b0;
    end else if (output_free) begin
      sev_valid <= stored || write_valid;
    end
  end

  evr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_from_storage || load_from_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!reset_n) begin
      sev_data <= '0;
    end else if (load_from_storage) begin
      sev_data <= entries[read_pointer];
    end else begin
      sev_data <= write_data;
    end
  end

  // WATERMARK
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sev_wm <= '0;
    end else if (sev_valid) begin
      sev_wm <= sev_data[79:64];
    end else begin
      sev_wm <= floor_ts;
    end
  end

endmodule
