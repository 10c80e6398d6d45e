# Event readout

The event readout is the part of a stacked event-vision sensor's logic die that takes row
events from the 512 x 512 pixel die above it, filters them and sends them to the chip's event
formatter in timestamp order. It is built in ASAP7 for 850 MHz as eight identical hardened
slices (`evr_slice`, one 64-column strip each) under a merge top (`evr_top`) that holds the
time base, a seven-node merge tree and a register ring. Each slice holds a refractory filter
(4-bit age per pixel, eight 256x64 SRAMs) and an activity filter (16-bit word per 4x4 tile,
four 128x64 SRAMs), so the block has 96 SRAMs.

![Routed top: eight slices in one row over the top's strip](runs/evr_top_routed.png)

The block is **not signed off**. Both levels are synthesized at full size, placed, clocked and
routed, with GDS and the slice's hand-off views. The slice passes its whole sign-off run
(SIGNOFF PASS). The top's whole run passed its timing, bench, coverage, LVS and routing checks,
but its DRC had not finished when this commit was made; its misses stand in `signoff/pending`,
and its static IR figure is the main open item (below).

RTL freeze: commit `d243943`. Later RTL changes need a reason from a report, a review finding
or a failing test.

## Targets and results

The run that gave each figure is named; runs/README.rst has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns | slice +110.8 ps setup, +14.1 ps hold at FF; flat across both levels +104.4 ps setup, +10.5 ps hold at FF | slice sign-off; own flat timing (runs/own_checks.rst) |
| clock insertion to any flop | at most 595 ps | 458 ps at SS, 312 ps at FF | own flat clock check on the final layouts |
| core-domain skew | at most 100 ps | 58 ps at SS, 45 ps at FF | own flat clock check |
| cells, eight slices and top | about 177,000 | 124,868 synthesized, 154,786 placed with buffers and taps | synthesis (runs/synthesis.rst), own SLVT check |
| SRAMs | 96 | 96 (12 per slice) | synthesis |
| filter decision after row capture | at most 7 cycles | 6 | slice bench, `test=latency` |
| slice filter rate | 500 half-rows per 1,000 cycles | 500 | slice bench, `test=full_rate` |
| storm output rate | 1,000 events per 1,000 cycles | 1,000 | top bench, `test=workload` |
| events lost in the storm | 0 | 0 | top bench, `test=workload` |
| slice utilization | 53% | 53.37% routed | slice sign-off, own floorplan check |
| channels between slices | at most 10 um | 5.08 um | own floorplan check |
| static IR drop, slice | 0.5% | 0.31% (estimate: typical-only SRAM views) | slice sign-off |
| static IR drop, top | 2.0% | 8.06% VDD, 7.61% VSS, as the sign-off command models the slices (see below) | top whole run |
| SLVT share of cells | at most 25% | 1.20% over both levels | own SLVT check |
| mutants caught | 85% of 30, 70% of 20 | slice 26/30 and 19/20, top 30/30 and 17/20 | sign-off mutants |
| coverage, lines and branches | 90% | slice 99.6% and 99.5%, top 99.7% and 99.6% | sign-off coverage |
| sign-off | SIGNOFF PASS at both levels | slice PASS; top open, its whole run unfinished (DRC) at this commit | whole runs, runs/README.rst |

Open items stand in `signoff/pending` with their figures. The top's static IR check injects each
slice's power at its M5 supply pins at one height, so the whole slice current enters the top's
grid through the few M6 crossings next to that point, and denser bumps hardly change the figure.
That row's reason starts with 'tool:'; the own IR sum adds the two levels' sign-off figures, so it
inherits the same model and no own stand-in analysis of the top exists yet.

Two deviations are known and kept:
- the activity filter checks no neighbour across a strip edge, because each slice holds only its
  own strip's tile words (design review R7, stated in the interface specification);
- the block has about 125,000 cells against the estimate of 177,000; the FIFO depth is set to 20,
  the largest the specification allows, and no logic is added to reach the estimate.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels,
the slice's flow through global placement with its floorplan and scan rule check, the
equivalence of the placed slice netlist with the RTL, and the early sign-off of both levels.

Other targets:
- `make synth-slice synth-top`, `make place-slice place-top`;
- `make slice-final top-final`: clock tree, routing, ECO, fill and GDS of each level, and the
  slice's hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF; the SDC is
  `constraints/evr_slice.sdc`);
- `make own-checks` and `make own-checks-fail`: the project's own checks beside sign-off, and
  each one rejecting its bad input;
- `make model`: the merge protocol models (outside CI);
- `make signoff`: every level from synthesis to GDS, both sign-off runs and the own checks.

The top's own hand-off views (its LEF and Liberty for the chip) are not built yet.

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
