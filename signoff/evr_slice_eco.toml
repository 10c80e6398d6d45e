include = "signoff/evr_slice.limits.toml"
design = "designs/evr_slice_eco.json"

[files]
synth = "build/eco/synth/evr_slice/evr_slice.v"
def = "build/flow/evr_slice_eco/6_final.def"
gds = "build/flow/evr_slice_eco/6_final.gds"

# FROZEN
# Release 1.4 is a metal-only fix on the release 1.3 slice: spare gates of the 1.3 groups are
# untied and wired, no cell is added, removed, resized or moved, and fill and decap stay. Only V1
# to V3 and M2 to M3 may change, so M1, M4, V4 and M5 are held.
[frozen]
start = "build/flow/evr_slice/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M1", "M4", "V4", "M5"]
reason = "release 1.4 changes the release 1.3 slice in V1 to V3 and M2 to M3 alone, by wiring spare gates; its cells, their places, the clock tree, pins, outline and the other layers are those of 1.3"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The stage changes the pins of 17 nets: seven new ones, two ties, two register inputs and six
# tapped nets. Every other net keeps its wiring.
[[goal]]
figure = "nets_rerouted"
max = 17

# PORT BUDGETS
# Each budget is the slice's share of a path that the top or the pixel die completes.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "row_grant*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "time_now*"
input_ns = [0.0, 0.800]

[[timing.port]]
name = "sev_ready"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "sev_*"
output_ns = [0.0, 0.700]

[[timing.port]]
name = "edge_*_in_*"
input_ns = [-0.054, 0.700]

[[timing.port]]
name = "edge_*_out_*"
output_ns = [0.0, 0.700]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/evr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evr_slice.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan drives the synchronous resets straight from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["row_req", "row_strobe"]
reason = "row requests and the row strobe are levels from the pixel die, with no clock"

[[crossing]]
scheme = "qualified"
from = ["row_data", "row_sel"]
reason = "bundled data held three core cycles past the strobe; the capture register holds from the edge at which the synchronized strobe changes"

[[crossing]]
scheme = "synchroniser"
from = ["*config_req*", "*config_ack*", "*config_loaded*", "*status_req*", "*status_ack*"]
reason = "four-phase request and acknowledge between the ring and core clocks"

[[crossing]]
scheme = "qualified"
from = ["*config_held*", "*status_snapshot*"]
reason = "held configuration and status words, loaded on the far side only while a synchronized request is high"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# POWER
# The full-rate run keeps every row slot busy, so its activity stands for sustained operation.
[power]
workload = "test=full_rate"
