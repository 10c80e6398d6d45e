// Shifts a random stream through every scan chain of a netlist and checks that each chain returns it whole.
`timescale 1ns/10ps
module evr_scan_flush_tb;

  localparam int CHAINS = 9;         // eight core chains, then the ring chain
  localparam int WINDOW = 256;       // bits compared after a chain's first known output
  localparam realtime HALF = 5.0;    // 100 MHz shift clock

  // CLOCKS
  // Both clocks run at the shift rate and in phase, so that one edge shifts every chain. They
  // start once the bench has entered test mode.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic clocks_on = 1'b0;
  always #HALF if (clocks_on) clk = ~clk;
  always #HALF if (clocks_on) ring_clk = ~ring_clk;

  // TEST RULES
  // The layout constraints give test_mode no hold check and bound test_mode and scan_en by the
  // shift period, so no clock edge may come within a shift period of a change of either.
  logic      scan_enable = 1'b0;
  logic      test_enable = 1'b0;
  realtime   mode_change = -1.0e6;
  int        rule_faults = 0;

  always @(scan_enable or test_enable) mode_change = $realtime;

  always @(posedge clk or posedge ring_clk) begin
    if ($realtime - mode_change < 2 * HALF) begin
      $display("FAIL test_rule: a clock edge %0.1f ns after test_mode or scan_en changed", $realtime - mode_change);
      rule_faults++;
    end
  end

  // DESIGN
  logic [7:0] scan_in = 'x;         // unknown until the stream starts
  logic       scan_ring_in = 1'bx;
  logic [7:0] scan_out;
  logic       scan_ring_out;

`ifdef TOP_LEVEL
  logic [511:0]  row_grant;
  logic          evt_valid;
  logic [95:0]   evt_data;
  logic [7:0]    ring_out_data;
  logic          ring_out_frame;

  evr_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .row_req        ('0),
    .row_grant      (row_grant),
    .row_sel        ('0),
    .row_data       ('0),
    .row_strobe     ('0),
    .evt_valid      (evt_valid),
    .evt_ready      (1'b0),
    .evt_data       (evt_data),
    .ring_in_data   ('0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_enable),
    .test_mode      (test_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (scan_ring_out)
  );
`else
  logic [63:0]   row_grant;
  logic          sev_valid;
  logic [89:0]   sev_data;
  logic [15:0]   sev_wm;
  logic [7:0]    ring_out_data;
  logic          ring_out_frame;

  evr_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .row_req        ('0),
    .row_grant      (row_grant),
    .row_sel        ('0),
    .row_data       ('0),
    .row_strobe     (1'b0),
    .time_now       ('0),
    .sev_valid      (sev_valid),
    .sev_ready      (1'b0),
    .sev_data       (sev_data),
    .sev_wm         (sev_wm),
    .ring_in_data   ('0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_enable),
    .test_mode      (test_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (scan_ring_out)
  );
`endif

  // STREAMS
  bit   sent [CHAINS][$];
  int   length [CHAINS];             // shift edges until the first known output, -1 before
  bit   inverted [CHAINS];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   scan_flops;
  int   errors = 0;

  function automatic logic chain_output(int chain);
    return chain < 8 ? scan_out[chain] : scan_ring_out;
  endfunction

  // SHIFT
  // Outputs are read and inputs driven at the falling edge. Every flop starts unknown, so a
  // chain of N flops shows its first known bit after N rising edges. From then on each output
  // bit must equal the bit sent N edges before, inverted or not, the same way throughout.
  initial begin
    int edges;
    int done;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "give +scan_flops=N, the scan flops in the netlist");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end

    // ENTER TEST MODE
    // With +switch_running the modes change with the clocks already running, which the rule
    // check must reject.
    if ($test$plusargs("switch_running")) begin
      clocks_on = 1'b1;
      #(4 * HALF);
    end
    #(2 * HALF);
    test_enable = 1'b1;
    scan_enable = 1'b1;
    #(3 * HALF);
    clocks_on = 1'b1;

    edges = 0;
    done = 0;
    while (done < CHAINS && edges <= scan_flops + WINDOW) begin
      @(negedge clk);
      done = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        value = chain_output(chain);
        if (length[chain] < 0 && !$isunknown(value)) begin
          length[chain] = edges;
          inverted[chain] = value != sent[chain][0];
        end
        if (length[chain] >= 0 && compared[chain] < WINDOW) begin
          if ($isunknown(value) || value != (sent[chain][edges - length[chain]] ^ inverted[chain])) begin
            mismatches[chain]++;
          end
          compared[chain]++;
        end
        if (compared[chain] == WINDOW) begin
          done++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit next;
        next = $urandom_range(1);
        sent[chain].push_back(next);
        if (chain < 8) begin
          scan_in[chain] = next;
        end else begin
          scan_ring_in = next;
        end
      end
      edges++;
    end

    // REPORT
    begin
      int total;
      total = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        string name;
        name = chain < 8 ? $sformatf("scan_in[%0d]", chain) : "scan_ring_in";
        if (length[chain] < 0) begin
          $display("FAIL chain %s: no known output after %0d edges", name, edges);
          errors++;
        end else begin
          // Every scan flop drives the chain from QN, so a chain inverts exactly when it holds an
          // odd number of flops.
          bit failed;
          failed = mismatches[chain] || compared[chain] < WINDOW || inverted[chain] != length[chain][0];
          $display("%s chain %s: %0d flops, %s, %0d of %0d bits wrong", failed ? "FAIL" : "PASS",
            name, length[chain], inverted[chain] ? "inverted" : "upright", mismatches[chain], compared[chain]);
          if (failed) begin
            errors++;
          end
          total += length[chain];
        end
      end
      if (rule_faults) begin
        errors++;
      end
      if (total != scan_flops) begin
        $display("FAIL chain_cover: the chains hold %0d flops, the netlist %0d", total, scan_flops);
        errors++;
      end else begin
        $display("PASS chain_cover: the chains hold all %0d scan flops", scan_flops);
      end
    end
    if (errors) begin
      $error("SCAN FLUSH FAIL: %0d faults", errors);
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
