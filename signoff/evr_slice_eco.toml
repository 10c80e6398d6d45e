include = "signoff/evr_slice.limits.toml"
design = "designs/evr_slice_eco.json"

[files]
synth = "build/eco/synth/evr_slice/evr_slice.v"
def = "build/flow/evr_slice_eco/6_final.def"
gds = "build/flow/evr_slice_eco/6_final.gds"

# FROZEN
[frozen]
start = "build/flow/evr_slice/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
except = [
  "_28427_", "_28426_", "_28425_", "_28424_", "_28423_", "_28422_", "_28421_", "_28420_",
  "_28419_", "_28418_", "_34622_", "_34381_", "_34379_", "_34377_", "_34375_", "_34373_",
  "_34371_", "_34370_", "_34369_", "_27622_", "_28311_", "_27625_", "_27626_", "_28338_",
  "_28310_", "_28309_", "_34949_", "_27624_", "_27620_", "_27619_", "_34948_", "_27618_",
]
reason = "the 32 gates of the release 1.1 cones of the changed ring registers and clock gate enables that the new cones replace; the ECO stage removes them once they drive nothing (fill cells, which the check leaves out, are removed beside the ring node for the new cells)"

# ECO TARGETS
# The copy replaces 32 gates of the release 1.1 netlist, fewer than 40, so 40 is the target.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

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
