include = "signoff/evr_top.limits.toml"
design = "designs/evr_top.json"

[files]
synth = "build/synth/evr_top/evr_top.v"
def = "build/flow/evr_top/6_final.def"
gds = "build/flow/evr_top/6_final.gds"

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "row_grant*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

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
sdc = ["constraints/evr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evr_top.sdc"]

# BLOCKS AND MEMORIES
[[macro]]
name = "evr_slice"
lef = "build/flow/evr_slice/evr_slice.lef"
gds = "build/flow/evr_slice/6_final.gds"
lib = { slow = "build/flow/evr_slice/evr_slice_slow.lib", typical = "build/flow/evr_slice/evr_slice_typical.lib", fast = "build/flow/evr_slice/evr_slice_fast.lib" }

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
reason = "each reset asserts at once and is released through a two-flop reset synchronizer in the top and in every slice"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan drives the synchronous resets straight from the pins"

[[crossing]]
scheme = "other"
from = ["row_req", "row_strobe", "row_data", "row_sel"]
reason = "the row buses run straight to the slices, which synchronize the requests and strobe and capture the bundled data"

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
