// Releases both resets without a ring write and checks that no control output is unknown from then on.
`timescale 1ns/1ps
module evr_reset_x_tb;

  localparam realtime CORE_HALF = 0.588;   // 850 MHz
  localparam realtime RING_HALF = 10.0;    // 50 MHz
  localparam int RESET_RING_CYCLES = 8;
  localparam int GRANT_CYCLES = 8000;      // quiet time, settings load and initialization pass
  localparam int AFTER_CYCLES = 400;       // the event's way out and some idle cycles

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #CORE_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  // STIMULUS
  // Only slice 0's row interface is used, the rest stays idle.
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [63:0]  row_req = '0;
  logic [2:0]   row_sel = '0;
  logic [127:0] row_data = '0;
  logic         row_strobe = 1'b0;

  // DESIGN
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [7:0]   scan_out;
  logic         scan_ring_out;
  logic         event_valid;
  logic [63:0]  grants;

`ifdef TOP_LEVEL
  logic [511:0] row_grant;
  logic [95:0]  evt_data;

  evr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .row_req        ({448'b0, row_req}),
    .row_grant      (row_grant),
    .row_sel        ({21'b0, row_sel}),
    .row_data       ({896'b0, row_data}),
    .row_strobe     ({7'b0, row_strobe}),
    .evt_valid      (event_valid),
    .evt_ready      (1'b1),
    .evt_data       (evt_data),
    .ring_in_data   (8'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'b0),
    .scan_out       (scan_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
  );

  assign grants = row_grant[63:0];

  function automatic int unknown_controls();
    return $countbits(row_grant, 'x, 'z) + $countbits({event_valid, ring_out_frame}, 'x, 'z);
  endfunction

  function automatic logic event_known();
    return !$isunknown(evt_data);
  endfunction
`else
  logic [63:0]  row_grant;
  logic [89:0]  sev_data;
  logic [15:0]  sev_wm;
  logic [1:0]   link_valid;
  logic [1:0][6:0]  link_row;
  logic [1:0][15:0] link_word;

  // A slice alone has no neighbors, so its incoming links stay idle as at the array's ends.

  evr_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .row_req        (row_req),
    .row_grant      (row_grant),
    .row_sel        (row_sel),
    .row_data       (row_data),
    .row_strobe     (row_strobe),
    .time_now       (16'd0),
    .sev_valid      (event_valid),
    .sev_ready      (1'b1),
    .sev_data       (sev_data),
    .sev_wm         (sev_wm),
    .ring_in_data   (8'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .edge_west_out_valid (link_valid[0]),
    .edge_west_out_row   (link_row[0]),
    .edge_west_out_word  (link_word[0]),
    .edge_east_out_valid (link_valid[1]),
    .edge_east_out_row   (link_row[1]),
    .edge_east_out_word  (link_word[1]),
    .edge_west_in_valid  (1'b0),
    .edge_west_in_row    (7'd0),
    .edge_west_in_word   (16'd0),
    .edge_east_in_valid  (1'b0),
    .edge_east_in_row    (7'd0),
    .edge_east_in_word   (16'd0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'b0),
    .scan_out       (scan_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
  );

  assign grants = row_grant;

  // The watermark steers every merge decision of the top, and a link's valid every write of a
  // neighbor's mirror, so both count as controls.
  function automatic int unknown_controls();
    return $countbits({row_grant, sev_wm, event_valid, ring_out_frame, link_valid}, 'x, 'z);
  endfunction

  function automatic logic event_known();
    return !$isunknown(sev_data);
  endfunction
`endif

  // CHECKS
  bit      released = 1'b0;
  longint  cycle = 0;
  longint  first_unknown = -1;
  int      unknown_cycles = 0;
  int      events = 0;
  int      unknown_events = 0;
  int      errors = 0;

  always @(negedge clk) begin
    if (released) begin
      cycle++;
      if (unknown_controls() > 0) begin
        unknown_cycles++;
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("first unknown control output %0d cycles after the reset release", cycle);
        end
      end
      if (event_valid === 1'b1) begin
        events++;
        if (!event_known()) begin
          unknown_events++;
        end
      end
    end
  end

  // ROWS
  // Two rows of one tile row, with the same eight ON pixels: the first finds its tiles idle
  // since the initialization pass and is dropped, the second passes on the first one's
  // activity, so the first decisions of both filters and one event go out.
  task automatic answer_grant(input logic [2:0] select, output bit granted);
    logic [63:0] previous;
    previous = grants;
    granted = 1'b0;
    for (int wait_cycle = 0; wait_cycle < GRANT_CYCLES && !granted; wait_cycle++) begin
      @(negedge clk);
      granted = grants[0] !== previous[0];
    end
    if (granted) begin
      row_sel = select;
      row_data = {64'b0, 64'h5555};
      @(negedge clk);
      row_strobe = ~row_strobe;
    end
  endtask

  initial begin
    bit granted;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    row_req[0] = 1'b1;

    answer_grant(3'd0, granted);
    if (!granted) begin
      $display("FAIL grant: no grant within %0d cycles of the reset release", GRANT_CYCLES);
      errors++;
    end else begin
      answer_grant(3'd1, granted);
      row_req[0] = 1'b0;
      if (!granted) begin
        $display("FAIL grant: no second grant");
        errors++;
      end
    end
    repeat (AFTER_CYCLES) @(negedge clk);

    // REPORT
    if (unknown_cycles > 0) begin
      $display("FAIL controls: unknown in %0d of %0d cycles after the reset release, first at %0d", unknown_cycles, cycle, first_unknown);
      errors++;
    end else begin
      $display("PASS controls: known in all %0d cycles after the reset release", cycle);
    end
    if (events == 0 || unknown_events > 0) begin
      $display("FAIL event: %0d cycles with an event out, %0d of them with unknown bits", events, unknown_events);
      errors++;
    end else begin
      $display("PASS event: %0d cycles with an event out, every bit known", events);
    end
    if (errors) begin
      $error("RESET X FAIL: %0d faults", errors);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
