# Event readout

The event readout is the part of a stacked event-vision sensor's logic die that takes row
events from the 512 x 512 pixel die above it, filters them and sends them to the chip's event
formatter in timestamp order. It is built in ASAP7 for 850 MHz as eight identical hardened
slices (`evr_slice`, one 64-column strip each) under a merge top (`evr_top`) that holds the
time base, a seven-node merge tree and a register ring. Each slice holds a refractory filter
(4-bit age per pixel, eight 256x64 SRAMs) and an activity filter (16-bit word per 4x4 tile,
four 128x64 SRAMs), so the block has 96 SRAMs. Each slice also keeps a copy of its neighbors'
edge tile columns in flip-flops, fed over registered links between the slices, so that the
activity filter sees across strip edges, and one ring packet can write a filter setting into
all eight slices. Both levels carry groups of spare cells and decap since release 1.3, and
release 1.4 is the first fix made with the spare gates, in metal alone.

![Routed slice of release 1.4, with the seven spare gates in use and the 17 rerouted nets highlighted on M2 and M3](runs/evr_slice_1_4.png)

## Release 1.4

Release 1.4 is commit `78215fb`. A write of 13, 14 or 15 to `coarse_shift`
(`REFRACTORY[7:4]`) stores 12, through the unicast address 0x01 and the broadcast alias 0x41
alike, as a write of 15 to the period stores 14. A write of 0xFF stores 0xCE, and a write that
stores the value in force starts no initialization pass (interface specification, section Slice
registers; plan, section Release 1.4; design review R37 to R40).

- `rtl/` and `tb/` hold release 1.3's sources, checked against the lock. The change is in
  `eco/rtl.patch` and `eco/bench.patch`, which make applies to a copy under `build/eco`, so
  `make signoff` rebuilds the 1.3 levels and then makes the fix on them.
- The fix uses seven gates of the spare group nearest the slice's ring node, five as they are and
  the AO22 and OA22 as AND2 gates with inputs left on their ties. No cell is added, removed,
  resized or moved. 17 nets change, routed on M2 and M3 with every other net held, and the
  tapped nets keep their M4 and M5 wiring (run record Release 1.4 metal-only fix, with a close
  view in `runs/evr_slice_1_4_zoom.png`).
- The masks that change are V1, M2, V2 and M3. The top keeps its 1.3 layout on every layer and
  takes the new slice GDS and views.

One `make signoff` ran in a fresh clone of `78215fb` with an empty build folder and the
lock beside it (99 minutes, 14 cores for sign-off). It rebuilt the 1.3 levels, checked
them against the digests of the released 1.3 layouts, ran their whole sign-off and own checks,
then made the fix and ran the whole sign-off of both 1.4 levels and the own checks on their
layouts. `make handoff` and `signoff run --release` on both 1.4 levels followed in the same
clone (run record Release 1.4 metal-only fix).

Signed off in release 1.4: nothing. Both 1.4 levels are open on 'tool:' rows of
`signoff/pending` alone, and every other check passes:

- `evr_slice_eco`, SIGNOFF OPEN on one item, the frozen check's M1 layer (28 checks pass,
  the fix's goals of 0 cells added, removed, resized or moved and 17 rerouted nets among them,
  and the patched slice's equivalence with the patched RTL). The command counts each new or
  removed V1 as a change of M1, since a via's record has a landing on M1, so a fix with spare
  gates, whose inputs are M1 pins that only a V1 reaches, fails it however the mask stands. It
  read 16 changes, all V1s. The flat merged M1 of the 1.4 slice GDS equals 1.3's, as M4, V4 and
  M5 do (`make eco-masks`, which rejects a copy with one M1 box added).
- `evr_top_eco`, SIGNOFF OPEN on two items (28 checks pass, the frozen check among them with
  every layer of the top unchanged). Static IR drop is open as in 1.3: the command's model
  reads 4.77% on VDD and 5.64% on VSS against 2.0%, and our spread analysis 1.45% and 1.60%, or
  1.73% and 1.87% with the slice's own drop against 2.5% (`make check-ir-top`, `make
  check-ir-total`; run record Top grid and static drop). The levels item takes the slice's run
  as passed only if it says PASS, so it fails with the slice's M1 row.
- The release 1.3 levels keep their verdicts in the same run: `evr_slice` SIGNOFF PASS (28
  checks), `evr_top` SIGNOFF OPEN on its drop row alone (28 pass).
- A release run accepts no open item, so `signoff run --release` fails both 1.4 levels on their
  open items alone (slice: frozen, 29 checks pass; top: drop and levels, 29 pass).

The own checks pass on the 1.3 layouts and on the 1.4 ones: flat timing and the edge links, clock insertion and
skew, the summed drop, the SLVT share, the scan flush through every chain, the four-state reset,
the floorplan rules with the spare gates in use, the scrub and status monitors in every bench
round, the ring paths through the new gates and the held masks. The ECO stage started only after
the rebuilt 1.3 layouts were found equal to the digests of the released ones in all 467 items.

Missed against the plan of release 1.4: the slice at SIGNOFF PASS, and the top open on its drop
row alone, both for the M1 row above. Also short of a guide: the top bench's twelve runs take
76 s against the sign-off command's 40 s (in the same run, 54 s without the new rounds; run record Top bench run time), and the plan's
260 ps budget for the slice's clock stage reads 261.0 ps in flat timing since release 1.3, within
the specification's insertion and skew limits (run record Release 1.3 open items read again).

Listed misses of the benches: the four mutants of release 1.3 still survive, because no output
at the ports differs with them (run record Tests for the surviving mutants): the slice's ring
reset synchronizer's test inverter input stuck at 1, an event FIFO entry's clock gate enabled in
reset, slice 3's west mirror `read_live` stuck at 1 at the top, and a bit of slice 3's scrub
pointer inverted at the top.

Earlier releases, their sign-off state and their targets are in
[doc/releases.rst](doc/releases.rst). Release 1.3 still builds alone from its own commit: check
out `09e8dae` and run its `make signoff`, which rebuilds and judges the 1.3 levels without the fix.

## Targets and results

The 1.4 column comes from the one `make signoff` run of release 1.4 in a fresh clone of commit
`78215fb` (whole runs of the 1.4 levels with `--record`, then the own checks on their
layouts). The 1.3 column comes from the one `make signoff` run of release 1.3 in a fresh clone of
commit `09e8dae`. The table of runs is in [runs/README.rst](runs/README.rst), and
`runs/signoff.csv` holds the recorded figures.

| target | specification | release 1.4 | release 1.3 | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns | slice +64.7 ps setup, +12.3 ps hold at FF; top +116.9 ps, +11.8 ps; flat +56.82 ps setup, +12.11 ps hold at FF | slice +64.7 ps setup, +12.3 ps hold at FF; top +116.9 ps, +11.8 ps; flat +56.82 ps setup, +12.11 ps hold at FF | whole runs; own flat timing |
| ring paths through the fix's gates (`ring_clk`, 20 ns) | met in both modes at SS and FF | func +9,688.1 ps setup at SS, +41.8 ps hold at FF; shift +878.8 ps, +41.8 ps | to the same two registers: func +9,806.5 ps, +19.6 ps; shift +914.5 ps, +19.6 ps | `make eco-ring-paths` |
| edge links, worst pair | met at SS and FF | setup +533.12 ps at SS (slices 3 to 4); hold +113.64 ps at FF (4 to 3), +296.47 ps at SS (4 to 3) | the same | own flat timing |
| clock insertion to any flop | at most 595 ps | 523.5 ps at SS, 351.8 ps at FF | 523.5 ps at SS, 351.8 ps at FF | own flat clock check |
| core-domain skew | at most 100 ps | 61.0 ps at SS, 42.0 ps at FF | 61.0 ps at SS, 42.0 ps at FF | own flat clock check |
| cells, eight slices and top | about 177,000 | 1.3's, unchanged: 0 added, removed, resized or moved | 180,539 synthesized (8 x 21,089 + 11,827), and 2,805 (8 x 315 + 285) spare cells | slice ECO's frozen check |
| spare gates in use | gates of the 1.3 groups alone (plan) | 7 of `spare_10` in each slice, 56 in the die; 29 gates stay free in the three groups nearest the ring node | none | ECO stage; own floorplan check (`spare_ties`) |
| layers that change | V1 to V3 and M2 to M3 (plan) | V1, M2, V2 and M3 in 17 nets of the slice; M1, V3, M4, V4 and M5 equal to 1.3's, flat and merged; the frozen check's M1 item open ('tool:') | none | `make eco-masks`; slice ECO's frozen check |
| spare spread, largest distance from a site to a group | at most 25 um (plan) | slice 24.46 um, top 24.85 um | slice 24.46 um, top 24.85 um | own floorplan check (`spare_spread`) |
| decap | the free sites, ahead of fill (plan) | 1.3's, unchanged | slice 37,220 cells, 8,844.8 um2 (96.2% of the free sites); top 40,696 cells, 10,915.8 um2 (97.8%) | finish stage |
| SRAMs | 96 | 96 | 96 | synthesis |
| filter decision after row capture | at most 7 cycles | 6 | 6 | slice bench, `test=latency` |
| slice filter rate | 500 half-rows per 1,000 cycles | 500 | 500 | slice bench, `test=full_rate` |
| storm output rate | 1,000 events per 1,000 cycles | 1,000 | 1,000 | top bench, `test=workload` |
| events lost in the storm | 0 | 0 | 0 | top bench, `test=workload` |
| slice utilization | 53% | 53.36% routed, 53.50% with the spare groups | 53.36% routed, 53.50% with the spare groups | own floorplan check |
| slice and die outline | at most 23,359 um2 and 217,408 um2 | 23,358 um2 and 217,408 um2, unchanged | 23,358 um2 and 217,408 um2 | whole runs (`die_area_um2`) |
| channels between slices | at most 10 um | 5.08 um | 5.08 um | own floorplan check |
| static IR drop, slice | 0.5% | 0.27% VDD, 0.27% VSS (estimate) | 0.27% VDD, 0.27% VSS (estimate) | slice whole run |
| static IR drop, top | 2.0% | own analysis 1.45% VDD, 1.60% VSS; the command's model 4.77% and 5.64% (open, 'tool:') | the same | own `check-ir-top`, top whole run |
| static IR drop, both levels | 2.5% | 1.73% VDD, 1.87% VSS | 1.73% VDD, 1.87% VSS | own `check-ir-total` |
| power | | slice 54.5 mW (full-rate run), die 439.5 mW | slice 54.5 mW (full-rate run), die 439.5 mW | whole runs |
| SLVT share of cells | at most 25% | 1.91% over both levels | 1.91% over both levels | own SLVT check |
| mutants caught | 85% of 30, 70% of 20 | slice 28/30 and 20/20, top 29/30 and 19/20 (patched RTL and benches) | slice 28/30 and 20/20, top 29/30 and 19/20 | whole runs |
| coverage, lines and branches | 90% | slice 99.6% and 99.5%, top 99.7% and 99.6% | slice 99.6% and 99.5%, top 99.7% and 99.6% | whole runs |
| sign-off | SIGNOFF PASS at both levels | slice OPEN on its 'tool:' frozen M1 item (28 pass); top OPEN on its 'tool:' drop item and the levels item that follows the slice (28 pass); the 1.3 levels keep their verdicts | slice PASS (28 checks); top OPEN on its 'tool:' item, static IR drop (28 pass) | whole runs |

Power and drop figures rest on the SRAMs' typical-only models and count no decap, so they are
estimates.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks on the release 1.4
configurations (`evr_slice_eco`, `evr_top_eco`, on the patched RTL and benches), the lock and
design checks on the release 1.3 ones (`evr_slice`, `evr_top`), and the scrub and status monitors
in every round of both patched benches with their bad inputs. It also runs the slice's flow
through global placement, spare groups and scan stitching included, with its floorplan and scan
rule check, the equivalence of the placed slice netlist with the RTL, and the early sign-off of
both levels (the slice on its placed database, the top on its synthesized netlist). The ECO
stage itself starts from a routed slice, so CI does not run it. On a fresh clone of `3412648`
with an empty HOME, alone on the machine, `.ci/run` passed in 10.7 minutes (642 s).

Other targets:
- `make synth-slice synth-top`, `make place-slice place-top`;
- `make slice-final top-final top-views`: clock tree, routing, the timing repair ECO, decap
  and fill, and GDS of each level, and each level's LEF, netlist and Liberty at SS, TT and FF,
  each corner in a session of its own;
- `make eco-final`: the release 1.4 fix on the finished 1.3 slice, after the base check
  against the released digests, then the slice's views and the top merged with them;
  `make eco-ring-paths` and `make eco-masks` report the ring paths through the new gates and
  compare the held masks with 1.3's;
- `make handoff`: the release 1.4 hand-off set of each level, with stand-alone SDC by mode, SPEF
  by extraction corner, pin order, the list of spare groups with the gates in use marked and the
  manifest, and the SDC read back in a fresh timer session;
- `make own-checks` and `make own-checks-fail`: the project's own checks beside sign-off, and
  each one rejecting its bad input;
- `make check-monitors`: the scrub and status monitors in every round of both benches;
- `make model`: the merge protocol models (outside CI);
- `make signoff`: both 1.3 levels from synthesis to GDS with their whole sign-off runs and own
  checks, then the 1.4 fix with its whole sign-off runs and own checks;
- `make eco-bench-base`: the patched benches' shift rounds on the 1.3 RTL, where every round on
  the bound must fail and both guard rounds pass.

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
| `rtl/` | SystemVerilog of both levels (`common/` wrappers and ring modules, `slice/`, `top/`) as release 1.3 released it |
| `eco/` | release 1.4: the RTL and bench patches, the metal-only fix stage, the base digests and their comparison |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | slice and top benches with the reference model, and the scrub and status monitors |
| `designs/` | the design descriptions that the sign-off command reads |
| `constraints/` | SDC of both levels, by clock and interface, for the flow and both sign-off modes |
| `flow/` | floorplan, pin order, power grid, spare groups, scan, placement, back-end and hand-off stages |
| `formal/` | Murphi models of the merge protocol |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own rule checks |
| `doc/` | specification: plan, interface, memory mapping note, design review; integration notes and release history |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs of the own checks, among them the scripts that break a copy of the slice for each spare rule |
| `tools/` | everything that names the team's tools |
