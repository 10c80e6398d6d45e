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
all eight slices. Release 1.3 keeps release 1.2's function and rebuilds both levels as a
production base for the next tape-out: groups of spare cells spread over each level, so that a
small logic fix can be made in metal alone, and decap in the free sites.

![Routed top of release 1.3: eight slices in one row over the top's strip, whose spare groups the run record Release 1.3 spares and decap shows](runs/evr_top_routed.png)

## Release 1.3

Release 1.3 is commit `09e8dae`. Its RTL and benches are release 1.2's
patched sources, folded into `rtl/` and `tb/` and held by the lock. The benches keep every round
of release 1.2 and add tests for release 1.1's surviving mutants (run record Tests for the
surviving mutants). The patches, the ECO stages and the ECO configurations of release 1.2 are
retired, so `make signoff` builds and signs off `evr_slice` and `evr_top` alone, with the locked
limits of releases 1.1 and 1.2 (plan, section Release 1.3; design review R34 to R36).

- Spare cells: each level has groups of 15 cells (twelve gates, a scan flop and two tie
  cells), every gate input tied and every gate output open, placed so that every site where
  the level's logic may stand lies within 25 um of a group. The slice has 21 groups (315
  cells, 1.5% of its 21,089 synthesized cells) and the top 19 (285 cells, 2.4% of its 11,827),
  with a spread of 24.46 um and 24.85 um (run record Release 1.3 spares and decap). The top's
  share is above the plan's 1 to 2%, since the merge-node fences leave the groups only part of
  its strip and the spread sets their number.
- Decap: the finish stage fills the free sites with the kit's decap cells, widest first, and
  closes the gaps with fillers: 37,220 cells of 8,844.8 um2 (96.2% of the free sites) in the slice,
  40,696 cells of 10,915.8 um2 (97.8%) at the top. Decap has no Liberty, so no timing, power or
  drop figure counts it.

One `make signoff` ran in a fresh clone of `09e8dae` with an empty
build folder and the lock beside it (46 minutes, 14 cores for sign-off). It rebuilt both
levels from the sources, ran their whole sign-off and then the own checks. `make handoff` and
`signoff run --release` on both levels followed in the same clone (run record Release 1.3 spares
and decap).

Signed off in release 1.3: the slice, `evr_slice`, SIGNOFF PASS (28
checks; SIGNOFF PASS with 29 checks, the record check included, in its release run).

Not signed off: the top, `evr_top`, SIGNOFF OPEN on one item, static IR drop, under its
'tool:' row `evr_top:ir` in `signoff/pending`. Its other 28 checks
pass. The command feeds each slice's current into the slice's M5 supply pins at one point,
mid-slice, and its model reads 4.77% on VDD and
5.64% on VSS against 2.0%. Our analysis of the same layout, which spreads the current along the
pins as the slice's grid draws it, reads 1.45% on VDD and 1.60% on VSS, and
1.73% and 1.87% with the slice's own drop against 2.5% (`make
check-ir-top`, `make check-ir-total`; run record Top grid and static drop). A release run does
not accept an open item, so `signoff run --release` fails the top on that item alone
(its other 29 checks pass, the record check included).

The own checks beside sign-off all pass: flat timing, clock insertion and
skew, the summed drop, the SLVT share, the scan flush through every chain with the spare flops,
the four-state reset, the floorplan rules with both utilization figures, and the top's pin
order. Also short of a guide: the top bench's twelve runs take 66 s
in the release run (65 to 84 s in other runs) against the sign-off command's 40 s, which the stall run's timestamp wrap and the quiet time at
the start of each run rule out without dropping a round (plan, section Verification; run record
Top bench run time).

Listed misses of the benches: four mutants of the sign-off command's draw survive, because no
output at the ports differs with them (run record Tests for the surviving mutants):
- slice, the ring reset synchronizer's test inverter input stuck at 1: both reset outputs
  differ only while the asynchronous clear is ending, a race that the specification gives no
  rule for;
- slice, an event FIFO entry's clock gate enabled in reset: the pointers restart at 0, so an
  entry is always written before it is read;
- top, slice 3's west mirror `read_live` stuck at 1: all slices share their resets, so slice 2's
  row-127 pass always arrives before slice 3 can grant a row (a copy of the slice with this
  change fails the slice bench);
- top, a bit of slice 3's scrub pointer inverted: every entry is still rewritten once a pass at
  the same rate, and the order shows only on the edge links, which have no top ports (a copy of
  the slice with this change fails the slice bench).

Earlier releases, their sign-off state and their targets are in
[doc/releases.rst](doc/releases.rst).

## Targets and results

The 1.3 column comes from the one `make signoff` run of release 1.3 in a fresh clone of commit
`09e8dae` (whole runs of both levels with `--record`, then the own
checks on the same layouts). The 1.2 column comes from the one `make signoff` run of release
1.2 in a fresh clone of commit `60dd989` (the ECO's whole runs and own checks). The table of
runs is in [runs/README.rst](runs/README.rst), and `runs/signoff.csv` holds the recorded
figures.

| target | specification | release 1.3 | release 1.2 | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns | slice +64.7 ps setup, +12.3 ps hold at FF; top +116.9 ps, +11.8 ps; flat +56.82 ps setup, +12.11 ps hold at FF | slice +48.4 ps setup, +11.7 ps hold at FF; top +119.2 ps, +12.7 ps; flat +55.25 ps setup, +12.58 ps hold at FF | whole runs; own flat timing |
| edge links, worst pair | met at SS and FF | setup +533.12 ps at SS (slices 3 to 4); hold +113.64 ps at FF (4 to 3), +296.47 ps at SS (4 to 3) | setup +462.68 ps at SS (slices 2 to 1); hold +130.51 ps at FF (4 to 3), +330.57 ps at SS (1 to 2) | own flat timing |
| clock insertion to any flop | at most 595 ps | 523.5 ps at SS, 351.8 ps at FF | 496.6 ps at SS, 345.3 ps at FF | own flat clock check |
| core-domain skew | at most 100 ps | 61.0 ps at SS, 42.0 ps at FF | 63.7 ps at SS, 55.5 ps at FF | own flat clock check |
| cells, eight slices and top | about 177,000 | 180,539 synthesized (8 x 21,089 + 11,827), and 2,805 (8 x 315 + 285) spare cells | 180,891: release 1.1's 180,843 with 38 cells added and 32 removed a slice | synthesis; placement |
| spare cells, share of each level's cells | counted apart from the function's cells (plan) | slice 315 cells, 1.5% of its synthesized cells; top 285, 2.4% (the spread sets the top's count) | none | own floorplan check (`spares`) |
| spare spread, largest distance from a site to a group | at most 25 um (plan) | slice 24.46 um, top 24.85 um | none | own floorplan check (`spare_spread`); run record Release 1.3 spares and decap |
| decap | the free sites, ahead of fill (plan) | slice 37,220 cells, 8,844.8 um2 (96.2% of the free sites); top 40,696 cells, 10,915.8 um2 (97.8%) | none, fill only | finish stage |
| SRAMs | 96 | 96 | 96 | synthesis |
| filter decision after row capture | at most 7 cycles | 6 | 6 | slice bench, `test=latency` |
| slice filter rate | 500 half-rows per 1,000 cycles | 500 | 500 | slice bench, `test=full_rate` |
| storm output rate | 1,000 events per 1,000 cycles | 1,000 | 1,000 | top bench, `test=workload` |
| events lost in the storm | 0 | 0 | 0 | top bench, `test=workload` |
| slice utilization | 53% | 53.36% routed, 53.50% with the spare groups | 53.43% routed | own floorplan check |
| slice outline | at most 23,359 um2 (19,237 in 1.0) | 23,358 um2, unchanged | 23,358 um2, unchanged | slice whole run (`die_area_um2`) |
| die outline | at most 217,408 um2 (181,961 in 1.0) | 217,408 um2, unchanged | 217,408 um2, unchanged | top whole run (`die_area_um2`) |
| channels between slices | at most 10 um | 5.08 um | 5.08 um | own floorplan check |
| static IR drop, slice | 0.5% | 0.27% VDD, 0.27% VSS (estimate) | 0.38% VDD, 0.27% VSS (estimate) | slice whole run |
| static IR drop, top | 2.0% | own analysis 1.45% VDD, 1.60% VSS; the command's model 4.77% and 5.64% (open, 'tool:') | own analysis 1.46% VDD, 1.60% VSS; the command's model 4.79% and 5.66% (open, 'tool:') | own `check-ir-top`, top whole run |
| static IR drop, both levels | 2.5% | 1.73% VDD, 1.87% VSS | 1.84% VDD, 1.87% VSS | own `check-ir-total` |
| power | | slice 54.5 mW (full-rate run), die 439.5 mW | slice 54.7 mW (full-rate run), die 441.3 mW | whole runs |
| SLVT share of cells | at most 25% | 1.91% over both levels | 1.75% over both levels | own SLVT check |
| mutants caught | 85% of 30, 70% of 20 | slice 28/30 and 20/20, top 29/30 and 19/20 | slice 28/30 and 19/20, top 29/30 and 17/20 (benches with the new rounds) | whole runs |
| coverage, lines and branches | 90% | slice 99.6% and 99.5%, top 99.7% and 99.6% | slice 99.6% and 99.5%, top 99.7% and 99.6% | whole runs |
| sign-off | SIGNOFF PASS at both levels | slice PASS (28 checks); top OPEN on its 'tool:' item, static IR drop (28 pass) | ECO slice PASS (29 checks); ECO top OPEN on its 'tool:' item, static IR drop (29 pass); 1.1 levels keep their verdicts | whole runs |

Power and drop figures rest on the SRAMs' typical-only models and count no decap, so they are
estimates.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels
(`evr_slice`, `evr_top`), and the scrub and status monitors in every bench round with their bad
inputs. It also runs the slice's flow through global placement, spare groups and scan stitching
included, with its floorplan and scan rule check, the equivalence of the placed slice netlist
with the RTL, and the early sign-off of both levels (the slice on its placed database, the top
on its synthesized netlist).

Other targets:
- `make synth-slice synth-top`, `make place-slice place-top`;
- `make slice-final top-final top-views`: clock tree, routing, the timing repair ECO, decap
  and fill, and GDS of each level, and each level's LEF, netlist and Liberty at SS, TT and FF,
  each corner in a session of its own;
- `make handoff`: the hand-off set of each level from the finished layouts, with stand-alone
  SDC by mode, SPEF by extraction corner, pin order, the list of spare groups and the manifest,
  and the SDC read back in a fresh timer session;
- `make own-checks` and `make own-checks-fail`: the project's own checks beside sign-off, and
  each one rejecting its bad input;
- `make check-monitors`: the scrub and status monitors in every round of both benches;
- `make model`: the merge protocol models (outside CI);
- `make signoff`: both levels from synthesis to GDS, both whole sign-off runs and the own
  checks.

Release 1.2 is rebuilt from its own commit: check out `60dd989` and run its `make signoff`,
which rebuilds the release 1.1 levels and the ECO on them (doc/releases.rst).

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
| `rtl/` | SystemVerilog of both levels (`common/` wrappers and ring modules, `slice/`, `top/`), with release 1.2's broadcast aliases |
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
