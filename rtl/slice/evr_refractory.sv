// Refractory filter over four bank pairs holding a 4-bit age per pixel.
module evr_refractory (
  input  logic            clk,
  input  logic            reset_n,

  // CONFIGURATION
  input  logic            refractory_enable,
  input  logic [3:0]      refractory_period,
  input  logic [3:0]      coarse_shift,

  // SLOT START
  input  logic            init_active,
  input  logic [7:0]      init_address,
  input  logic            slot_start,
  input  logic            start_half,
  input  logic [8:0]      start_row,
  input  logic            start_half_index,
  input  logic [3:0][7:0] scrub_address,

  // SLOT
  input  logic            stage_read,
  input  logic            stage_write,
  input  logic            stage_init,
  input  logic [15:0]     slot_ts,
  input  logic [31:0]     slot_events,

  output logic [3:0]      pair_serving,
  output logic [31:0]     fresh             // per pixel: outside the refractory period
);

  // SLOT CONSTANTS
  // The ages are compared through a 16-entry table built from the slot's coarse time a cycle
  // ahead, so the read-to-write path holds only a 16-to-1 select per pixel. The enable is taken
  // with them, so a half-row sees one configuration throughout.
  logic [3:0]  coarse_next;
  logic [3:0]  coarse;
  logic [3:0]  expired_age;
  logic [15:0] recent_next;
  logic [15:0] recent_table;
  logic        filter_enable;

  assign coarse_next = 4'(slot_ts >> coarse_shift);

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      recent_next[a] = (4'(coarse_next - 4'(a)) < refractory_period);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coarse <= '0;
      expired_age <= '0;
      recent_table <= '0;
      filter_enable <= 1'b0;
    end else begin
      coarse <= coarse_next;
      expired_age <= coarse_next - refractory_period;
      recent_table <= recent_next;
      filter_enable <= refractory_enable;
    end
  end

  // PAIRS
  logic [7:0]       half_address;
  logic [3:0]       serve_start;
  logic [3:0][31:0] blocked;

  // The two halves of a row go to different pairs, so every pair has a free slot in every row.
  assign half_address = start_row[8:1];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      serve_start[p] = start_half && ({start_row[0], start_half_index} == 2'(p));
    end
  end

  evr_refractory_pair u_pair_0 (
    .clk               (clk),
    .reset_n           (reset_n),
    .init_active       (init_active),
    .init_address      (init_address),
    .slot_start        (slot_start),
    .serve_start       (serve_start[0]),
    .half_address      (half_address),
    .scrub_address     (scrub_address[0]),
    .stage_read        (stage_read),
    .stage_write       (stage_write),
    .stage_init        (stage_init),
    .slot_events       (slot_events),
    .recent_table      (recent_table),
    .coarse            (coarse),
    .expired_age       (expired_age),
    .refractory_enable (filter_enable),
    .serving           (pair_serving[0]),
    .blocked           (blocked[0])
  );

  evr_refractory_pair u_pair_1 (
    .clk               (clk),
    .reset_n           (reset_n),
    .init_active       (init_active),
    .init_address      (init_address),
    .slot_start        (slot_start),
    .serve_start       (serve_start[1]),
    .half_address      (half_address),
    .scrub_address     (scrub_address[1]),
    .stage_read        (stage_read),
    .stage_write       (stage_write),
    .stage_init        (stage_init),
    .slot_events       (slot_events),
    .recent_table      (recent_table),
    .coarse            (coarse),
    .expired_age       (expired_age),
    .refractory_enable (filter_enable),
    .serving           (pair_serving[1]),
    .blocked           (blocked[1])
  );

  evr_refractory_pair u_pair_2 (
    .clk               (clk),
    .reset_n           (reset_n),
    .init_active       (init_active),
    .init_address      (init_address),
    .slot_start        (slot_start),
    .serve_start       (serve_start[2]),
    .half_address      (half_address),
    .scrub_address     (scrub_address[2]),
    .stage_read        (stage_read),
    .stage_write       (stage_write),
    .stage_init        (stage_init),
    .slot_events       (slot_events),
    .recent_table      (recent_table),
    .coarse            (coarse),
    .expired_age       (expired_age),
    .refractory_enable (filter_enable),
    .serving           (pair_serving[2]),
    .blocked           (blocked[2])
  );

  evr_refractory_pair u_pair_3 (
    .clk               (clk),
    .reset_n           (reset_n),
    .init_active       (init_active),
    .init_address      (init_address),
    .slot_start        (slot_start),
    .serve_start       (serve_start[3]),
    .half_address      (half_address),
    .scrub_address     (scrub_address[3]),
    .stage_read        (stage_read),
    .stage_write       (stage_write),
    .stage_init        (stage_init),
    .slot_events       (slot_events),
    .recent_table      (recent_table),
    .coarse            (coarse),
    .expired_age       (expired_age),
    .refractory_enable (filter_enable),
    .serving           (pair_serving[3]),
    .blocked           (blocked[3])
  );

  // DECISION SELECT
  // Only the serving pair's flag is set during a half-row slot, so an AND-OR select is exact.
  always_comb begin
    fresh = '1;
    for (int p = 0; p < 4; p++) begin
      fresh = fresh & ~(blocked[p] & {32{pair_serving[p]}});
    end
  end

endmodule
