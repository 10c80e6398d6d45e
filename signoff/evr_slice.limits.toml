kind = "block"
kit = "asap7"
cells = 40000                      # twice the planned 20,000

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

[limits]
ir_drop_pct = 0.5                  # slice share of 2.5% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5

[[goal]]
figure = "bench_decision_latency_cycles"
max = 7

[[goal]]
figure = "bench_half_rows_per_kcycle"
min = 500

[[goal]]
figure = "die_area_um2"
max = 23359                        # 63.612 x 367.20 um, the outline that 53% utilization gives with the edge mirrors
