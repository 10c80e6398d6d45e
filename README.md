# Event readout

The event readout is the part of a stacked event-vision sensor's logic die that takes row
events from the 512 x 512 pixel die above it, filters them and sends them to the chip's event
formatter in timestamp order. It is built in ASAP7 for 850 MHz as eight identical hardened
slices (`evr_slice`, one 64-column strip each) under a merge top (`evr_top`) that holds the
time base, a seven-node merge tree and a register ring. Each slice holds a refractory filter
(4-bit age per pixel, eight 256x64 SRAMs) and an activity filter (16-bit word per 4x4 tile,
four 128x64 SRAMs), so the block has 96 SRAMs. Since release 1.1 each slice also keeps a copy
of its neighbors' edge tile columns in flip-flops, fed over registered links between the
slices, so that the activity filter sees across strip edges. Release 1.2 adds broadcast writes
of the filter settings, made as a functional ECO on the release 1.1 layouts.

![Routed top of release 1.1: eight slices in one row over the top's strip, with the edge links crossing the channels](runs/evr_top_routed.png)

## Release 1.2

Release 1.2 is commit `60dd989`. It adds broadcast writes of the filter settings: addresses
0x40 to 0x42 are write-only aliases of `CONTROL`, `REFRACTORY` and `ACTIVITY_WINDOW`, which
every slice takes whatever the hop count, so software sets the eight slices' registers with
three ring packets instead of 24 (interface specification, sections Broadcast writes, and
Broadcasts and resets; design review R31 to R33). It is a functional ECO on the release 1.1
layouts (plan, section Release 1.2):

- Kept: release 1.1's RTL and benches (`rtl/`, `tb/`, held by the lock) and its build stages,
  constraints and settings, so that `make` rebuilds the 1.1 databases. The slice keeps its
  placement, clock tree, pins, pin order, outline and ports. The top keeps its netlist,
  placement, clock tree, pins, pin order, outline, ports, base layers and the wires of every
  layer.
- Changed: the patches in `eco/` (the ring link's write select behind a parameter that the
  top's node leaves off, the slice node's period rule on 0x41, the reference model and seven new
  rounds in each bench), applied to a copy under `build/eco`. The slice's ECO stage copied the
  cones of the 23 changed endpoints into the 1.1 routed slice: 38 cells added, 32 removed, none
  resized or moved, 131 nets rerouted. The cone counted in the 1.1 netlist before the ECO was 32
  replaced gates (79 cells of fan-in), so the target stayed at 40 cells. The top took the new
  slice's views and GDS, whose abstract equals 1.1's (run record Release 1.2 ECO, with the
  slice's picture `runs/evr_slice_eco.png` and the ECO's cells marked in
  `runs/evr_slice_eco_zoom.png`).

One `make signoff` ran in a fresh clone of `60dd989` with an empty build folder and the
specification's lock beside it (188 minutes, 13 cores for sign-off). It rebuilt both release 1.1
levels, whose layouts equal release 1.1's, ran their whole sign-off and the own checks, then the
ECO of both levels, their whole sign-off and the own checks on the ECO's layouts, all of which
passed (run record Release 1.2). `make handoff` and `signoff run --release` on both ECO
configurations followed in the same clone.

Signed off in release 1.2: the slice's ECO, `evr_slice_eco`, SIGNOFF PASS (29 checks; 30 in its
release run, whose record check passes too). The release 1.1 slice keeps SIGNOFF PASS (28 checks, the lock included).

Not signed off: the top's ECO, `evr_top_eco`, SIGNOFF OPEN on one item, static IR drop, under
its 'tool:' row in `signoff/pending`, as for the release 1.1 top (which keeps SIGNOFF OPEN, 28
checks pass). Its other 29 checks pass, the frozen check among them. The command's model reads
4.79% on VDD and 5.66% on VSS against 2.0%; our spread analysis of the same layout reads 1.46%
and 1.60%, and 1.84% and 1.87% with the slice's own drop against 2.5%. A release run does not
accept an open item, so `signoff run --release` fails the top's ECO on that item alone (30
checks pass).

The top's final layout goes to sign-off as a database written from its DEF: the DEF equals the
frozen start byte for byte, which the frozen check refuses as a misnamed start (run record
Release 1.2 ECO). The top bench's twelve runs now take 80 s against the 40 s guide.

Later commits change only documents, run records, the pending row's wording and the figures that
the release run recorded in `runs/signoff.csv`; no source, patch, script or constraint of the
build.

## Release 1.1

Release 1.1 is commit `4b78b54`. It closes the strip-edge deviation of release 1.0 (design
review R7): an event in a slice's edge tile is checked against the neighboring slice's edge
tile, as an unsliced filter checks it. The plan, the interface specification and the design
review (R26 to R30) give the mirrors, the links and their timing. The RTL freeze is `cc1c4e4`.

One `make signoff` ran in a fresh clone of `4b78b54` with an empty build folder: it built both
levels from the sources, ran each level's whole sign-off and then the own checks (run record
Release 1.1 closure, with the verdict lines). `make handoff` and `signoff run --release` on both
levels followed in the same clone: the hand-off set with every SPEF equal to sign-off's, and the
release runs gave SIGNOFF PASS for the slice (28 checks) and SIGNOFF FAIL on its 'tool:' drop item alone (28 checks pass), which a release run does not accept as open for the top.

Later commits change only documents, run records and the wording of the pending row, which
quotes that run's lines; no source, script or constraint of the build.

Signed off in release 1.1: the slice, `evr_slice`, SIGNOFF PASS (27 checks).

Not signed off: the top, `evr_top`, SIGNOFF OPEN on one item, static IR drop, under its 'tool:'
row in `signoff/pending`. Every other check of its whole run passes (27), placement legality
included, which the command could not judge in release 1.0. The command counts each slice with
the power of its own run but feeds that current into the slice's 0.12 um M5 supply pins at one
point, mid-slice, so the M6 crossings nearest that point carry each pin's whole current: 4.79%
on VDD and 5.66% on VSS against 2.0%. Our analysis of the same layout, bumps and powers spreads
the current along the pins as the slice's grid draws it: 1.46% and 1.60% (`make check-ir-top`),
and 1.84% and 1.87% with the slice's own drop against 2.5% (`make check-ir-total`; run record
Top grid and static drop). A release run does not accept an open item, so `signoff run
--release` fails the top on it.

Also short of a guide: the top bench's twelve runs take 64 to 70 s against the sign-off
command's guide of 40 s, which the stall run's timestamp wrap and the quiet time at the start of
each run rule out without dropping a round (plan, section Verification; run record Top bench run
time).

## Targets and results

The 1.2 column comes from the one `make signoff` run of release 1.2 in a fresh clone of commit
`60dd989` (the ECO's whole runs and own checks). The 1.1 column comes from the one `make
signoff` run of release 1.1 in a fresh clone of commit
`4b78b54` (whole runs of both levels with `--record`, then the own checks on the same layouts).
The 1.0 column comes from one `make signoff` run in a fresh clone of commit `49caed4`. The table
of runs is in `runs/README.rst`, and `runs/signoff.csv` holds the recorded figures.

| target | specification | release 1.2 | release 1.1 | release 1.0 | run |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns | slice +48.4 ps setup, +11.7 ps hold at FF; top +119.2 ps, +12.7 ps; flat +55.25 ps setup, +12.58 ps hold at FF | slice +48.4 ps setup, +11.7 ps hold at FF; top +119.2 ps, +12.7 ps; flat +55.25 ps setup, +12.58 ps hold at FF | slice +131.5 ps setup, +10.2 ps hold at FF; top +100.4 ps, +9.2 ps; flat +87.8 ps, +10.4 ps | whole runs; own flat timing |
| edge links, worst pair | met at SS and FF | setup +462.68 ps at SS (slices 2 to 1); hold +130.51 ps at FF (4 to 3), +330.57 ps at SS (1 to 2) | setup +462.68 ps at SS (slices 2 to 1); hold +130.51 ps at FF (4 to 3), +330.57 ps at SS (1 to 2) | no links | own flat timing |
| clock insertion to any flop | at most 595 ps | 496.6 ps at SS, 345.3 ps at FF | 496.6 ps at SS, 345.3 ps at FF | 470.3 ps, 322.1 ps | own flat clock check |
| core-domain skew | at most 100 ps | 63.7 ps at SS, 55.5 ps at FF | 63.7 ps at SS, 55.5 ps at FF | 51.9 ps, 43.9 ps | own flat clock check |
| cells, eight slices and top | about 177,000 | 180,891: release 1.1's 180,843 with 38 cells added and 32 removed a slice | 180,843 synthesized (8 x 21,129 + 11,811) | 123,418 (8 x 13,951 + 11,810) | synthesis |
| SRAMs | 96 | 96 | 96 (12 per slice) | 96 | synthesis |
| filter decision after row capture | at most 7 cycles | 6 | 6 | 6 | slice bench, `test=latency` |
| slice filter rate | 500 half-rows per 1,000 cycles | 500 | 500 | 500 | slice bench, `test=full_rate` |
| storm output rate | 1,000 events per 1,000 cycles | 1,000 | 1,000 | 1,000 | top bench, `test=workload` |
| events lost in the storm | 0 | 0 | 0 | 0 | top bench, `test=workload` |
| slice utilization | 53% | 53.43% routed | 53.43% routed | 52.90% | own floorplan check |
| slice outline | at most 23,359 um2 (19,237 in 1.0) | 23,358 um2, unchanged | 63.612 x 367.20 um, 23,358 um2 | 19,099 um2 | slice whole run (`die_area_um2`) |
| die outline | at most 217,408 um2 (181,961 in 1.0) | 217,408 um2, unchanged | 547.02 x 397.44 um, 217,408 um2 | 180,779 um2 | top whole run (`die_area_um2`) |
| channels between slices | at most 10 um | 5.08 um | 5.08 um | 5.08 um | own floorplan check |
| static IR drop, slice | 0.5% | 0.38% VDD, 0.27% VSS (estimate) | 0.38% VDD, 0.27% VSS (estimate: typical-only SRAM views) | 0.43% VDD, 0.41% VSS | slice whole run |
| static IR drop, top | 2.0% | own analysis 1.46% VDD, 1.60% VSS; the command's model 4.79% and 5.66% (open, 'tool:') | own analysis 1.46% VDD, 1.60% VSS; the command's model 4.79% and 5.66% (open, 'tool:') | own 1.80% and 1.52%; command's model 5.29% and 5.90% | own `check-ir-top`, top whole run |
| static IR drop, both levels | 2.5% | 1.84% VDD, 1.87% VSS | 1.84% VDD, 1.87% VSS | 2.23% VDD, 1.93% VSS | own `check-ir-total` |
| power | | slice 54.7 mW (full-rate run), die 441.3 mW | slice 54.7 mW, die 441.3 mW | slice 50.3 mW (first bench run), die 405.8 mW | whole runs |
| SLVT share of cells | at most 25% | 1.75% over both levels | 1.75% over both levels | 1.20% | own SLVT check |
| mutants caught | 85% of 30, 70% of 20 | slice 28/30 and 19/20, top 29/30 and 17/20 (benches with the new rounds) | slice 28/30 and 19/20, top 29/30 and 17/20 | slice 27/30 and 19/20, top 29/30 and 17/20 | whole runs |
| coverage, lines and branches | 90% | slice 99.6% and 99.5%, top 99.7% and 99.6% | slice 99.6% and 99.5%, top 99.7% and 99.6% | slice 99.6% and 99.5%, top 99.7% and 99.6% | whole runs |
| sign-off | SIGNOFF PASS at both levels | ECO slice PASS (29 checks); ECO top OPEN on its 'tool:' item, static IR drop (29 pass); 1.1 levels keep their verdicts | slice PASS (27 checks); top OPEN on its 'tool:' item, static IR drop (27 pass) | slice PASS; top OPEN on two 'tool:' items | whole runs |

## Release 1.0

Release 1.0 is commit `49caed4`, the commit of the `make signoff` run above. Later commits up
to `bd16ea6` change only documents, run records, the wording of the two pending rows (which
quote that run's lines) and the packages that CI installs; no source, script or constraint of
the build. After that run, `make handoff` built both hand-off sets, and `signoff run --release`
gave SIGNOFF PASS for the slice (28 checks) and SIGNOFF FAIL for the top on its two 'tool:'
items, which a release run does not accept as open (run record Release 1.0).

Signed off in release 1.0: the slice, `evr_slice` (SIGNOFF PASS, 27 checks). Release 1.0 checks
no neighbor across a strip edge (design review R7), which release 1.1 adds.

Not signed off: the top, `evr_top`, whose whole run passes every check but two, each a fault of
the sign-off command, listed in `signoff/pending` with a reason that starts with 'tool:'. Static
IR drop stays open in release 1.1, and placement legality is closed there:
- Static IR drop. The command counts each slice with its own run's power but feeds that current
  into the slice's 0.12 um M5 supply pins at one point, mid-slice, so the M6 crossings nearest
  that point carry each pin's whole current. The slice's own grid draws it along the whole pin.
  Our analysis of the same layout, bumps and powers spreads the current along the pins (`make
  check-ir-top`, and `make check-ir-total` with the slice's share; run record Top grid and
  static drop).
- Placement legality. The command's `check_placement` stopped on a vector range error where the
  rows stop under the slices and go on in the band above them, and gave no verdict. Its grid
  keeps one entry per row height and one for a gap of any size, yet finds a cell's entry from
  its height. Release 1.1 adds a row at every height in the channels and beside the slices,
  under hard placement blockages, after the fill, and the check passes (run record Top placement
  check: rows at every height).

Hand-off (`make handoff`, one folder a level under `build/handoff`): the merged GDS, the LEF
abstract, Liberty at SS, TT and FF, the netlist, SPEF at the max-RC and min-RC extraction
corners, a stand-alone SDC for each mode (`func`, `shift`) read back against sign-off, the pin
order, the memory mapping note and a manifest of sizes, checksums, commit and runs. The views
that carry SRAM timing or power rest on the SRAMs' typical-only models and are estimates
(`doc/integration.rst`). Since release 1.1 the SPEF files are sign-off's own extraction, and
`make handoff` fails if they differ from it; the SDC read-back sets each mode's slack beside
sign-off's (run record Hand-off views and their read-back).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock and design checks on both release 1.1 levels, and the lock,
design, bench, mutant and coverage checks on both ECO configurations (`evr_slice_eco`,
`evr_top_eco`), whose benches are release 1.1's with the bench patch applied. The lock holds
the release 1.1 RTL and benches unchanged, so their bench, mutants and coverage are left to
`make signoff`, which runs all four configurations whole. CI also runs the scrub and status
monitors in every bench round with their bad inputs, the slice's flow through global placement
with its floorplan and scan rule check, the equivalence of the placed slice netlist with the
RTL, and the early sign-off of both levels.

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
- `make eco-sources`, `make eco-synth`: the release 1.2 sources (the patches in `eco/` on a copy
  of `rtl/` and `tb/` under `build/eco`) and the patched slice's netlist;
- `make eco-final`: the release 1.2 ECO of the slice on its 1.1 layout, and the 1.1 top with the
  new slice, with their views (`build/flow/evr_slice_eco`, `build/flow/evr_top_eco`);
- `make own-checks-eco` and `make own-checks-eco-fail`: the own checks on the ECO's layouts;
- `make signoff`: every level from synthesis to GDS, both release 1.1 sign-off runs and the own
  checks, then the ECO, both ECO sign-off runs and the own checks on the ECO's layouts.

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
| `rtl/` | SystemVerilog of both levels (`common/` wrappers and ring modules, `slice/`, `top/`), as in release 1.1 |
| `eco/` | release 1.2: the RTL and bench patches, the cone copy and the ECO stages |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | slice and top benches with the reference model, and the scrub and status monitors, as in release 1.1 |
| `designs/` | the design descriptions that the sign-off command reads |
| `constraints/` | SDC of both levels, by clock and interface, for the flow and both sign-off modes |
| `flow/` | floorplan, pin order, power grid, scan, placement, back-end and hand-off stages |
| `formal/` | Murphi models of the merge protocol |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own rule checks |
| `doc/` | specification: plan, interface, memory mapping note, design review |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs of the own checks, and RTL copies with a broken alias decode on which each new bench round fails |
| `tools/` | everything that names the team's tools |
