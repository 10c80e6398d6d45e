Releases
========

The event readout has had six releases. Release 1.0 built the eight slices and the merge top
from the first RTL. Release 1.1 added the edge mirrors and links, so that the activity filter
sees across strip edges, and rebuilt both levels on a taller outline. Release 1.2 added broadcast
writes of the filter settings as a functional ECO on the 1.1 layouts. Release 1.3 folded that
change into the sources and rebuilt both levels as a production base with spare cell groups and
decap. Release 1.4 bounded the coarse shift in hardware, as a metal-only fix made with the 1.3
spare gates. Release 1.5 holds back the first write of the initialization pass by one cycle and
lays both levels out again. The README gives the sign-off state and targets of releases 1.5 and
1.4. This note keeps those of the earlier releases, each as its release run left it, and the
accounts of releases 1.4 and 1.3.

The figures of each release come from one ``make signoff`` run in a fresh clone of its own
commit. The table of runs is in ``runs/README.rst``, and ``runs/signoff.csv`` holds the recorded
figures.

Release 1.4
-----------

Release 1.4 is commit ``78215fb``. A write of 13, 14 or 15 to ``coarse_shift``
(``REFRACTORY[7:4]``) stores 12, through the unicast address 0x01 and the broadcast alias 0x41
alike, and a write that stores the value in force starts no initialization pass (plan, section
Release 1.4; design review R37 to R40). ``rtl/`` and ``tb/`` kept release 1.3's sources, and the
change was in ``eco/rtl.patch`` and ``eco/bench.patch``.

- The fix used seven gates of the spare group nearest the slice's ring node, five as they are and
  the AO22 and OA22 as AND2 gates with inputs left on their ties. No cell was added, removed,
  resized or moved, and 17 nets changed, routed on M2 and M3 with every other net held (run
  record Release 1.4 metal-only fix).
- The masks that changed were V1, M2, V2 and M3. The top kept its 1.3 layout on every layer and
  took the new slice GDS and views.

One ``make signoff`` ran in a fresh clone of ``78215fb`` with an empty build folder and the lock
beside it (99 minutes, 14 cores for sign-off). It rebuilt the 1.3 levels, checked them against
the digests of the released 1.3 layouts in all 467 items, ran their whole sign-off and own
checks, then made the fix and ran the whole sign-off of both 1.4 levels and the own checks on
their layouts. ``make handoff`` and ``signoff run --release`` on both 1.4 levels followed in the
same clone.

Signed off in release 1.4: nothing. Both levels were open on 'tool:' rows alone, and every other
check passed:

- ``evr_slice_eco``, SIGNOFF OPEN on the frozen check's M1 item (28 checks pass). The command
  counts each new or removed V1 as a change of M1, since a via's record has a landing on M1, so
  a fix with spare gates fails it however the mask stands. It read 16 changes, all V1s, and the
  flat merged M1, M4, V4 and M5 of the 1.4 slice GDS equalled 1.3's (``make eco-masks``).
- ``evr_top_eco``, SIGNOFF OPEN on static IR drop (4.77% and 5.64% by the command's model, 1.45%
  and 1.60% by our spread analysis, 1.73% and 1.87% with the slice's own drop) and on the levels
  item, which takes the slice's run as passed only if it says PASS (28 checks pass).
- The release 1.3 levels kept their verdicts in the same run, and ``signoff run --release``
  failed both 1.4 levels on their open items alone.

Timing, clocks, drop, power and the benches' figures were those of release 1.3. The four mutants
of release 1.3 survived, and the top bench's twelve runs took 76 s against the 40 s guide.

Later commits up to ``fd00e1c`` change only documents and run records. Release 1.5 lays both
levels out again from the patched sources, so its build no longer includes the ECO stages, which
stay in ``eco/metal_fix.mk`` with the configurations ``evr_slice_eco`` and ``evr_top_eco`` and
the base digests, and run at ``78215fb``.

Release 1.3
-----------

Release 1.3 is commit ``09e8dae``. Its RTL and benches are release 1.2's patched sources, folded
into ``rtl/`` and ``tb/`` and held by the lock. The benches keep every round of release 1.2 and
add tests for release 1.1's surviving mutants (run record Tests for the surviving mutants). The
patches, the ECO stages and the ECO configurations of release 1.2 were retired, so its ``make
signoff`` builds and signs off ``evr_slice`` and ``evr_top`` alone, with the locked limits of
releases 1.1 and 1.2 (plan, section Release 1.3; design review R34 to R36).

- Spare cells: each level has groups of 15 cells (twelve gates, a scan flop and two tie cells),
  every gate input tied and every gate output open, placed so that every site where the level's
  logic may stand lies within 25 um of a group. The slice has 21 groups (315 cells, 1.5% of its
  21,089 synthesized cells) and the top 19 (285 cells, 2.4% of its 11,827), with a spread of
  24.46 um and 24.85 um (run record Release 1.3 spares and decap). The top's share is above the
  plan's 1 to 2%, since the merge-node fences leave the groups only part of its strip and the
  spread sets their number.
- Decap: the finish stage fills the free sites with the kit's decap cells, widest first, and
  closes the gaps with fillers: 37,220 cells of 8,844.8 um2 (96.2% of the free sites) in the
  slice, 40,696 cells of 10,915.8 um2 (97.8%) at the top. Decap has no Liberty, so no timing,
  power or drop figure counts it.

One ``make signoff`` ran in a fresh clone of ``09e8dae`` with an empty build folder and the lock
beside it (46 minutes, 14 cores for sign-off). It rebuilt both levels from the sources, ran their
whole sign-off and then the own checks. ``make handoff`` and ``signoff run --release`` on both
levels followed in the same clone (run record Release 1.3 spares and decap).

Signed off in release 1.3: the slice, ``evr_slice``, SIGNOFF PASS (28 checks; SIGNOFF PASS with
29 checks, the record check included, in its release run).

Not signed off: the top, ``evr_top``, SIGNOFF OPEN on one item, static IR drop, under its 'tool:'
row ``evr_top:ir`` in ``signoff/pending``. Its other 28 checks pass. The command's model reads
4.77% on VDD and 5.64% on VSS against 2.0%. Our spread analysis of the same layout reads 1.45%
and 1.60%, and 1.73% and 1.87% with the slice's own drop against 2.5%. A release run does not
accept an open item, so ``signoff run --release`` fails the top on that item alone (its other 29
checks pass, the record check included). The top bench's twelve runs took 66 s in the release
run against the 40 s guide. Four mutants of the command's draw survive, because no output at the
ports differs with them (run record Tests for the surviving mutants).

Later commits up to ``70ece28`` change only documents and run records. ``rtl/`` and ``tb/``
still hold release 1.3's sources, and ``09e8dae`` rebuilds release 1.3 alone.

Release 1.2
-----------

Release 1.2 is commit ``60dd989``. It adds broadcast writes of the filter settings: addresses
0x40 to 0x42 are write-only aliases of ``CONTROL``, ``REFRACTORY`` and ``ACTIVITY_WINDOW``, which
every slice takes whatever the hop count, so software sets the eight slices' registers with
three ring packets instead of 24 (interface specification, sections Broadcast writes, and
Broadcasts and resets; design review R31 to R33). It is a functional ECO on the release 1.1
layouts (plan, section Release 1.2):

- Kept: release 1.1's RTL and benches (``rtl/``, ``tb/``, held by the lock) and its build
  stages, constraints and settings, so that ``make`` rebuilds the 1.1 databases. The slice keeps
  its placement, clock tree, pins, pin order, outline and ports. The top keeps its netlist,
  placement, clock tree, pins, pin order, outline, ports, base layers and the wires of every
  layer.
- Changed: the patches in ``eco/`` (the ring link's write select behind a parameter that the
  top's node leaves off, the slice node's period rule on 0x41, the reference model and seven new
  rounds in each bench), applied to a copy under ``build/eco``. The slice's ECO stage copied the
  cones of the 23 changed endpoints into the 1.1 routed slice: 38 cells added, 32 removed, none
  resized or moved, 131 nets rerouted. The cone counted in the 1.1 netlist before the ECO was 32
  replaced gates (79 cells of fan-in), so the target stayed at 40 cells. The top took the new
  slice's views and GDS, whose abstract equals 1.1's (run record Release 1.2 ECO, with the
  slice's picture ``runs/evr_slice_eco.png`` and the ECO's cells marked in
  ``runs/evr_slice_eco_zoom.png``).

One ``make signoff`` ran in a fresh clone of ``60dd989`` with an empty build folder and the
specification's lock beside it (188 minutes, 13 cores for sign-off). It rebuilt both release 1.1
levels, whose layouts equal release 1.1's, ran their whole sign-off and the own checks, then the
ECO of both levels, their whole sign-off and the own checks on the ECO's layouts, all of which
passed (run record Release 1.2). ``make handoff`` and ``signoff run --release`` on both ECO
configurations followed in the same clone.

Signed off in release 1.2: the slice's ECO, ``evr_slice_eco``, SIGNOFF PASS (29 checks; 30 in
its release run, whose record check passes too). The release 1.1 slice keeps SIGNOFF PASS (28
checks, the lock included).

Not signed off: the top's ECO, ``evr_top_eco``, SIGNOFF OPEN on one item, static IR drop, under
its 'tool:' row in ``signoff/pending``, as for the release 1.1 top (which keeps SIGNOFF OPEN, 28
checks pass). Its other 29 checks pass, the frozen check among them. The command's model reads
4.79% on VDD and 5.66% on VSS against 2.0%. Our spread analysis of the same layout reads 1.46%
and 1.60%, and 1.84% and 1.87% with the slice's own drop against 2.5%. A release run does not
accept an open item, so ``signoff run --release`` fails the top's ECO on that item alone (30
checks pass).

The top's final layout goes to sign-off as a database written from its DEF: the DEF equals the
frozen start byte for byte, which the frozen check refuses as a misnamed start (run record
Release 1.2 ECO). The top bench's twelve runs take 80 s against the 40 s guide. The top ECO's
``[frozen]`` table gives "test" as its reason, a placeholder that the release kept (run record
Release 1.2 ECO, section Known defect).

Later commits up to ``b48e36c`` change only documents, run records, the pending row's wording
and the figures that the release run recorded in ``runs/signoff.csv``, and no source, patch,
script or constraint of the build. Release 1.3 then folded the patches into ``rtl/`` and
``tb/`` and retired ``eco/``, the ECO stages and both ECO configurations. They stand in
``60dd989``, whose ``make signoff`` rebuilds release 1.2. Its lock check compares ``rtl/`` and
``tb/`` with the lock beside the clone, which must be that of release 1.2 (the release 1.1
sources).

Release 1.1
-----------

Release 1.1 is commit ``4b78b54``. It closes the strip-edge deviation of release 1.0 (design
review R7): an event in a slice's edge tile is checked against the neighboring slice's edge
tile, as an unsliced filter checks it. The plan, the interface specification and the design
review (R26 to R30) give the mirrors, the links and their timing. The RTL freeze is
``cc1c4e4``.

One ``make signoff`` ran in a fresh clone of ``4b78b54`` with an empty build folder. It built
both levels from the sources, ran each level's whole sign-off and then the own checks (run record
Release 1.1 closure, with the verdict lines). ``make handoff`` and ``signoff run --release`` on
both levels followed in the same clone. The hand-off set had every SPEF equal to sign-off's. The
release runs gave SIGNOFF PASS for the slice (28 checks), and for the top SIGNOFF FAIL on its
'tool:' drop item alone (28 checks pass), which a release run does not accept as open.

Later commits change only documents, run records and the wording of the pending row, which
quotes that run's lines, and no source, script or constraint of the build.

Signed off in release 1.1: the slice, ``evr_slice``, SIGNOFF PASS (27 checks).

Not signed off: the top, ``evr_top``, SIGNOFF OPEN on one item, static IR drop, under its
'tool:' row in ``signoff/pending``. Every other check of its whole run passes (27), placement
legality included, which the command could not judge in release 1.0. The command counts each
slice with the power of its own run but feeds that current into the slice's 0.12 um M5 supply
pins at one point, mid-slice, so the M6 crossings nearest that point carry each pin's whole
current: 4.79% on VDD and 5.66% on VSS against 2.0%. Our analysis of the same layout, bumps and
powers spreads the current along the pins as the slice's grid draws it: 1.46% and 1.60%
(``make check-ir-top``), and 1.84% and 1.87% with the slice's own drop against 2.5% (``make
check-ir-total``; run record Top grid and static drop). A release run does not accept an open
item, so ``signoff run --release`` fails the top on it.

Also short of a guide: the top bench's twelve runs take 64 to 70 s against the sign-off
command's guide of 40 s, which the stall run's timestamp wrap and the quiet time at the start of
each run rule out without dropping a round (plan, section Verification; run record Top bench run
time).

Release 1.0
-----------

Release 1.0 is commit ``49caed4``, the commit of its ``make signoff`` run. Later commits up to
``bd16ea6`` change only documents, run records, the wording of the two pending rows (which quote
that run's lines) and the packages that CI installs, and no source, script or constraint of the
build. After that run, ``make handoff`` built both hand-off sets, and ``signoff run --release``
gave SIGNOFF PASS for the slice (28 checks) and SIGNOFF FAIL for the top on its two 'tool:'
items, which a release run does not accept as open (run record Release 1.0).

Signed off in release 1.0: the slice, ``evr_slice`` (SIGNOFF PASS, 27 checks). Release 1.0
checks no neighbor across a strip edge (design review R7), which release 1.1 adds.

Not signed off: the top, ``evr_top``, whose whole run passes every check but two, each a fault
of the sign-off command, listed in ``signoff/pending`` with a reason that starts with 'tool:'.
Static IR drop stays open in release 1.1, and placement legality is closed there:

- Static IR drop. The command counts each slice with its own run's power but feeds that current
  into the slice's 0.12 um M5 supply pins at one point, mid-slice, so the M6 crossings nearest
  that point carry each pin's whole current. The slice's own grid draws it along the whole pin.
  Our analysis of the same layout, bumps and powers spreads the current along the pins (``make
  check-ir-top``, and ``make check-ir-total`` with the slice's share; run record Top grid and
  static drop).
- Placement legality. The command's ``check_placement`` stopped on a vector range error where
  the rows stop under the slices and go on in the band above them, and gave no verdict. Its grid
  keeps one entry per row height and one for a gap of any size, yet finds a cell's entry from
  its height. Release 1.1 adds a row at every height in the channels and beside the slices,
  under hard placement blockages, after the fill, and the check passes (run record Top placement
  check: rows at every height).

Hand-off (``make handoff``, one folder a level under ``build/handoff``): the merged GDS, the LEF
abstract, Liberty at SS, TT and FF, the netlist, SPEF at the max-RC and min-RC extraction
corners, a stand-alone SDC for each mode (``func``, ``shift``) read back against sign-off, the
pin order, the memory mapping note and a manifest of sizes, checksums, commit and runs. The
views that carry SRAM timing or power rest on the SRAMs' typical-only models and are estimates
(integration notes). Since release 1.1 the SPEF files are sign-off's own extraction, and ``make
handoff`` fails if they differ from it. The SDC read-back sets each mode's slack beside
sign-off's (run record Hand-off views and their read-back).

Targets and results
-------------------

The 1.3 column comes from the one ``make signoff`` run of release 1.3 in a fresh clone of commit
``09e8dae`` (whole runs of both levels with ``--record``, then the own checks on the same
layouts). The README gives release 1.4's targets beside release 1.5's. The 1.2 column comes from the one ``make
signoff`` run of release 1.2 in a fresh clone of commit ``60dd989`` (the ECO's whole runs and own
checks). The 1.1 column comes from the one ``make
signoff`` run of release 1.1 in a fresh clone of commit ``4b78b54`` (whole runs of both levels
with ``--record``, then the own checks on the same layouts). The 1.0 column comes from one
``make signoff`` run in a fresh clone of commit ``49caed4``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 17 17 17 15 12

   * - target
     - specification
     - release 1.3
     - release 1.2
     - release 1.1
     - release 1.0
     - run
   * - core clock at SS, 0.63 V, 100 C
     - 1.176 ns
     - slice +64.7 ps setup, +12.3 ps hold at FF; top +116.9 ps, +11.8 ps; flat +56.82 ps
       setup, +12.11 ps hold at FF
     - slice +48.4 ps setup, +11.7 ps hold at FF; top +119.2 ps, +12.7 ps; flat +55.25 ps
       setup, +12.58 ps hold at FF
     - slice +48.4 ps setup, +11.7 ps hold at FF; top +119.2 ps, +12.7 ps; flat +55.25 ps
       setup, +12.58 ps hold at FF
     - slice +131.5 ps setup, +10.2 ps hold at FF; top +100.4 ps, +9.2 ps; flat +87.8 ps,
       +10.4 ps
     - whole runs; own flat timing
   * - edge links, worst pair
     - met at SS and FF
     - setup +533.12 ps at SS (slices 3 to 4); hold +113.64 ps at FF (4 to 3), +296.47 ps at SS
       (4 to 3)
     - setup +462.68 ps at SS (slices 2 to 1); hold +130.51 ps at FF (4 to 3), +330.57 ps at SS
       (1 to 2)
     - setup +462.68 ps at SS (slices 2 to 1); hold +130.51 ps at FF (4 to 3), +330.57 ps at SS
       (1 to 2)
     - no links
     - own flat timing
   * - clock insertion to any flop
     - at most 595 ps
     - 523.5 ps at SS, 351.8 ps at FF
     - 496.6 ps at SS, 345.3 ps at FF
     - 496.6 ps at SS, 345.3 ps at FF
     - 470.3 ps, 322.1 ps
     - own flat clock check
   * - core-domain skew
     - at most 100 ps
     - 61.0 ps at SS, 42.0 ps at FF
     - 63.7 ps at SS, 55.5 ps at FF
     - 63.7 ps at SS, 55.5 ps at FF
     - 51.9 ps, 43.9 ps
     - own flat clock check
   * - cells, eight slices and top
     - about 177,000
     - 180,539 synthesized (8 x 21,089 + 11,827), and 2,805 (8 x 315 + 285) spare cells
     - 180,891: release 1.1's 180,843 with 38 cells added and 32 removed a slice
     - 180,843 synthesized (8 x 21,129 + 11,811)
     - 123,418 (8 x 13,951 + 11,810)
     - synthesis
   * - SRAMs
     - 96
     - 96
     - 96
     - 96 (12 per slice)
     - 96
     - synthesis
   * - filter decision after row capture
     - at most 7 cycles
     - 6
     - 6
     - 6
     - 6
     - slice bench, ``test=latency``
   * - slice filter rate
     - 500 half-rows per 1,000 cycles
     - 500
     - 500
     - 500
     - 500
     - slice bench, ``test=full_rate``
   * - storm output rate
     - 1,000 events per 1,000 cycles
     - 1,000
     - 1,000
     - 1,000
     - 1,000
     - top bench, ``test=workload``
   * - events lost in the storm
     - 0
     - 0
     - 0
     - 0
     - 0
     - top bench, ``test=workload``
   * - slice utilization
     - 53%
     - 53.36% routed, 53.50% with the spare groups
     - 53.43% routed
     - 53.43% routed
     - 52.90%
     - own floorplan check
   * - slice outline
     - at most 23,359 um2 (19,237 in 1.0)
     - 23,358 um2, unchanged
     - 23,358 um2, unchanged
     - 63.612 x 367.20 um, 23,358 um2
     - 19,099 um2
     - slice whole run (``die_area_um2``)
   * - die outline
     - at most 217,408 um2 (181,961 in 1.0)
     - 217,408 um2, unchanged
     - 217,408 um2, unchanged
     - 547.02 x 397.44 um, 217,408 um2
     - 180,779 um2
     - top whole run (``die_area_um2``)
   * - channels between slices
     - at most 10 um
     - 5.08 um
     - 5.08 um
     - 5.08 um
     - 5.08 um
     - own floorplan check
   * - static IR drop, slice
     - 0.5%
     - 0.27% VDD, 0.27% VSS (estimate)
     - 0.38% VDD, 0.27% VSS (estimate)
     - 0.38% VDD, 0.27% VSS (estimate: typical-only SRAM views)
     - 0.43% VDD, 0.41% VSS
     - slice whole run
   * - static IR drop, top
     - 2.0%
     - own analysis 1.45% VDD, 1.60% VSS; the command's model 4.77% and 5.64% (open, 'tool:')
     - own analysis 1.46% VDD, 1.60% VSS; the command's model 4.79% and 5.66% (open, 'tool:')
     - own analysis 1.46% VDD, 1.60% VSS; the command's model 4.79% and 5.66% (open, 'tool:')
     - own 1.80% and 1.52%; command's model 5.29% and 5.90%
     - own ``check-ir-top``, top whole run
   * - static IR drop, both levels
     - 2.5%
     - 1.73% VDD, 1.87% VSS
     - 1.84% VDD, 1.87% VSS
     - 1.84% VDD, 1.87% VSS
     - 2.23% VDD, 1.93% VSS
     - own ``check-ir-total``
   * - power
     -
     - slice 54.7 mW (full-rate run), die 441.3 mW
     - slice 54.5 mW (full-rate run), die 439.5 mW
     - slice 54.7 mW, die 441.3 mW
     - slice 50.3 mW (first bench run), die 405.8 mW
     - whole runs
   * - SLVT share of cells
     - at most 25%
     - 1.91% over both levels
     - 1.75% over both levels
     - 1.75% over both levels
     - 1.20%
     - own SLVT check
   * - mutants caught
     - 85% of 30, 70% of 20
     - slice 28/30 and 20/20, top 29/30 and 19/20
     - slice 28/30 and 19/20, top 29/30 and 17/20 (benches with the new rounds)
     - slice 28/30 and 19/20, top 29/30 and 17/20
     - slice 27/30 and 19/20, top 29/30 and 17/20
     - whole runs
   * - coverage, lines and branches
     - 90%
     - slice 99.6% and 99.5%, top 99.7% and 99.6%
     - slice 99.6% and 99.5%, top 99.7% and 99.6%
     - slice 99.6% and 99.5%, top 99.7% and 99.6%
     - slice 99.6% and 99.5%, top 99.7% and 99.6%
     - whole runs
   * - sign-off
     - SIGNOFF PASS at both levels
     - slice PASS (28 checks); top OPEN on its 'tool:' item, static IR drop (28 pass)
     - ECO slice PASS (29 checks); ECO top OPEN on its 'tool:' item, static IR drop (29 pass);
       1.1 levels keep their verdicts
     - slice PASS (27 checks); top OPEN on its 'tool:' item, static IR drop (27 pass)
     - slice PASS; top OPEN on two 'tool:' items
     - whole runs
