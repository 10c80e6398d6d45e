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

# POWER
# Bumps stand on the M9 straps, 50 um apart on each rail in both directions, with the VSS
# bumps halfway between the VDD bumps. Each bump is a 16 um pad, fed at three points along
# the strap under it.
[power]
sources.VDD = [
  ["M9", 9.896, 28.68], ["M9", 9.896, 34.68], ["M9", 9.896, 40.68],
  ["M9", 59.896, 28.68], ["M9", 59.896, 34.68], ["M9", 59.896, 40.68],
  ["M9", 109.896, 28.68], ["M9", 109.896, 34.68], ["M9", 109.896, 40.68],
  ["M9", 159.896, 28.68], ["M9", 159.896, 34.68], ["M9", 159.896, 40.68],
  ["M9", 209.896, 28.68], ["M9", 209.896, 34.68], ["M9", 209.896, 40.68],
  ["M9", 259.896, 28.68], ["M9", 259.896, 34.68], ["M9", 259.896, 40.68],
  ["M9", 309.896, 28.68], ["M9", 309.896, 34.68], ["M9", 309.896, 40.68],
  ["M9", 359.896, 28.68], ["M9", 359.896, 34.68], ["M9", 359.896, 40.68],
  ["M9", 409.896, 28.68], ["M9", 409.896, 34.68], ["M9", 409.896, 40.68],
  ["M9", 459.896, 28.68], ["M9", 459.896, 34.68], ["M9", 459.896, 40.68],
  ["M9", 509.896, 28.68], ["M9", 509.896, 34.68], ["M9", 509.896, 40.68],
  ["M9", 9.896, 78.68], ["M9", 9.896, 84.68], ["M9", 9.896, 90.68],
  ["M9", 59.896, 78.68], ["M9", 59.896, 84.68], ["M9", 59.896, 90.68],
  ["M9", 109.896, 78.68], ["M9", 109.896, 84.68], ["M9", 109.896, 90.68],
  ["M9", 159.896, 78.68], ["M9", 159.896, 84.68], ["M9", 159.896, 90.68],
  ["M9", 209.896, 78.68], ["M9", 209.896, 84.68], ["M9", 209.896, 90.68],
  ["M9", 259.896, 78.68], ["M9", 259.896, 84.68], ["M9", 259.896, 90.68],
  ["M9", 309.896, 78.68], ["M9", 309.896, 84.68], ["M9", 309.896, 90.68],
  ["M9", 359.896, 78.68], ["M9", 359.896, 84.68], ["M9", 359.896, 90.68],
  ["M9", 409.896, 78.68], ["M9", 409.896, 84.68], ["M9", 409.896, 90.68],
  ["M9", 459.896, 78.68], ["M9", 459.896, 84.68], ["M9", 459.896, 90.68],
  ["M9", 509.896, 78.68], ["M9", 509.896, 84.68], ["M9", 509.896, 90.68],
  ["M9", 9.896, 128.68], ["M9", 9.896, 134.68], ["M9", 9.896, 140.68],
  ["M9", 59.896, 128.68], ["M9", 59.896, 134.68], ["M9", 59.896, 140.68],
  ["M9", 109.896, 128.68], ["M9", 109.896, 134.68], ["M9", 109.896, 140.68],
  ["M9", 159.896, 128.68], ["M9", 159.896, 134.68], ["M9", 159.896, 140.68],
  ["M9", 209.896, 128.68], ["M9", 209.896, 134.68], ["M9", 209.896, 140.68],
  ["M9", 259.896, 128.68], ["M9", 259.896, 134.68], ["M9", 259.896, 140.68],
  ["M9", 309.896, 128.68], ["M9", 309.896, 134.68], ["M9", 309.896, 140.68],
  ["M9", 359.896, 128.68], ["M9", 359.896, 134.68], ["M9", 359.896, 140.68],
  ["M9", 409.896, 128.68], ["M9", 409.896, 134.68], ["M9", 409.896, 140.68],
  ["M9", 459.896, 128.68], ["M9", 459.896, 134.68], ["M9", 459.896, 140.68],
  ["M9", 509.896, 128.68], ["M9", 509.896, 134.68], ["M9", 509.896, 140.68],
  ["M9", 9.896, 178.68], ["M9", 9.896, 184.68], ["M9", 9.896, 190.68],
  ["M9", 59.896, 178.68], ["M9", 59.896, 184.68], ["M9", 59.896, 190.68],
  ["M9", 109.896, 178.68], ["M9", 109.896, 184.68], ["M9", 109.896, 190.68],
  ["M9", 159.896, 178.68], ["M9", 159.896, 184.68], ["M9", 159.896, 190.68],
  ["M9", 209.896, 178.68], ["M9", 209.896, 184.68], ["M9", 209.896, 190.68],
  ["M9", 259.896, 178.68], ["M9", 259.896, 184.68], ["M9", 259.896, 190.68],
  ["M9", 309.896, 178.68], ["M9", 309.896, 184.68], ["M9", 309.896, 190.68],
  ["M9", 359.896, 178.68], ["M9", 359.896, 184.68], ["M9", 359.896, 190.68],
  ["M9", 409.896, 178.68], ["M9", 409.896, 184.68], ["M9", 409.896, 190.68],
  ["M9", 459.896, 178.68], ["M9", 459.896, 184.68], ["M9", 459.896, 190.68],
  ["M9", 509.896, 178.68], ["M9", 509.896, 184.68], ["M9", 509.896, 190.68],
  ["M9", 9.896, 228.68], ["M9", 9.896, 234.68], ["M9", 9.896, 240.68],
  ["M9", 59.896, 228.68], ["M9", 59.896, 234.68], ["M9", 59.896, 240.68],
  ["M9", 109.896, 228.68], ["M9", 109.896, 234.68], ["M9", 109.896, 240.68],
  ["M9", 159.896, 228.68], ["M9", 159.896, 234.68], ["M9", 159.896, 240.68],
  ["M9", 209.896, 228.68], ["M9", 209.896, 234.68], ["M9", 209.896, 240.68],
  ["M9", 259.896, 228.68], ["M9", 259.896, 234.68], ["M9", 259.896, 240.68],
  ["M9", 309.896, 228.68], ["M9", 309.896, 234.68], ["M9", 309.896, 240.68],
  ["M9", 359.896, 228.68], ["M9", 359.896, 234.68], ["M9", 359.896, 240.68],
  ["M9", 409.896, 228.68], ["M9", 409.896, 234.68], ["M9", 409.896, 240.68],
  ["M9", 459.896, 228.68], ["M9", 459.896, 234.68], ["M9", 459.896, 240.68],
  ["M9", 509.896, 228.68], ["M9", 509.896, 234.68], ["M9", 509.896, 240.68],
  ["M9", 9.896, 278.68], ["M9", 9.896, 284.68], ["M9", 9.896, 290.68],
  ["M9", 59.896, 278.68], ["M9", 59.896, 284.68], ["M9", 59.896, 290.68],
  ["M9", 109.896, 278.68], ["M9", 109.896, 284.68], ["M9", 109.896, 290.68],
  ["M9", 159.896, 278.68], ["M9", 159.896, 284.68], ["M9", 159.896, 290.68],
  ["M9", 209.896, 278.68], ["M9", 209.896, 284.68], ["M9", 209.896, 290.68],
  ["M9", 259.896, 278.68], ["M9", 259.896, 284.68], ["M9", 259.896, 290.68],
  ["M9", 309.896, 278.68], ["M9", 309.896, 284.68], ["M9", 309.896, 290.68],
  ["M9", 359.896, 278.68], ["M9", 359.896, 284.68], ["M9", 359.896, 290.68],
  ["M9", 409.896, 278.68], ["M9", 409.896, 284.68], ["M9", 409.896, 290.68],
  ["M9", 459.896, 278.68], ["M9", 459.896, 284.68], ["M9", 459.896, 290.68],
  ["M9", 509.896, 278.68], ["M9", 509.896, 284.68], ["M9", 509.896, 290.68],
]
sources.VSS = [
  ["M9", 31.296, 50.08], ["M9", 31.296, 56.08], ["M9", 31.296, 62.08],
  ["M9", 81.296, 50.08], ["M9", 81.296, 56.08], ["M9", 81.296, 62.08],
  ["M9", 131.296, 50.08], ["M9", 131.296, 56.08], ["M9", 131.296, 62.08],
  ["M9", 181.296, 50.08], ["M9", 181.296, 56.08], ["M9", 181.296, 62.08],
  ["M9", 231.296, 50.08], ["M9", 231.296, 56.08], ["M9", 231.296, 62.08],
  ["M9", 281.296, 50.08], ["M9", 281.296, 56.08], ["M9", 281.296, 62.08],
  ["M9", 331.296, 50.08], ["M9", 331.296, 56.08], ["M9", 331.296, 62.08],
  ["M9", 381.296, 50.08], ["M9", 381.296, 56.08], ["M9", 381.296, 62.08],
  ["M9", 431.296, 50.08], ["M9", 431.296, 56.08], ["M9", 431.296, 62.08],
  ["M9", 481.296, 50.08], ["M9", 481.296, 56.08], ["M9", 481.296, 62.08],
  ["M9", 531.296, 50.08], ["M9", 531.296, 56.08], ["M9", 531.296, 62.08],
  ["M9", 31.296, 100.08], ["M9", 31.296, 106.08], ["M9", 31.296, 112.08],
  ["M9", 81.296, 100.08], ["M9", 81.296, 106.08], ["M9", 81.296, 112.08],
  ["M9", 131.296, 100.08], ["M9", 131.296, 106.08], ["M9", 131.296, 112.08],
  ["M9", 181.296, 100.08], ["M9", 181.296, 106.08], ["M9", 181.296, 112.08],
  ["M9", 231.296, 100.08], ["M9", 231.296, 106.08], ["M9", 231.296, 112.08],
  ["M9", 281.296, 100.08], ["M9", 281.296, 106.08], ["M9", 281.296, 112.08],
  ["M9", 331.296, 100.08], ["M9", 331.296, 106.08], ["M9", 331.296, 112.08],
  ["M9", 381.296, 100.08], ["M9", 381.296, 106.08], ["M9", 381.296, 112.08],
  ["M9", 431.296, 100.08], ["M9", 431.296, 106.08], ["M9", 431.296, 112.08],
  ["M9", 481.296, 100.08], ["M9", 481.296, 106.08], ["M9", 481.296, 112.08],
  ["M9", 531.296, 100.08], ["M9", 531.296, 106.08], ["M9", 531.296, 112.08],
  ["M9", 31.296, 150.08], ["M9", 31.296, 156.08], ["M9", 31.296, 162.08],
  ["M9", 81.296, 150.08], ["M9", 81.296, 156.08], ["M9", 81.296, 162.08],
  ["M9", 131.296, 150.08], ["M9", 131.296, 156.08], ["M9", 131.296, 162.08],
  ["M9", 181.296, 150.08], ["M9", 181.296, 156.08], ["M9", 181.296, 162.08],
  ["M9", 231.296, 150.08], ["M9", 231.296, 156.08], ["M9", 231.296, 162.08],
  ["M9", 281.296, 150.08], ["M9", 281.296, 156.08], ["M9", 281.296, 162.08],
  ["M9", 331.296, 150.08], ["M9", 331.296, 156.08], ["M9", 331.296, 162.08],
  ["M9", 381.296, 150.08], ["M9", 381.296, 156.08], ["M9", 381.296, 162.08],
  ["M9", 431.296, 150.08], ["M9", 431.296, 156.08], ["M9", 431.296, 162.08],
  ["M9", 481.296, 150.08], ["M9", 481.296, 156.08], ["M9", 481.296, 162.08],
  ["M9", 531.296, 150.08], ["M9", 531.296, 156.08], ["M9", 531.296, 162.08],
  ["M9", 31.296, 200.08], ["M9", 31.296, 206.08], ["M9", 31.296, 212.08],
  ["M9", 81.296, 200.08], ["M9", 81.296, 206.08], ["M9", 81.296, 212.08],
  ["M9", 131.296, 200.08], ["M9", 131.296, 206.08], ["M9", 131.296, 212.08],
  ["M9", 181.296, 200.08], ["M9", 181.296, 206.08], ["M9", 181.296, 212.08],
  ["M9", 231.296, 200.08], ["M9", 231.296, 206.08], ["M9", 231.296, 212.08],
  ["M9", 281.296, 200.08], ["M9", 281.296, 206.08], ["M9", 281.296, 212.08],
  ["M9", 331.296, 200.08], ["M9", 331.296, 206.08], ["M9", 331.296, 212.08],
  ["M9", 381.296, 200.08], ["M9", 381.296, 206.08], ["M9", 381.296, 212.08],
  ["M9", 431.296, 200.08], ["M9", 431.296, 206.08], ["M9", 431.296, 212.08],
  ["M9", 481.296, 200.08], ["M9", 481.296, 206.08], ["M9", 481.296, 212.08],
  ["M9", 531.296, 200.08], ["M9", 531.296, 206.08], ["M9", 531.296, 212.08],
  ["M9", 31.296, 250.08], ["M9", 31.296, 256.08], ["M9", 31.296, 262.08],
  ["M9", 81.296, 250.08], ["M9", 81.296, 256.08], ["M9", 81.296, 262.08],
  ["M9", 131.296, 250.08], ["M9", 131.296, 256.08], ["M9", 131.296, 262.08],
  ["M9", 181.296, 250.08], ["M9", 181.296, 256.08], ["M9", 181.296, 262.08],
  ["M9", 231.296, 250.08], ["M9", 231.296, 256.08], ["M9", 231.296, 262.08],
  ["M9", 281.296, 250.08], ["M9", 281.296, 256.08], ["M9", 281.296, 262.08],
  ["M9", 331.296, 250.08], ["M9", 331.296, 256.08], ["M9", 331.296, 262.08],
  ["M9", 381.296, 250.08], ["M9", 381.296, 256.08], ["M9", 381.296, 262.08],
  ["M9", 431.296, 250.08], ["M9", 431.296, 256.08], ["M9", 431.296, 262.08],
  ["M9", 481.296, 250.08], ["M9", 481.296, 256.08], ["M9", 481.296, 262.08],
  ["M9", 531.296, 250.08], ["M9", 531.296, 256.08], ["M9", 531.296, 262.08],
  ["M9", 31.296, 300.08], ["M9", 31.296, 306.08], ["M9", 31.296, 312.08],
  ["M9", 81.296, 300.08], ["M9", 81.296, 306.08], ["M9", 81.296, 312.08],
  ["M9", 131.296, 300.08], ["M9", 131.296, 306.08], ["M9", 131.296, 312.08],
  ["M9", 181.296, 300.08], ["M9", 181.296, 306.08], ["M9", 181.296, 312.08],
  ["M9", 231.296, 300.08], ["M9", 231.296, 306.08], ["M9", 231.296, 312.08],
  ["M9", 281.296, 300.08], ["M9", 281.296, 306.08], ["M9", 281.296, 312.08],
  ["M9", 331.296, 300.08], ["M9", 331.296, 306.08], ["M9", 331.296, 312.08],
  ["M9", 381.296, 300.08], ["M9", 381.296, 306.08], ["M9", 381.296, 312.08],
  ["M9", 431.296, 300.08], ["M9", 431.296, 306.08], ["M9", 431.296, 312.08],
  ["M9", 481.296, 300.08], ["M9", 481.296, 306.08], ["M9", 481.296, 312.08],
  ["M9", 531.296, 300.08], ["M9", 531.296, 306.08], ["M9", 531.296, 312.08],
]
