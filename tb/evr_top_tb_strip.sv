// Pixel-die model of one 64-column strip that answers every grant toggle with one row.
module evr_top_tb_strip #(
  parameter int STRIP = 0
) (
  input  logic         clk,
  input  logic         checking,           // low while the slices are in core reset
  input  logic         power_up,           // grant lines not yet reset, nothing to answer
  input  logic [63:0]  cycle,
  input  logic [31:0]  seed,

  // ROW INTERFACE
  input  logic [63:0]  row_grant,
  output logic [63:0]  row_req,
  output logic [2:0]   row_sel,
  output logic [127:0] row_data,
  output logic         row_strobe,

  // STIMULUS
  input  logic         storm,              // every row pending, pixels drawn from the hit profile
  input  logic         hold,               // keep granted rows unanswered
  input  int           delay_max,          // answer delay in cycles, drawn from 0 to this
  input  logic         post_valid,
  input  logic [8:0]   post_row,
  input  logic [127:0] post_data,
  input  logic         stray,              // toggle the strobe once with no grant

  // HAND-OVER
  output logic         handed,             // a row answered at the last falling edge
  output logic         handed_stray,
  output logic [8:0]   handed_row,
  output logic [127:0] handed_data,
  output logic [63:0]  handed_grant_cycle,
  output int           outstanding,
  output int           pending_rows,
  output int           errors
);

  // HIT PROFILE
  // The storm follows the hit distribution of "Virtual Prototyping Framework for Pixel Detector
  // Electronics in High Energy Physics" (section IV.A, the Picopix readout study), which peaks
  // toward the top center of the array. It ramps linearly in both directions: one pixel in four
  // reports at the top center (row 511, columns 255 and 256), one in 64 along the bottom row and
  // the two side columns.
  localparam int DENSITY_PEAK = 16384;     // per 65536
  localparam int DENSITY_FLOOR = 1024;

  function automatic int hit_density(input int column, input int row);
    int distance;
    longint spread;
    distance = (2 * column > 511) ? 2 * column - 511 : 511 - 2 * column;
    spread = longint'(DENSITY_PEAK - DENSITY_FLOOR) * (511 - distance) * row;
    return DENSITY_FLOOR + int'(spread / (510 * 511));
  endfunction

  // RANDOM SOURCE
  evr_ref_pkg::evr_random random_source;

  function automatic logic [127:0] storm_row(input int row);
    logic [127:0] data;
    logic [63:0] draw;
    data = '0;
    for (int column = 0; column < 64; column++) begin
      draw = random_source.next();
      if (int'(draw[47:32]) < hit_density(64 * STRIP + column, row)) begin
        data[2 * column + int'(draw[48])] = 1'b1;
      end
    end
    return data;
  endfunction

  // ROW STORE
  logic [511:0] pending;
  logic [127:0] stored [512];
  logic [2:0]   storm_select [64];

  // GRANT QUEUE
  int          grant_group [$];
  logic [63:0] grant_cycle [$];
  logic [63:0] grant_due [$];
  logic [63:0] grant_last;
  logic [63:0] request_fell [64];          // all ones while the request is high
  logic        storm_last;
  logic [63:0] answer_last;
  logic [63:0] scramble_at;

  initial begin
    pending = '0;
    storm_select = '{default: '0};
    request_fell = '{default: '0};
    storm_last = 1'b0;
    pending_rows = 0;
    grant_last = '0;
    answer_last = '0;
    scramble_at = '1;
    row_sel = '0;
    row_data = '0;
    row_strobe = 1'b0;
    handed = 1'b0;
    handed_stray = 1'b0;
    handed_row = '0;
    handed_data = '0;
    handed_grant_cycle = '0;
    outstanding = 0;
    errors = 0;
    for (int row = 0; row < 512; row++) begin
      stored[row] = '0;
    end
    #1;
    random_source = new(longint'(seed) * 16 + STRIP);
  end

  always_comb begin
    for (int group = 0; group < 64; group++) begin
      row_req[group] = storm || (|pending[8 * group +: 8]);
    end
  end

  // DIE BEHAVIOUR
  // Everything changes at the falling edge, so the grant flops have settled and the strobe
  // lands between two rising edges.
  always @(negedge clk) begin
    logic [63:0] toggled;
    logic [127:0] data;
    int group;
    int row;
    int delay;

    handed <= 1'b0;
    handed_stray <= 1'b0;

    // row bus after its hold time
    if (cycle == scramble_at) begin
      row_sel <= 3'(random_source.next());
      row_data <= {random_source.next(), random_source.next()};
    end

    // posted rows
    if (post_valid) begin
      pending_rows += int'(!pending[post_row]);
      pending[post_row] = 1'b1;
      stored[post_row] = stored[post_row] | post_data;
      request_fell[post_row / 8] = '1;
    end
    if (storm && !storm_last) begin
      request_fell = '{default: '1};
    end else if (!storm && storm_last) begin
      for (int index = 0; index < 64; index++) begin
        if (pending[8 * index +: 8] == '0) begin
          request_fell[index] = cycle;
        end
      end
    end
    storm_last = storm;

    // grant toggles
    toggled = power_up ? '0 : row_grant ^ grant_last;
    grant_last = row_grant;
    if (checking && $countones(toggled) > 1) begin
      $display("ERROR: strip %0d: %0d grants toggled in one cycle at cycle %0d", STRIP,
               $countones(toggled), cycle);
      errors++;
    end
    for (int index = 0; index < 64 && toggled != '0; index++) begin
      if (toggled[index]) begin
        if (checking && grant_group.size() > 0) begin
          $display("ERROR: strip %0d: grant of group %0d at cycle %0d while group %0d waits", STRIP,
                   index, cycle, grant_group[0]);
          errors++;
        end
        if (checking && request_fell[index] != '1 && cycle > request_fell[index] + 6) begin
          $display("ERROR: strip %0d: grant of group %0d at cycle %0d with no request", STRIP, index,
                   cycle);
          errors++;
        end
        delay = (delay_max > 0) ? random_source.below(delay_max + 1) : 0;
        grant_group.push_back(index);
        grant_cycle.push_back(cycle);
        grant_due.push_back(cycle + 64'(delay));
      end
    end

    // answer
    if (grant_group.size() > 0 && !hold && cycle >= grant_due[0] && cycle >= answer_last + 4) begin
      group = grant_group.pop_front();
      handed_grant_cycle <= grant_cycle.pop_front();
      void'(grant_due.pop_front());
      row = -1;
      if (storm) begin
        row = 8 * group + int'(storm_select[group]);
        storm_select[group] = storm_select[group] + 3'd1;
        data = storm_row(row) | (pending[row] ? stored[row] : '0);
      end else begin
        for (int select = 7; select >= 0; select--) begin
          if (pending[8 * group + select]) begin
            row = 8 * group + select;
          end
        end
        if (row >= 0) begin
          data = stored[row];
        end else begin
          row = 8 * group;
          data = '0;
        end
      end
      pending_rows -= int'(pending[row]);
      pending[row] = 1'b0;
      stored[row] = '0;
      if (!storm && pending[8 * group +: 8] == '0 && request_fell[group] == '1) begin
        request_fell[group] = cycle;
      end
      row_sel <= 3'(row % 8);
      row_data <= data;
      row_strobe <= !row_strobe;
      handed <= 1'b1;
      handed_row <= 9'(row);
      handed_data <= data;
      answer_last = cycle;
      scramble_at = cycle + 64'd3;
    end else if (stray && grant_group.size() == 0) begin
      row_strobe <= !row_strobe;
      handed_stray <= 1'b1;
      answer_last = cycle;
    end

    outstanding = grant_group.size();
  end

endmodule
