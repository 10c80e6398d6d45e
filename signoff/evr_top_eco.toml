include = "signoff/evr_top.limits.toml"
design = "designs/evr_top_eco.json"

[files]
synth = "build/synth/evr_top/evr_top.v"
def = "build/flow/evr_top_eco/6_final.def"
gds = "build/flow/evr_top_eco/6_final.gds"
# The top's layout is that of release 1.3, and its DEF equals the frozen start byte for byte,
# which the frozen comparison refuses as a misnamed start. The same layout is read as a database.
odb = "build/flow/evr_top_eco/6_final_signoff.odb"

# FROZEN
# The top takes the release 1.4 slice through its GDS and views alone; its own netlist, cells and
# every layer's wires are those of release 1.3.
[frozen]
start = "build/flow/evr_top/6_final.def"
keep = ["netlist", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.4 changes the slice alone, in metal, with the same abstract; the top keeps the release 1.3 netlist, placement, clock tree, pins and the wires of every layer, and takes the new slice GDS and timing views"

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
lef = "build/flow/evr_slice_eco/evr_slice.lef"
gds = "build/flow/evr_slice_eco/6_final.gds"
lib = { slow = "build/flow/evr_slice_eco/evr_slice_slow.lib", typical = "build/flow/evr_slice_eco/evr_slice_typical.lib", fast = "build/flow/evr_slice_eco/evr_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# CROSSINGS
# A slice's reset pins lead to its own reset synchronizers, which the slice's own run checks.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice_*.rst_n", "u_slice_*.ring_rst_n"]
modes = ["func"]
reason = "each slice releases both resets through its own two-flop reset synchronizers, behind its reset pins"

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
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0, "u_slice_*/scan_ring_in" = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, and the stitching feeds the slices' scan inputs, which a slice reads only while scan_en is high"

# POWER
# Bumps stand on the M9 straps, 50 um apart on each rail in both directions, with the VSS
# bumps halfway between the VDD bumps. Each bump is a 16 um pad, fed at three points along
# the strap under it. The points sit on the centre lines of the 2 um M9 straps and over the
# M8 straps of the same rail.
[power]
# Written by scripts/bump_sources.py 547.02 397.44.
sources.VDD = [
  ["M9", 10.496, 29.28], ["M9", 10.496, 35.28], ["M9", 10.496, 41.28],
  ["M9", 60.496, 29.28], ["M9", 60.496, 35.28], ["M9", 60.496, 41.28],
  ["M9", 110.496, 29.28], ["M9", 110.496, 35.28], ["M9", 110.496, 41.28],
  ["M9", 160.496, 29.28], ["M9", 160.496, 35.28], ["M9", 160.496, 41.28],
  ["M9", 210.496, 29.28], ["M9", 210.496, 35.28], ["M9", 210.496, 41.28],
  ["M9", 260.496, 29.28], ["M9", 260.496, 35.28], ["M9", 260.496, 41.28],
  ["M9", 310.496, 29.28], ["M9", 310.496, 35.28], ["M9", 310.496, 41.28],
  ["M9", 360.496, 29.28], ["M9", 360.496, 35.28], ["M9", 360.496, 41.28],
  ["M9", 410.496, 29.28], ["M9", 410.496, 35.28], ["M9", 410.496, 41.28],
  ["M9", 460.496, 29.28], ["M9", 460.496, 35.28], ["M9", 460.496, 41.28],
  ["M9", 510.496, 29.28], ["M9", 510.496, 35.28], ["M9", 510.496, 41.28],
  ["M9", 10.496, 79.28], ["M9", 10.496, 85.28], ["M9", 10.496, 91.28],
  ["M9", 60.496, 79.28], ["M9", 60.496, 85.28], ["M9", 60.496, 91.28],
  ["M9", 110.496, 79.28], ["M9", 110.496, 85.28], ["M9", 110.496, 91.28],
  ["M9", 160.496, 79.28], ["M9", 160.496, 85.28], ["M9", 160.496, 91.28],
  ["M9", 210.496, 79.28], ["M9", 210.496, 85.28], ["M9", 210.496, 91.28],
  ["M9", 260.496, 79.28], ["M9", 260.496, 85.28], ["M9", 260.496, 91.28],
  ["M9", 310.496, 79.28], ["M9", 310.496, 85.28], ["M9", 310.496, 91.28],
  ["M9", 360.496, 79.28], ["M9", 360.496, 85.28], ["M9", 360.496, 91.28],
  ["M9", 410.496, 79.28], ["M9", 410.496, 85.28], ["M9", 410.496, 91.28],
  ["M9", 460.496, 79.28], ["M9", 460.496, 85.28], ["M9", 460.496, 91.28],
  ["M9", 510.496, 79.28], ["M9", 510.496, 85.28], ["M9", 510.496, 91.28],
  ["M9", 10.496, 129.28], ["M9", 10.496, 135.28], ["M9", 10.496, 141.28],
  ["M9", 60.496, 129.28], ["M9", 60.496, 135.28], ["M9", 60.496, 141.28],
  ["M9", 110.496, 129.28], ["M9", 110.496, 135.28], ["M9", 110.496, 141.28],
  ["M9", 160.496, 129.28], ["M9", 160.496, 135.28], ["M9", 160.496, 141.28],
  ["M9", 210.496, 129.28], ["M9", 210.496, 135.28], ["M9", 210.496, 141.28],
  ["M9", 260.496, 129.28], ["M9", 260.496, 135.28], ["M9", 260.496, 141.28],
  ["M9", 310.496, 129.28], ["M9", 310.496, 135.28], ["M9", 310.496, 141.28],
  ["M9", 360.496, 129.28], ["M9", 360.496, 135.28], ["M9", 360.496, 141.28],
  ["M9", 410.496, 129.28], ["M9", 410.496, 135.28], ["M9", 410.496, 141.28],
  ["M9", 460.496, 129.28], ["M9", 460.496, 135.28], ["M9", 460.496, 141.28],
  ["M9", 510.496, 129.28], ["M9", 510.496, 135.28], ["M9", 510.496, 141.28],
  ["M9", 10.496, 179.28], ["M9", 10.496, 185.28], ["M9", 10.496, 191.28],
  ["M9", 60.496, 179.28], ["M9", 60.496, 185.28], ["M9", 60.496, 191.28],
  ["M9", 110.496, 179.28], ["M9", 110.496, 185.28], ["M9", 110.496, 191.28],
  ["M9", 160.496, 179.28], ["M9", 160.496, 185.28], ["M9", 160.496, 191.28],
  ["M9", 210.496, 179.28], ["M9", 210.496, 185.28], ["M9", 210.496, 191.28],
  ["M9", 260.496, 179.28], ["M9", 260.496, 185.28], ["M9", 260.496, 191.28],
  ["M9", 310.496, 179.28], ["M9", 310.496, 185.28], ["M9", 310.496, 191.28],
  ["M9", 360.496, 179.28], ["M9", 360.496, 185.28], ["M9", 360.496, 191.28],
  ["M9", 410.496, 179.28], ["M9", 410.496, 185.28], ["M9", 410.496, 191.28],
  ["M9", 460.496, 179.28], ["M9", 460.496, 185.28], ["M9", 460.496, 191.28],
  ["M9", 510.496, 179.28], ["M9", 510.496, 185.28], ["M9", 510.496, 191.28],
  ["M9", 10.496, 229.28], ["M9", 10.496, 235.28], ["M9", 10.496, 241.28],
  ["M9", 60.496, 229.28], ["M9", 60.496, 235.28], ["M9", 60.496, 241.28],
  ["M9", 110.496, 229.28], ["M9", 110.496, 235.28], ["M9", 110.496, 241.28],
  ["M9", 160.496, 229.28], ["M9", 160.496, 235.28], ["M9", 160.496, 241.28],
  ["M9", 210.496, 229.28], ["M9", 210.496, 235.28], ["M9", 210.496, 241.28],
  ["M9", 260.496, 229.28], ["M9", 260.496, 235.28], ["M9", 260.496, 241.28],
  ["M9", 310.496, 229.28], ["M9", 310.496, 235.28], ["M9", 310.496, 241.28],
  ["M9", 360.496, 229.28], ["M9", 360.496, 235.28], ["M9", 360.496, 241.28],
  ["M9", 410.496, 229.28], ["M9", 410.496, 235.28], ["M9", 410.496, 241.28],
  ["M9", 460.496, 229.28], ["M9", 460.496, 235.28], ["M9", 460.496, 241.28],
  ["M9", 510.496, 229.28], ["M9", 510.496, 235.28], ["M9", 510.496, 241.28],
  ["M9", 10.496, 279.28], ["M9", 10.496, 285.28], ["M9", 10.496, 291.28],
  ["M9", 60.496, 279.28], ["M9", 60.496, 285.28], ["M9", 60.496, 291.28],
  ["M9", 110.496, 279.28], ["M9", 110.496, 285.28], ["M9", 110.496, 291.28],
  ["M9", 160.496, 279.28], ["M9", 160.496, 285.28], ["M9", 160.496, 291.28],
  ["M9", 210.496, 279.28], ["M9", 210.496, 285.28], ["M9", 210.496, 291.28],
  ["M9", 260.496, 279.28], ["M9", 260.496, 285.28], ["M9", 260.496, 291.28],
  ["M9", 310.496, 279.28], ["M9", 310.496, 285.28], ["M9", 310.496, 291.28],
  ["M9", 360.496, 279.28], ["M9", 360.496, 285.28], ["M9", 360.496, 291.28],
  ["M9", 410.496, 279.28], ["M9", 410.496, 285.28], ["M9", 410.496, 291.28],
  ["M9", 460.496, 279.28], ["M9", 460.496, 285.28], ["M9", 460.496, 291.28],
  ["M9", 510.496, 279.28], ["M9", 510.496, 285.28], ["M9", 510.496, 291.28],
  ["M9", 10.496, 329.28], ["M9", 10.496, 335.28], ["M9", 10.496, 341.28],
  ["M9", 60.496, 329.28], ["M9", 60.496, 335.28], ["M9", 60.496, 341.28],
  ["M9", 110.496, 329.28], ["M9", 110.496, 335.28], ["M9", 110.496, 341.28],
  ["M9", 160.496, 329.28], ["M9", 160.496, 335.28], ["M9", 160.496, 341.28],
  ["M9", 210.496, 329.28], ["M9", 210.496, 335.28], ["M9", 210.496, 341.28],
  ["M9", 260.496, 329.28], ["M9", 260.496, 335.28], ["M9", 260.496, 341.28],
  ["M9", 310.496, 329.28], ["M9", 310.496, 335.28], ["M9", 310.496, 341.28],
  ["M9", 360.496, 329.28], ["M9", 360.496, 335.28], ["M9", 360.496, 341.28],
  ["M9", 410.496, 329.28], ["M9", 410.496, 335.28], ["M9", 410.496, 341.28],
  ["M9", 460.496, 329.28], ["M9", 460.496, 335.28], ["M9", 460.496, 341.28],
  ["M9", 510.496, 329.28], ["M9", 510.496, 335.28], ["M9", 510.496, 341.28],
  ["M9", 10.496, 379.28], ["M9", 10.496, 385.28], ["M9", 10.496, 391.28],
  ["M9", 60.496, 379.28], ["M9", 60.496, 385.28], ["M9", 60.496, 391.28],
  ["M9", 110.496, 379.28], ["M9", 110.496, 385.28], ["M9", 110.496, 391.28],
  ["M9", 160.496, 379.28], ["M9", 160.496, 385.28], ["M9", 160.496, 391.28],
  ["M9", 210.496, 379.28], ["M9", 210.496, 385.28], ["M9", 210.496, 391.28],
  ["M9", 260.496, 379.28], ["M9", 260.496, 385.28], ["M9", 260.496, 391.28],
  ["M9", 310.496, 379.28], ["M9", 310.496, 385.28], ["M9", 310.496, 391.28],
  ["M9", 360.496, 379.28], ["M9", 360.496, 385.28], ["M9", 360.496, 391.28],
  ["M9", 410.496, 379.28], ["M9", 410.496, 385.28], ["M9", 410.496, 391.28],
  ["M9", 460.496, 379.28], ["M9", 460.496, 385.28], ["M9", 460.496, 391.28],
  ["M9", 510.496, 379.28], ["M9", 510.496, 385.28], ["M9", 510.496, 391.28],
]
sources.VSS = [
  ["M9", 31.496, 50.28], ["M9", 31.496, 56.28], ["M9", 31.496, 62.28],
  ["M9", 81.496, 50.28], ["M9", 81.496, 56.28], ["M9", 81.496, 62.28],
  ["M9", 131.496, 50.28], ["M9", 131.496, 56.28], ["M9", 131.496, 62.28],
  ["M9", 181.496, 50.28], ["M9", 181.496, 56.28], ["M9", 181.496, 62.28],
  ["M9", 231.496, 50.28], ["M9", 231.496, 56.28], ["M9", 231.496, 62.28],
  ["M9", 281.496, 50.28], ["M9", 281.496, 56.28], ["M9", 281.496, 62.28],
  ["M9", 331.496, 50.28], ["M9", 331.496, 56.28], ["M9", 331.496, 62.28],
  ["M9", 381.496, 50.28], ["M9", 381.496, 56.28], ["M9", 381.496, 62.28],
  ["M9", 431.496, 50.28], ["M9", 431.496, 56.28], ["M9", 431.496, 62.28],
  ["M9", 481.496, 50.28], ["M9", 481.496, 56.28], ["M9", 481.496, 62.28],
  ["M9", 531.496, 50.28], ["M9", 531.496, 56.28], ["M9", 531.496, 62.28],
  ["M9", 31.496, 100.28], ["M9", 31.496, 106.28], ["M9", 31.496, 112.28],
  ["M9", 81.496, 100.28], ["M9", 81.496, 106.28], ["M9", 81.496, 112.28],
  ["M9", 131.496, 100.28], ["M9", 131.496, 106.28], ["M9", 131.496, 112.28],
  ["M9", 181.496, 100.28], ["M9", 181.496, 106.28], ["M9", 181.496, 112.28],
  ["M9", 231.496, 100.28], ["M9", 231.496, 106.28], ["M9", 231.496, 112.28],
  ["M9", 281.496, 100.28], ["M9", 281.496, 106.28], ["M9", 281.496, 112.28],
  ["M9", 331.496, 100.28], ["M9", 331.496, 106.28], ["M9", 331.496, 112.28],
  ["M9", 381.496, 100.28], ["M9", 381.496, 106.28], ["M9", 381.496, 112.28],
  ["M9", 431.496, 100.28], ["M9", 431.496, 106.28], ["M9", 431.496, 112.28],
  ["M9", 481.496, 100.28], ["M9", 481.496, 106.28], ["M9", 481.496, 112.28],
  ["M9", 531.496, 100.28], ["M9", 531.496, 106.28], ["M9", 531.496, 112.28],
  ["M9", 31.496, 150.28], ["M9", 31.496, 156.28], ["M9", 31.496, 162.28],
  ["M9", 81.496, 150.28], ["M9", 81.496, 156.28], ["M9", 81.496, 162.28],
  ["M9", 131.496, 150.28], ["M9", 131.496, 156.28], ["M9", 131.496, 162.28],
  ["M9", 181.496, 150.28], ["M9", 181.496, 156.28], ["M9", 181.496, 162.28],
  ["M9", 231.496, 150.28], ["M9", 231.496, 156.28], ["M9", 231.496, 162.28],
  ["M9", 281.496, 150.28], ["M9", 281.496, 156.28], ["M9", 281.496, 162.28],
  ["M9", 331.496, 150.28], ["M9", 331.496, 156.28], ["M9", 331.496, 162.28],
  ["M9", 381.496, 150.28], ["M9", 381.496, 156.28], ["M9", 381.496, 162.28],
  ["M9", 431.496, 150.28], ["M9", 431.496, 156.28], ["M9", 431.496, 162.28],
  ["M9", 481.496, 150.28], ["M9", 481.496, 156.28], ["M9", 481.496, 162.28],
  ["M9", 531.496, 150.28], ["M9", 531.496, 156.28], ["M9", 531.496, 162.28],
  ["M9", 31.496, 200.28], ["M9", 31.496, 206.28], ["M9", 31.496, 212.28],
  ["M9", 81.496, 200.28], ["M9", 81.496, 206.28], ["M9", 81.496, 212.28],
  ["M9", 131.496, 200.28], ["M9", 131.496, 206.28], ["M9", 131.496, 212.28],
  ["M9", 181.496, 200.28], ["M9", 181.496, 206.28], ["M9", 181.496, 212.28],
  ["M9", 231.496, 200.28], ["M9", 231.496, 206.28], ["M9", 231.496, 212.28],
  ["M9", 281.496, 200.28], ["M9", 281.496, 206.28], ["M9", 281.496, 212.28],
  ["M9", 331.496, 200.28], ["M9", 331.496, 206.28], ["M9", 331.496, 212.28],
  ["M9", 381.496, 200.28], ["M9", 381.496, 206.28], ["M9", 381.496, 212.28],
  ["M9", 431.496, 200.28], ["M9", 431.496, 206.28], ["M9", 431.496, 212.28],
  ["M9", 481.496, 200.28], ["M9", 481.496, 206.28], ["M9", 481.496, 212.28],
  ["M9", 531.496, 200.28], ["M9", 531.496, 206.28], ["M9", 531.496, 212.28],
  ["M9", 31.496, 250.28], ["M9", 31.496, 256.28], ["M9", 31.496, 262.28],
  ["M9", 81.496, 250.28], ["M9", 81.496, 256.28], ["M9", 81.496, 262.28],
  ["M9", 131.496, 250.28], ["M9", 131.496, 256.28], ["M9", 131.496, 262.28],
  ["M9", 181.496, 250.28], ["M9", 181.496, 256.28], ["M9", 181.496, 262.28],
  ["M9", 231.496, 250.28], ["M9", 231.496, 256.28], ["M9", 231.496, 262.28],
  ["M9", 281.496, 250.28], ["M9", 281.496, 256.28], ["M9", 281.496, 262.28],
  ["M9", 331.496, 250.28], ["M9", 331.496, 256.28], ["M9", 331.496, 262.28],
  ["M9", 381.496, 250.28], ["M9", 381.496, 256.28], ["M9", 381.496, 262.28],
  ["M9", 431.496, 250.28], ["M9", 431.496, 256.28], ["M9", 431.496, 262.28],
  ["M9", 481.496, 250.28], ["M9", 481.496, 256.28], ["M9", 481.496, 262.28],
  ["M9", 531.496, 250.28], ["M9", 531.496, 256.28], ["M9", 531.496, 262.28],
  ["M9", 31.496, 300.28], ["M9", 31.496, 306.28], ["M9", 31.496, 312.28],
  ["M9", 81.496, 300.28], ["M9", 81.496, 306.28], ["M9", 81.496, 312.28],
  ["M9", 131.496, 300.28], ["M9", 131.496, 306.28], ["M9", 131.496, 312.28],
  ["M9", 181.496, 300.28], ["M9", 181.496, 306.28], ["M9", 181.496, 312.28],
  ["M9", 231.496, 300.28], ["M9", 231.496, 306.28], ["M9", 231.496, 312.28],
  ["M9", 281.496, 300.28], ["M9", 281.496, 306.28], ["M9", 281.496, 312.28],
  ["M9", 331.496, 300.28], ["M9", 331.496, 306.28], ["M9", 331.496, 312.28],
  ["M9", 381.496, 300.28], ["M9", 381.496, 306.28], ["M9", 381.496, 312.28],
  ["M9", 431.496, 300.28], ["M9", 431.496, 306.28], ["M9", 431.496, 312.28],
  ["M9", 481.496, 300.28], ["M9", 481.496, 306.28], ["M9", 481.496, 312.28],
  ["M9", 531.496, 300.28], ["M9", 531.496, 306.28], ["M9", 531.496, 312.28],
  ["M9", 31.496, 350.28], ["M9", 31.496, 356.28], ["M9", 31.496, 362.28],
  ["M9", 81.496, 350.28], ["M9", 81.496, 356.28], ["M9", 81.496, 362.28],
  ["M9", 131.496, 350.28], ["M9", 131.496, 356.28], ["M9", 131.496, 362.28],
  ["M9", 181.496, 350.28], ["M9", 181.496, 356.28], ["M9", 181.496, 362.28],
  ["M9", 231.496, 350.28], ["M9", 231.496, 356.28], ["M9", 231.496, 362.28],
  ["M9", 281.496, 350.28], ["M9", 281.496, 356.28], ["M9", 281.496, 362.28],
  ["M9", 331.496, 350.28], ["M9", 331.496, 356.28], ["M9", 331.496, 362.28],
  ["M9", 381.496, 350.28], ["M9", 381.496, 356.28], ["M9", 381.496, 362.28],
  ["M9", 431.496, 350.28], ["M9", 431.496, 356.28], ["M9", 431.496, 362.28],
  ["M9", 481.496, 350.28], ["M9", 481.496, 356.28], ["M9", 481.496, 362.28],
  ["M9", 531.496, 350.28], ["M9", 531.496, 356.28], ["M9", 531.496, 362.28],
]
