# Event readout

The event readout is the part of a stacked event-vision sensor's logic die that takes row
events from the 512 x 512 pixel die above it, filters them and sends them to the chip's event
formatter in timestamp order. It is built in ASAP7 for 850 MHz as eight identical hardened
slices (`evr_slice`, one 64-column strip each) under a merge top (`evr_top`) that holds the
time base, a seven-node merge tree and a register ring. Each slice holds a refractory filter
(4-bit age per pixel, eight 256x64 SRAMs) and an activity filter (16-bit word per 4x4 tile,
four 128x64 SRAMs), so the block has 96 SRAMs.

![Placed top: eight slices in one row over the top's strip](runs/evr_top_placed.png)

The block is **not signed off**. This is the trial netlist: both levels are synthesized at full
size and placed on the designed floorplan. Clock trees, routing, GDS and the sign-off runs come
next.

## Targets and results

Figures come from the commit that carries this README. The run that gave each one is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns | slice +116.8 ps, top +99.0 ps (ideal clocks) | placement of each level, runs/README.rst |
| cells, eight slices and top | about 177,000 | 124,868 | synthesis, runs/synthesis.rst |
| SRAMs | 96 | 96 (12 per slice) | synthesis |
| filter decision after row capture | at most 7 cycles | 6 | slice bench, `test=latency` |
| slice filter rate | 500 half-rows per 1,000 cycles | 500 | slice bench, `test=full_rate` |
| storm output rate | 1,000 events per 1,000 cycles | 1,000 | top bench, `test=workload` |
| events lost in the storm | 0 | 0 | top bench, `test=workload` |
| slice utilization | 53% | 53.06% | slice placement, runs/flow_slice_placement.rst |
| channels between slices | at most 10 um | 5 um | top floorplan |
| clock insertion, core skew | 595 ps, 100 ps | not yet measured (no clock tree) | |
| static IR drop per rail | 2.5% | not yet measured | |
| SLVT share of cells | at most 25% | 0% (RVT and LVT only) | synthesis |
| sign-off of slice and top | SIGNOFF PASS | not run in full | |

Open items stand in `signoff/pending` with their figures. Two deviations are known and kept:
- the activity filter checks no neighbour across a strip edge, because each slice holds only its
  own strip's tile words (design review R7, stated in the interface specification);
- the block has about 125,000 cells against the estimate of 177,000; the FIFO depth is set to 20,
  the largest the specification allows, and no logic is added to reach the estimate.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks (with mutants) on both levels, the
slice's flow through global placement with its own checks, the equivalence of the placed slice
netlist with the RTL, the early sign-off of both levels and the floorplan rule check.

Other targets: `make synth-slice synth-top`, `make place-slice place-top`, `make bench`,
`make early`, `make model` (the merge protocol model, outside CI) and `make signoff`.

Tools the project needs:
- the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed
  off);
- the team's synthesis, place-and-route, simulation and equivalence tools, named with their
  versions and steps in `tools/README.rst`;
- OpenROAD for pictures, Verilator (through the sign-off command), and the Debian package
  `rumur` for `make model`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`common/` wrappers and ring modules, `slice/`, `top/`) |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | slice and top benches with the reference model |
| `designs/` | the design descriptions that the sign-off command reads |
| `constraints/` | SDC of both levels, by clock and interface, for the flow and both sign-off modes |
| `flow/` | floorplan, pin order, power grid, scan and placement stages |
| `formal/` | Murphi models of the merge protocol |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own rule checks |
| `doc/` | specification: plan, interface, memory mapping note, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
