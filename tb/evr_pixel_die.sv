// Pixel-die model of one strip that answers every grant transition with one row.
module evr_pixel_die (
  input  logic         clk,
  input  logic         rst_n,

  // ROW INTERFACE
  input  logic [63:0]  row_grant,
  output logic [63:0]  row_req,
  output logic [2:0]   row_sel,
  output logic [127:0] row_data,
  output logic         row_strobe
);

  import evr_ref_pkg::*;

  localparam int STROBE_SPACING = 4;
  localparam int HOLD_CYCLES = 3;

  // A grant up to c0 + 2 of the answer that lowered a request, with c0 one edge late in the
  // synchronizer, can still come from that request. It is answered with an empty row.
  localparam int REQUEST_LAG = 5;

  typedef struct {
    int          group;       // -1 for a transition that answers no grant
    longint      grant_edge;
    bit          reset_fall;  // a grant line cleared by a core reset
    logic [2:0]  sel;
    logic [127:0] data;
    bit          has_data;
  } grant_t;

  typedef struct {
    int           group;
    logic [2:0]   sel;
    logic [127:0] data;
    longint       grant_edge;
    longint       toggle_edge;  // last rising edge before the strobe transition
    bit           stray;
    bit           reset_fall;
  } answer_t;

  typedef struct {
    logic [2:0]   sel;
    logic [127:0] data;
  } row_t;

  // SETTINGS
  real        offset_ns = 0.3;     // pin changes sit this far after a rising edge
  int         answer_cycles = 0;   // whole cycles from grant to answer
  int         answer_spread = 0;   // extra cycles drawn from 0 to this
  bit         hold_requests = 1'b1;
  bit         ignore_grants = 1'b0;
  bit         generate_rows = 1'b0;
  bit         full_rate_order = 1'b0;
  bit         worst_order = 1'b0;      // every generated row has row_sel 0
  logic [ARRAY_ROWS-1:0] generated_rows = '1;
  int         density = 20;        // percent of pixels set in a generated row
  int         empty_half_percent = 0;
  logic [127:0] forced_bits = '0;  // set in every generated row
  longint     seed = 1;

  // STATE
  evr_random  random;
  row_t       pending [ROW_GROUPS][$];
  int         pending_count [ROW_GROUPS];
  logic [63:0] request_previous = '0;
  grant_t     grants [$];
  answer_t    answers [$];         // taken by the bench
  int         laps [ROW_GROUPS];
  longint     edge_index = 0;
  longint     last_toggle_edge = -100;
  longint     last_answer_edge = -100;
  realtime    last_toggle_time = 0;
  longint     request_fall_edge [ROW_GROUPS];
  logic [63:0] grant_seen = '0;
  int         errors = 0;
  int         empty_answers = 0;       // grants that found no row to send
  int         reset_falls_answered = 0;

  initial begin
    if (random == null) begin
      random = new(seed);
    end
    row_sel = '0;
    row_data = '0;
    row_strobe = 1'b0;
    for (int group = 0; group < ROW_GROUPS; group++) begin
      laps[group] = 0;
      pending_count[group] = 0;
      request_fall_edge[group] = -100;
    end
  end

  function automatic void reseed(longint value);
    seed = value;
    random = new(value);
  endfunction

  // EDGE COUNT
  // Blocking, so that a process woken by a grant at this edge already sees its number.
  always @(posedge clk) begin
    edge_index = edge_index + 1;
  end

  // ROW STORE
  function automatic bit group_generated(int group);
    return generate_rows && (generated_rows[8 * group +: 8] != '0);
  endfunction

  // Requests follow the row store at once, so a request drops with the strobe that empties it.
  always_comb begin
    for (int group = 0; group < ROW_GROUPS; group++) begin
      row_req[group] = !hold_requests && (pending_count[group] != 0 || group_generated(group));
    end
  end

  always @(row_req) begin
    for (int group = 0; group < ROW_GROUPS; group++) begin
      if (request_previous[group] && !row_req[group]) begin
        request_fall_edge[group] = edge_index;
      end
    end
    request_previous = row_req;
  end

  function automatic void push_row(int group, logic [2:0] sel, logic [127:0] data);
    row_t row;
    row.sel = sel;
    row.data = data;
    pending[group].push_back(row);
    pending_count[group] = pending[group].size();
  endfunction

  function automatic void set_hold(bit hold);
    hold_requests = hold;
  endfunction

  function automatic int pending_rows();
    int count;
    count = 0;
    for (int group = 0; group < ROW_GROUPS; group++) begin
      count += pending[group].size();
    end
    return count;
  endfunction

  function automatic logic [127:0] random_row_data();
    logic [127:0] data;
    logic [63:0] low;
    logic [63:0] high;
    low = random.sparse(density);
    high = random.sparse(density);
    if (low == '0) begin
      low[random.below(64)] = 1'b1;
    end
    if (high == '0) begin
      high[random.below(64)] = 1'b1;
    end
    if (random.chance(empty_half_percent)) begin
      if (random.chance(50)) begin
        low = '0;
      end else begin
        high = '0;
      end
    end
    data = {high, low} | forced_bits;
    return data;
  endfunction

  // Full-rate order: row_sel = {lap mod 2, (group + lap) mod 4}.
  function automatic row_t next_row(int group);
    row_t row;
    if (pending[group].size() != 0) begin
      row = pending[group].pop_front();
      pending_count[group] = pending[group].size();
    end else if (group_generated(group)) begin
      if (worst_order) begin
        row.sel = 3'd0;
      end else if (full_rate_order) begin
        row.sel = {laps[group][0], 2'(group + laps[group])};
      end else begin
        do begin
          row.sel = 3'(random.below(8));
        end while (!generated_rows[8 * group + int'(row.sel)]);
      end
      row.data = random_row_data();
    end else begin
      row.sel = 3'(random.below(8));
      row.data = '0;
    end
    laps[group]++;
    return row;
  endfunction

  // GRANT WATCH
  // The grant flops hold no defined value until the power-on reset has acted at edge 2.
  always @(row_grant) begin
    logic [63:0] changed;
    changed = (ignore_grants || edge_index < 2) ? '0 : row_grant ^ grant_seen;
    grant_seen = row_grant;
    for (int group = 0; group < ROW_GROUPS; group++) begin
      if (changed[group]) begin
        grant_t grant;
        grant.group = group;
        grant.grant_edge = edge_index;
        grant.reset_fall = !rst_n;
        grant.has_data = 1'b0;
        if (!rst_n && row_grant[group]) begin
          $display("ERROR die: grant %0d rose in a core reset at edge %0d", group, edge_index);
          errors++;
        end
        if (rst_n) begin
          if (!row_req[group] && edge_index - request_fall_edge[group] > REQUEST_LAG) begin
            $display("ERROR die: grant %0d at edge %0d with no request", group, edge_index);
            errors++;
          end
          if (edge_index < last_answer_edge + 4) begin
            $display("ERROR die: grant %0d at edge %0d, before c0 + 2 of the row answered at edge %0d",
                     group, edge_index, last_answer_edge);
            errors++;
          end
          foreach (grants[i]) begin
            if (!grants[i].reset_fall && grants[i].group >= 0) begin
              $display("ERROR die: grant %0d at edge %0d while group %0d is unanswered",
                       group, edge_index, grants[i].group);
              errors++;
            end
          end
        end
        grants.push_back(grant);
      end
    end
  end

  // ANSWERS
  function automatic void stray(logic [127:0] data);
    grant_t grant;
    grant.group = -1;
    grant.grant_edge = edge_index;
    grant.reset_fall = 1'b0;
    grant.sel = 3'(random.below(8));
    grant.data = data;
    grant.has_data = 1'b1;
    grants.push_back(grant);
  endfunction

  // The strobe moves at once; the caller keeps the spacing and stays clear of rising edges.
  function automatic void stray_now(logic [127:0] data);
    answer_t answer;
    answer.group = -1;
    answer.sel = 3'(random.below(8));
    answer.data = data;
    answer.grant_edge = edge_index;
    answer.toggle_edge = edge_index;
    answer.stray = 1'b1;
    answer.reset_fall = 1'b0;
    if (edge_index - last_toggle_edge < STROBE_SPACING) begin
      $display("ERROR die: stray strobe closer than %0d cycles", STROBE_SPACING);
      errors++;
    end
    row_sel = answer.sel;
    row_data = answer.data;
    row_strobe = !row_strobe;
    last_toggle_edge = edge_index;
    last_toggle_time = $realtime;
    answers.push_back(answer);
  endfunction

  initial begin
    grant_t grant;
    answer_t answer;
    row_t row;
    longint target;

    forever begin
      wait (grants.size() != 0);
      grant = grants[0];

      // answer time, then strobe spacing
      target = grant.grant_edge + answer_cycles;
      if (answer_spread > 0) begin
        target += random.below(answer_spread + 1);
      end
      if (target < last_toggle_edge + STROBE_SPACING) begin
        target = last_toggle_edge + STROBE_SPACING;
      end
      if ($realtime != last_toggle_time) begin
        #(offset_ns);
      end
      while (edge_index < target) begin
        @(posedge clk);
        #(offset_ns);
      end

      // request first, then the row, then the strobe
      void'(grants.pop_front());
      answer.group = grant.group;
      answer.grant_edge = grant.grant_edge;
      answer.reset_fall = grant.reset_fall;
      answer.stray = grant.group < 0;
      if (grant.has_data) begin
        answer.sel = grant.sel;
        answer.data = grant.data;
      end else begin
        if (!grant.reset_fall && pending[grant.group].size() == 0 && !group_generated(grant.group)) begin
          empty_answers++;
        end
        row = next_row(grant.group);
        answer.sel = row.sel;
        answer.data = row.data;
      end
      if (grant.reset_fall) begin
        reset_falls_answered++;
      end
      answer.toggle_edge = edge_index;
      row_sel = answer.sel;
      row_data = answer.data;
      row_strobe = !row_strobe;
      last_toggle_edge = edge_index;
      last_toggle_time = $realtime;
      if (!answer.stray && !answer.reset_fall) begin
        last_answer_edge = edge_index;
      end
      answers.push_back(answer);
    end
  end

  // DATA WINDOW
  // Outside the three cycles after a strobe transition the pins carry noise.
  realtime edge_time = 0;
  realtime clock_period = 0;

  always begin
    @(posedge clk);
    clock_period = $realtime - edge_time;
    edge_time = $realtime;
    #(offset_ns);
    if ($realtime - last_toggle_time >= HOLD_CYCLES * clock_period) begin
      row_sel = 3'(random.below(8));
      row_data = {random.next(), random.next()};
    end
  end

endmodule
