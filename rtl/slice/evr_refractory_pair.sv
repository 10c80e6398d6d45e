// One refractory bank pair holding the 32 pixel ages of a half-row, with its read-modify-write.
module evr_refractory_pair (
  input  logic        clk,
  input  logic        reset_n,

  // SLOT START
  input  logic        init_active,
  input  logic [7:0]  init_address,
  input  logic        slot_start,
  input  logic        serve_start,      // the new slot's half-row uses this pair
  input  logic [7:0]  half_address,
  input  logic [7:0]  scrub_address,

  // SLOT STAGE
  input  logic        stage_read,
  input  logic        stage_write,
  input  logic        stage_init,

  // WRITE CYCLE
  input  logic [31:0] slot_events,
  input  logic [15:0] recent_table,     // bit a: an age of a lies inside the period
  input  logic [3:0]  coarse,
  input  logic [3:0]  expired_age,
  input  logic        refractory_enable,
  output logic        serving,
  output logic [31:0] blocked
);

  // ADDRESS REGISTER
  logic [7:0] address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address <= '0;
      serving <= 1'b0;
    end else if (init_active) begin
      address <= init_address;
      serving <= 1'b0;
    end else if (slot_start) begin
      address <= serve_start ? half_address : scrub_address;
      serving <= serve_start;
    end
  end

  // MACROS
  logic        chip_enable;
  logic [63:0] read_low;
  logic [63:0] read_high;
  logic [63:0] write_low;
  logic [63:0] write_high;

  assign chip_enable = stage_read || stage_write;

  evr_sram_256x64 u_low (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (stage_write),
    .address      (address),
    .write_data   (write_low),
    .read_data    (read_low)
  );

  evr_sram_256x64 u_high (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (stage_write),
    .address      (address),
    .write_data   (write_high),
    .read_data    (read_high)
  );

  // AGE UPDATE
  // The initialization pass writes over unknown contents, so the kept-age term is masked off
  // there and every pixel gets the expired age.
  logic [127:0] ages;
  logic [127:0] new_ages;
  logic [31:0]  events;
  logic [31:0]  recent;
  logic [31:0]  update;
  logic [31:0]  keep;

  assign ages = {read_high, read_low};
  assign events = slot_events & {32{serving}};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      recent[i] = recent_table[ages[4*i +: 4]];
    end
  end

  assign blocked = recent & {32{refractory_enable}};
  assign update = events & ~blocked;
  assign keep = recent & {32{!stage_init}};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (update[i]) begin
        new_ages[4*i +: 4] = coarse;
      end else if (keep[i]) begin
        new_ages[4*i +: 4] = ages[4*i +: 4];
      end else begin
        new_ages[4*i +: 4] = expired_age;
      end
    end
  end

  assign write_low = new_ages[63:0];
  assign write_high = new_ages[127:64];

endmodule
