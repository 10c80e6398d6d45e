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
all eight slices. Both levels carry groups of spare cells and decap.

![Routed slice of release 1.5](runs/evr_slice_routed.png)

## Release 1.5

Release 1.5 is commit `656476e`. Every initialization pass issues its first write one cycle
after the pass begins, so that the write takes slot constants registered from the pass's own
time and settings. The pass starts at the second edge after the first configuration load that
follows a core reset (interface specification, section Scrub and initialization; plan, section
Release 1.5). Release 1.4's bound on `coarse_shift` stays.

- `rtl/` and `tb/` hold release 1.3's sources, checked against the lock. Make applies
  `eco/rtl.patch` and `eco/bench.patch` (release 1.4) and `eco/init_pass_rtl.patch` and
  `eco/init_pass_bench.patch` (release 1.5) to a copy under `build/eco`, and synthesis, layout,
  equivalence, sign-off and the own checks read that copy.
- Both levels are laid out again from those sources. The slice gains one flop
  (`init_started`), and the top's own netlist is that of release 1.4.
- The stages of release 1.4's metal fix, its configurations `evr_slice_eco` and `evr_top_eco`
  and the digests of the 1.3 layouts stay in `eco/` and `signoff/` outside the build and CI.
  They run at commit `78215fb`.

One `make signoff` ran in a fresh clone of `656476e` with an empty build folder and the lock
beside it (35 minutes, 14 cores for sign-off). It built both levels from the
sources, ran their whole sign-off with `--record` and then the own checks. `make handoff`,
`signoff run --release` on both levels and `make init-pass-bench-base` followed in the same
clone (run record Release 1.5 initialization pass).

Signed off in release 1.5: the slice, `evr_slice`, SIGNOFF PASS (28 checks).

Not signed off: the top, `evr_top`, SIGNOFF OPEN on one item, static IR drop, under its 'tool:'
row `evr_top:ir` in `signoff/pending`. Its other 28 checks pass. The command's model reads
4.77% on VDD and 5.64% on VSS against 2.0%, as on every release since 1.1, and reads the same
with its version 1.6d. Our spread analysis of the same layout reads 1.45% and 1.60%, and 1.81%
and 1.89% with the slice's own drop against 2.5% (`make check-ir-top`, `make check-ir-total`;
run record Top grid and static drop). A release run accepts no open item, so `signoff run
--release` fails the top on that item alone.

The own checks pass on the new layouts: flat timing and the edge links, clock insertion and
skew, the summed drop, the SLVT share, the scan flush through every chain, the four-state reset,
the floorplan rules with the spare groups, and the scrub and status monitors in every bench
round.

Missed against the plan of release 1.5: the top at SIGNOFF PASS, for its drop row above. Also
short of a guide: the top bench's twelve runs took 59 s in the release run against the sign-off
command's 40 s (run record Top bench run time), and the slice's clock stage reads 234.4 to
272.4 ps at SS in flat timing against the plan's budget of 260 ps (261.0 ps since release 1.3),
within the specification's insertion and skew limits (`make report-slice-clock-stage`; run
record Release 1.5 initialization pass).

Listed misses of the benches: four mutants of the command's draw still survive, because no
output at the ports differs with them (run record Tests for the surviving mutants): the slice's
ring reset synchronizer's test inverter input stuck at 1, an event FIFO entry's clock gate
enabled in reset, slice 3's west mirror `read_live` stuck at 1 at the top, and a bit of slice
3's scrub pointer inverted at the top.

Earlier releases, their sign-off state and their targets are in
[doc/releases.rst](doc/releases.rst). Release 1.4 builds from its own commit: check out `78215fb`
and run its `make signoff`, which rebuilds the 1.3 levels and makes the metal fix on them.
Release 1.3 builds alone from `09e8dae`.

## Targets and results

The 1.5 column comes from the one `make signoff` run of release 1.5 in a fresh clone of commit
`656476e` (whole runs of both levels with `--record`, then the own checks on their layouts). The
1.4 column comes from the one `make signoff` run of release 1.4 in a fresh clone of commit
`78215fb`. The table of runs is in [runs/README.rst](runs/README.rst), and `runs/signoff.csv`
holds the recorded figures.

| target | specification | release 1.5 | release 1.4 | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns | slice +48.5 ps setup, +13.5 ps hold at FF; top +138.3 ps, +11.4 ps; flat +76.59 ps setup, +10.99 ps hold at FF | slice +64.7 ps setup, +12.3 ps hold at FF; top +116.9 ps, +11.8 ps; flat +56.82 ps setup, +12.11 ps hold at FF | whole runs; own flat timing |
| first write of an initialization pass | the pass's own time and settings (interface specification) | four rounds pass; each fails on the 1.4 RTL | the old settings after a change in RUN, slot time 0 after a core reset | slice bench, `ring`; `make init-pass-bench-base` |
| edge links, worst pair | met at SS and FF | setup +501.14 ps at SS (slices 2 to 1); hold +116.32 ps at FF (4 to 3), +296.59 ps at SS (4 to 3) | setup +533.12 ps at SS (3 to 4); hold +113.64 ps at FF (4 to 3), +296.47 ps at SS (4 to 3) | own flat timing |
| clock insertion to any flop | at most 595 ps | 534.6 ps at SS, 358.9 ps at FF | 523.5 ps at SS, 351.8 ps at FF | own flat clock check |
| core-domain skew | at most 100 ps | 70.1 ps at SS, 48.5 ps at FF | 61.0 ps at SS, 42.0 ps at FF | own flat clock check |
| cells, eight slices and top | about 177,000 | 180,811 synthesized (8 x 21,123 + 11,827), and 2,805 (8 x 315 + 285) spare cells | 1.3's: 180,539 synthesized (8 x 21,089 + 11,827), 2,805 spare cells; 0 added, removed, resized or moved | synthesis; own floorplan check |
| spare gates in use | | none, every input tied | 7 of `spare_10` in each slice | own floorplan check (`spare_ties`) |
| spare spread, largest distance from a site to a group | at most 25 um (plan) | slice 24.46 um, top 24.85 um | slice 24.46 um, top 24.85 um | own floorplan check (`spare_spread`) |
| decap | the free sites, ahead of fill (plan) | slice 37,207 cells, 8,862.2 um2 (96.2% of the free sites); top 40,717 cells, 10,891.2 um2 (97.7%) | 1.3's: slice 37,220 cells, 8,844.8 um2 (96.2%); top 40,696 cells, 10,915.8 um2 (97.8%) | finish stage |
| SRAMs | 96 | 96 | 96 | synthesis |
| filter decision after row capture | at most 7 cycles | 6 | 6 | slice bench, `test=latency` |
| slice filter rate | 500 half-rows per 1,000 cycles | 500 | 500 | slice bench, `test=full_rate` |
| storm output rate | 1,000 events per 1,000 cycles | 1,000 | 1,000 | top bench, `test=workload` |
| events lost in the storm | 0 | 0 | 0 | top bench, `test=workload` |
| slice utilization | 53% | 53.30% routed, 53.43% with the spare groups | 53.36% routed, 53.50% with the spare groups | own floorplan check |
| slice and die outline | at most 23,359 um2 and 217,408 um2 | 23,358 um2 and 217,408 um2 | 23,358 um2 and 217,408 um2 | whole runs (`die_area_um2`) |
| channels between slices | at most 10 um | 5.08 um | 5.08 um | own floorplan check |
| static IR drop, slice | 0.5% | 0.36% VDD, 0.29% VSS (estimate) | 0.27% VDD, 0.27% VSS (estimate) | slice whole run |
| static IR drop, top | 2.0% | own analysis 1.45% VDD, 1.60% VSS; the command's model 4.77% and 5.64% (open, 'tool:') | the same | own `check-ir-top`, top whole run |
| static IR drop, both levels | 2.5% | 1.81% VDD, 1.89% VSS | 1.73% VDD, 1.87% VSS | own `check-ir-total` |
| power | | slice 54.5 mW (full-rate run), die 439.4 mW | slice 54.5 mW (full-rate run), die 439.5 mW | whole runs |
| SLVT share of cells | at most 25% | 1.81% over both levels | 1.91% over both levels | own SLVT check |
| mutants caught | 85% of 30, 70% of 20 | slice 28/30 and 20/20, top 29/30 and 19/20 | slice 28/30 and 20/20, top 29/30 and 19/20 | whole runs |
| coverage, lines and branches | 90% | slice 99.6% and 99.5%, top 99.7% and 99.6% | slice 99.6% and 99.5%, top 99.7% and 99.6% | whole runs |
| sign-off | SIGNOFF PASS at both levels | slice PASS (28 checks); top OPEN on its 'tool:' item, static IR drop (28 pass) | slice OPEN on its 'tool:' frozen M1 item (28 pass); top OPEN on its 'tool:' drop item and the levels item (28 pass) | whole runs |

Power and drop figures rest on the SRAMs' typical-only models and count no decap, so they are
estimates.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks on both
configurations (`evr_slice`, `evr_top`, on the patched RTL and benches), and the scrub and status
monitors in every round of both benches with their bad inputs. It also runs the slice's flow
through global placement, spare groups and scan stitching included, with its floorplan and scan
rule check, the equivalence of the placed slice netlist with the RTL, and the early sign-off of
both levels (the slice on its placed database, the top on its synthesized netlist). On a fresh
clone of `8ab728b` with an empty HOME, alone on the machine, `.ci/run` passed in 12.0 minutes
(718 s).

Other targets:
- `make eco-sources`: the patched RTL and benches under `build/eco`;
- `make synth-slice synth-top`, `make place-slice place-top`;
- `make slice-final top-final top-views`: clock tree, routing, the timing repair ECO, decap
  and fill, and GDS of each level, and each level's LEF, netlist and Liberty at SS, TT and FF,
  each corner in a session of its own;
- `make handoff`: the hand-off set of each level, with stand-alone SDC by mode, SPEF by
  extraction corner, pin order, the list of spare groups and the manifest, and the SDC read back
  in a fresh timer session;
- `make own-checks` and `make own-checks-fail`: the project's own checks beside sign-off, and
  each one rejecting its bad input;
- `make check-monitors`: the scrub and status monitors in every round of both benches;
- `make model`: the merge protocol models (outside CI);
- `make signoff`: both levels from synthesis to GDS with their whole sign-off runs and own
  checks;
- `make init-pass-bench-base`: the slice bench's initialization pass rounds on the release 1.4
  RTL, where every one must fail;
- `make eco-bench-base`: the shift rounds of release 1.4 on the 1.3 RTL, where every round on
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
| `eco/` | the RTL and bench patches of releases 1.4 and 1.5, and, outside the build, release 1.4's metal-only fix stages, the 1.3 base digests and their comparison |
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
