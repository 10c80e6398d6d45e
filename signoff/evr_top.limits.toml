kind = "block"
kit = "asap7"
cells = 34000                      # twice the planned 17,000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0                   # register ring, 50 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "row_grant*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.530]            # evt_ready
output_ns = [0.0, 0.590]           # evt_valid, evt_data

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 10.0]

[limits]
ir_drop_pct = 2.0                  # top share of 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_storm_events_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lost_events"
max = 0

[[goal]]
figure = "die_area_um2"
max = 217408                       # 547.02 x 397.44 um: slices, channels, strip and port band
