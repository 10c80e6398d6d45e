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
routed, with GDS and hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF). The slice
passes its whole sign-off run (SIGNOFF PASS). The top's whole run passes every check but two,
both of them faults of the sign-off command that stand in `signoff/pending` with reasons that
start with 'tool:' (below).

RTL freeze: commit `d243943`. The slice RTL changed once since, in `6b1523c`, for the second
review's cases R19 and R21 (design review, and the run record Second review cases). Later RTL
changes need a reason from a report, a review finding or a failing test.

## Targets and results

The figures come from `make signoff` in a fresh clone with an empty build folder: both levels
rebuilt from the sources to GDS and hand-off views, both whole sign-off runs and the own checks,
in 62 minutes with 14 cores for sign-off. A second rebuild on the same machine gave the same
figures in `runs/signoff.csv`. runs/README.rst has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns | slice +109.9 ps setup, +13.0 ps hold at FF; top +144.4 ps, +7.5 ps; flat across both levels +126.1 ps setup, +11.2 ps hold at FF | whole runs; own flat timing |
| clock insertion to any flop | at most 595 ps | 464.0 ps at SS, 317.1 ps at FF | own flat clock check |
| core-domain skew | at most 100 ps | 45.1 ps at SS, 40.5 ps at FF | own flat clock check |
| cells, eight slices and top | about 177,000 | 130,578 synthesized (8 x 14,846 + 11,810), 156,542 placed with buffers and taps | whole runs, own SLVT check |
| SRAMs | 96 | 96 (12 per slice) | synthesis |
| filter decision after row capture | at most 7 cycles | 6 | slice bench, `test=latency` |
| slice filter rate | 500 half-rows per 1,000 cycles | 500, and 500 in the worst row order | slice bench, `test=full_rate` |
| storm output rate | 1,000 events per 1,000 cycles | 1,000 | top bench, `test=workload` |
| events lost in the storm | 0 | 0 | top bench, `test=workload` |
| slice utilization | 53% | 53.07% routed | slice whole run, own floorplan check |
| slice outline | from 53% utilization | 63.612 x 302.4 um, 19,236 um2 | slice whole run (`die_area_um2`) |
| die outline | slices in one row over the top's strip | 547.02 x 332.64 um, 181,961 um2 | top whole run (`die_area_um2`) |
| channels between slices | at most 10 um | 5.08 um | own floorplan check |
| static IR drop, slice | 0.5% | 0.27% (estimate: typical-only SRAM views) | slice whole run |
| static IR drop, top | 2.0% | own analysis 1.89% VDD, 1.76% VSS; the sign-off command's model 5.16% and 5.50% (see below) | own `check-ir-top`, top whole run |
| static IR drop, both levels | 2.5% | 2.16% VDD, 2.02% VSS | own `check-ir-total` |
| SLVT share of cells | at most 25% | 0.94% over both levels | own SLVT check |
| mutants caught | 85% of 30, 70% of 20 | slice 27/30 and 19/20, top 29/30 and 17/20 | whole runs |
| coverage, lines and branches | 90% | slice 99.6% and 99.0%, top 99.7% and 99.2% | whole runs |
| sign-off | SIGNOFF PASS at both levels | slice PASS; top OPEN on two 'tool:' items | `make signoff` |

Two items of the top stay open, each with a reason that starts with 'tool:':
- Static IR drop. The command counts each slice with its own run's 50.42 mW, but feeds that
  current into the slice's 0.12 um M5 supply pins at one point, mid-slice, so each pin's whole
  current passes the two M6 crossings nearest that point. The slice's own grid draws it along
  the whole pin. Our analysis of the same layout, bumps and powers spreads the current along the
  pins (`make check-ir-top`) and stands in for the command's figure (run record Top
  grid and static drop).
- Placement legality. The command's `check_placement` stops on a vector range error where the
  rows stop under the slices and go on in the band above them. The flow's own `check_placement`
  passes on the same layout at every stage.

Two deviations are known and kept:
- the activity filter checks no neighbour across a strip edge, because each slice holds only its
  own strip's tile words (design review R7, stated in the interface specification);
- the block has about 131,000 cells against the estimate of 177,000; the FIFO depth is set to 20,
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
- `make top-views`: the top's hand-off views (LEF, Liberty at SS, TT and FF, each corner in a
  session of its own, netlist and SPEF; the SDC is `constraints/evr_top.sdc`);
- `make own-checks` and `make own-checks-fail`: the project's own checks beside sign-off, and
  each one rejecting its bad input;
- `make model`: the merge protocol models (outside CI);
- `make signoff`: every level from synthesis to GDS, both sign-off runs and the own checks.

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
