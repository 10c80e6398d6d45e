# Event readout

The event readout is the part of a stacked event-vision sensor's logic die that takes row
events from the 512 x 512 pixel die above it, filters them and sends them to the chip's event
formatter in timestamp order. It is built in ASAP7 for 850 MHz as eight identical hardened
slices (`evr_slice`, one 64-column strip each) under a merge top (`evr_top`) that holds the
time base, a seven-node merge tree and a register ring. Each slice holds a refractory filter
(4-bit age per pixel, eight 256x64 SRAMs) and an activity filter (16-bit word per 4x4 tile,
four 128x64 SRAMs), so the block has 96 SRAMs.

![Routed top: eight slices in one row over the top's strip](runs/evr_top_routed.png)

## Targets and results

The figures come from one `make signoff` run in a fresh clone of commit `49caed4` with an empty
build folder: both levels rebuilt from the sources to GDS and hand-off views, both whole sign-off
runs and the own checks, in 57 minutes with 14 cores for sign-off (`runs/signoff.csv`; the table
of runs is in `runs/README.rst`). The layouts of that run are identical, DEF for DEF, to a
rebuild on the development machine.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns | slice +131.5 ps setup, +10.2 ps hold at FF; top +100.4 ps, +9.2 ps; flat across both levels +87.8 ps setup, +10.4 ps hold at FF | whole runs; own flat timing |
| clock insertion to any flop | at most 595 ps | 470.3 ps at SS, 322.1 ps at FF | own flat clock check |
| core-domain skew | at most 100 ps | 51.9 ps at SS, 43.9 ps at FF | own flat clock check |
| cells, eight slices and top | about 177,000 | 123,418 synthesized (8 x 13,951 + 11,810), 149,616 placed with buffers and taps | whole runs, own SLVT check |
| SRAMs | 96 | 96 (12 per slice) | synthesis |
| filter decision after row capture | at most 7 cycles | 6 | slice bench, `test=latency` |
| slice filter rate | 500 half-rows per 1,000 cycles | 500, and 500 in the worst row order | slice bench, `test=full_rate` |
| storm output rate | 1,000 events per 1,000 cycles | 1,000 | top bench, `test=workload` |
| events lost in the storm | 0 | 0 | top bench, `test=workload` |
| slice utilization | 53% | 52.90% routed | own floorplan check |
| slice outline | at most 19,237 um2 | 63.612 x 300.24 um, 19,099 um2 | slice whole run (`die_area_um2`) |
| die outline | at most 181,961 um2 | 547.02 x 330.48 um, 180,779 um2 | top whole run (`die_area_um2`) |
| channels between slices | at most 10 um | 5.08 um | own floorplan check |
| static IR drop, slice | 0.5% | 0.43% VDD, 0.41% VSS (estimate: typical-only SRAM views) | slice whole run |
| static IR drop, top | 2.0% | own analysis 1.80% VDD, 1.52% VSS; the sign-off command's model 5.29% and 5.90% (see below) | own `check-ir-top`, top whole run |
| static IR drop, both levels | 2.5% | 2.23% VDD, 1.93% VSS | own `check-ir-total` |
| SLVT share of cells | at most 25% | 1.20% over both levels | own SLVT check |
| mutants caught | 85% of 30, 70% of 20 | slice 27/30 and 19/20, top 29/30 and 17/20 | whole runs |
| coverage, lines and branches | 90% | slice 99.6% and 99.5%, top 99.7% and 99.6% | whole runs |
| sign-off | SIGNOFF PASS at both levels | slice PASS; top OPEN on two 'tool:' items | `make signoff` |

## Release 1.0

Release 1.0 is commit `49caed4`, the commit of the `make signoff` run above. Later commits
change only documents, run records, the wording of the two pending rows (which now quote that
run's lines) and the packages that CI installs; no source, script or constraint of the build.
After that run, `make handoff` built both hand-off sets, and `signoff run --release` gave
SIGNOFF PASS for the slice (28 checks) and SIGNOFF FAIL for the top on its two 'tool:' items,
which a release run does not accept as open (run record Release 1.0).

Signed off: the slice, `evr_slice` (SIGNOFF PASS, 27 checks).

Not signed off: the top, `evr_top`, whose whole run passes 26 checks and stays open on two items,
each a fault of the sign-off command, listed in `signoff/pending` with a reason that starts with
'tool:'. The README and the integration notes name the stand-in for each:
- Static IR drop. The command counts each slice with its own run's power, 50.3 mW, but feeds that
  current into the slice's 0.12 um M5 supply pins at one point, mid-slice, so the two M6
  crossings nearest that point carry each pin's whole current (5.29% and 5.90%). The slice's own
  grid draws it along the whole pin. Our analysis of the same layout, bumps and powers spreads
  the current along the pins (`make check-ir-top`): 1.80% on VDD and 1.52% on VSS, and 2.23% and
  1.93% with the slice's share (`make check-ir-total`, run record Top grid and static drop).
- Placement legality. The command's `check_placement` stops on a vector range error where the
  rows stop under the slices and go on in the band above them, and gives no verdict. The flow's
  own `check_placement` passes on the same database at the finish stage and at every stage
  before it.

Hand-off (`make handoff`, one folder a level under `build/handoff`): the merged GDS, the LEF
abstract, Liberty at SS, TT and FF, the netlist, SPEF at the max-RC and min-RC extraction
corners, a stand-alone SDC for each mode (`func`, `shift`) read back against sign-off, the pin
order, the memory mapping note and a manifest of sizes, checksums, commit and runs. The views
that carry SRAM timing or power rest on the SRAMs' typical-only models and are estimates
(`doc/integration.rst`).

Known deviations:
- the activity filter checks no neighbour across a strip edge, because each slice holds only its
  own strip's tile words (design review R7, stated in the interface specification);
- the block has about 123,000 cells against the estimate of 177,000; the FIFO depth is set to 20,
  the largest the specification allows, no logic is added to reach the estimate, and the scrub
  steal was removed as dead logic (design review R23).

RTL freeze: commit `d243943`. The slice RTL changed twice since, in `6b1523c` for the second
review's cases R19 and R21, and in `4f001a9`, which removed the dead scrub steal (R23). Each
change has its reason in the design review and a run record.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels,
the scrub and status monitors in every bench round with their bad inputs, the slice's flow
through global placement with its floorplan and scan rule check, the equivalence of the placed
slice netlist with the RTL, and the early sign-off of both levels.

Other targets:
- `make synth-slice synth-top`, `make place-slice place-top`;
- `make slice-final top-final top-views`: clock tree, routing, ECO, fill and GDS of each level,
  and each level's LEF, netlist and Liberty at SS, TT and FF, each corner in a session of its
  own;
- `make handoff`: the hand-off set of each level from the finished layouts, with stand-alone
  SDC by mode, SPEF by extraction corner, pin order and manifest, and the SDC read back in a
  fresh timer session;
- `make own-checks` and `make own-checks-fail`: the project's own checks beside sign-off, and
  each one rejecting its bad input;
- `make check-monitors`: the scrub and status monitors in every round of both benches;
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
| `tb/` | slice and top benches with the reference model, and the scrub and status monitors |
| `designs/` | the design descriptions that the sign-off command reads |
| `constraints/` | SDC of both levels, by clock and interface, for the flow and both sign-off modes |
| `flow/` | floorplan, pin order, power grid, scan, placement, back-end and hand-off stages |
| `formal/` | Murphi models of the merge protocol |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own rule checks |
| `doc/` | specification: plan, interface, memory mapping note, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
