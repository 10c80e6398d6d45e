Release 1.3 spares and decap
============================

Release 1.3 rebuilds both levels from release 1.2's sources, folded into ``rtl/`` and ``tb/``,
with groups of spare cells and with decap in the free sites (plan, section Release 1.3). The
figures below come from the release run, one ``make signoff`` in a fresh clone of commit
``09e8dae`` with an empty build folder and the lock beside it, unless a line names another run.
The development build gave the same slice layout, since every stage repeats exactly.

Spare groups
------------

Placement makes the groups between its two global placements (``flow/spares.tcl``), and the
floorplan rule check measures them on the routed layouts (``make check-floorplan-final``).

==========================  ===============================  ===============================
figure                      slice                            top
==========================  ===============================  ===============================
groups                      21 (four in the mirror regions)  19
spare cells                 315                              285
share of the level's cells  1.5% of 21,089 synthesized                    2.4% of 11,827 synthesized
spread, farthest site       24.46 um, at (43.31, 184.27) um  24.85 um, at (545.35, 1.22) um
==========================  ===============================  ===============================

.. code-block:: text

   spares: 21 groups, 315 cells, 12091 sites sampled
   PASS spare_spread: 48364 sites every 0.54 um, the farthest at (43.31, 184.27) um lies 24.46 um from spare_06, limit 25.0 um
   PASS spare_ties: 588 gate and flop data inputs, 252 gate outputs, 21 flop clocks and scan enables, no faults
   PASS spare_regions: east_mirror holds spare_02 and spare_03, west_mirror holds spare_00 and spare_01, no faults
   PASS spare_spread: 44352 sites every 0.54 um, the farthest at (545.35, 1.22) um lies 24.85 um from spare_08, limit 25.0 um

The eight slices and the top hold 2,805 (8 x 315 + 285) spare cells beside the function's
180,539 synthesized (8 x 21,089 + 11,827). At the top the merge-node fences cover the whole leaf band and most of the
middle band, so groups stand only in the free parts of the middle and root bands, and the spread
sets their number: the top's share is above the plan's 1 to 2%. Its spread is 0.15 um inside the
limit, at the strip's lower right corner. The row-port band and the rows that the finish stage
adds beside the slices hold no logic and are left out of the spread (design review R36).

Each new rule item was seen to reject a broken copy of the routed slice (``make
check-floorplan-spares-fail`` and the four targets beside it, run in the development build on the
same layout):

.. code-block:: text

   FAIL spares: 21 groups, 300 spare cells, 1.05% of the level's 28516 cells, 1 fault: spare_01 has no cells
   FAIL spare_spread: 48364 sites every 0.54 um, the farthest at (62.37, 365.71) um lies 295.50 um from spare_00, limit 25.0 um
   FAIL spare_ties: ..., 1 fault: spare_00_nand2/A is on no net
   FAIL spare_ties: ..., 1 fault: spare_00_inv_0/Y drives _00001_ with 3 other pins
   FAIL spare_regions: ..., 15 faults: spare_00_and2 is no member of west_mirror, ...
   FAIL utilization: 54.00% of the core for cells, taps and SRAMs without the spare groups, 54.14% with them, target 52.5 to 53.5%

The spare flops sit on the core chains like any other flop. The scan flush runs shifted every
chain of the netlists: the slice's eight core chains hold 919 or 920 flops and its ring chain 192, 7,550 in all, and the top's full chains 7,867 to 7,876 and 1,663, 64,648 in all, each equal to its netlist's scan flop count (``PASS chain_cover: the chains hold all 64648 scan flops``).

Decap
-----

The finish stage offers the kit's decap cells, widest first, and then the fillers, in one call,
since a call must fill each gap whole. A first form with two calls stopped on a gap of five sites
(``DPL-0002 Could not fill gap of 5 sites``), which no decap fits.

The decap goes in after detailed routing. Signals start on M2, so the only M1 of a route is a
via's landing on its own cell's pin, and the decap's M1 meets no routed shape. Sign-off's DRC and
LVS passed on both levels with the decap in (``PASS drc 3 of 3 items passed`` and ``PASS lvs 7 of 7 items passed`` in both whole runs).

=======================  ========================  ========================
figure                   slice                     top
=======================  ========================  ========================
decap cells              37,220                    40,696
decap area               8,844.8 um2               10,915.8 um2
share of the free sites  96.2%                     97.8%
filler cells left        16,867 (352.0 um2)        11,802 (245.8 um2)
=======================  ========================  ========================

The kit gives decap no Liberty, so no timing, power or drop figure counts it, and no dynamic drop
analysis was run. A later functional ECO removes decap where it needs sites, as release 1.2
removed fill.

Utilization
-----------

The floorplan rule judges the function's cells, taps and SRAMs with the spare groups left out by
name, and prints the figure with them (design review R35).

=====================  ================  ================  ============
slice                  without spares    with spares       target
=====================  ================  ================  ============
placed (CI's check)    51.75%            51.88%            51.5 to 53.5%
routed                 53.36%            53.50%            52.5 to 53.5%
=====================  ================  ================  ============

Timing and clocks
-----------------

Release 1.2's figures come from its release run (run record Release 1.2).

=====================================  ============================  ============================
figure                                 release 1.2                   release 1.3
=====================================  ============================  ============================
slice setup at SS, hold at FF          +48.4 ps, +11.7 ps            +64.7 ps, +12.3 ps
top setup at SS, hold at FF            +119.2 ps, +12.7 ps           +116.9 ps, +11.8 ps
flat setup at SS, hold at FF           +55.25 ps, +12.58 ps          +56.82 ps, +12.11 ps
links, worst setup at SS               +462.68 ps (2 to 1)           +533.12 ps (3 to 4)
links, worst hold at FF and SS         +130.51 ps, +330.57 ps        +113.64 ps, +296.47 ps
clk insertion at SS and FF             496.6 ps, 345.3 ps            523.5 ps, 351.8 ps
clk skew at SS and FF                  63.7 ps, 55.5 ps              61.0 ps, 42.0 ps
slice static drop, VDD and VSS         0.38%, 0.27%                  0.27%, 0.27%
top drop, own analysis                 1.46%, 1.60%                  1.45%, 1.60%
both levels added                      1.84%, 1.87%                  1.73%, 1.87%
power, slice and die                   54.7 mW, 441.3 mW             54.5 mW, 439.5 mW
SLVT share over both levels            1.75%                         1.91%
=====================================  ============================  ============================

The insertion grew by 27 ps at SS with the rebuilt slice's tree (527.2 ps in the development
build before the mirror's tree cells moved), and stays 72 ps under its 595 ps limit. The cause
of the growth was not traced. The
top keeps its 'tool:' drop item open: the command's model reads 4.77% on VDD and 5.64% on VSS
(``fail drop/VDD: 4.7721 % (at most 2), 33.4 mV at u_slice_1 (102.156, 209.52)``), as in
releases 1.1 and 1.2.

Release run
-----------

The release sequence ran in a fresh clone of ``09e8dae`` with an empty build folder and the lock
beside it, each step once the one before had ended:

======================================  ==========  ==============================================
step                                    wall time   result
======================================  ==========  ==============================================
``make signoff SIGNOFF_CORES=14``       46.2 min    exit 0: slice SIGNOFF PASS (28 checks), top
                                                    SIGNOFF OPEN on ``ir`` alone (28 pass), every
                                                    own check PASS
``sha256sum -c`` of the RTL lock        under 1 s   29 of 29 files ``OK``, exit 0
``make handoff``                        2.4 min     exit 0, read-back in run record Hand-off views
``make handoff-check-fail``             4 s         exit 0, each of six bad copies rejected
``signoff run --release``, slice        12.4 min    SIGNOFF PASS, 29 checks
``signoff run --release``, top          27.2 min    SIGNOFF FAIL on ``ir`` alone, 29 checks pass
``make slice-routed-picture``           0.4 min     exit 0, both levels' pictures
``top-routed-picture``
======================================  ==========  ==============================================

.. code-block:: text

   SIGNOFF PASS evr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed, 491 s
           fail drop/VDD: 4.7721 % (at most 2), 33.4 mV at u_slice_1 (102.156, 209.52) [open: tool: ...]
           fail drop/VSS: 5.6367 % (at most 2), 39.5 mV at u_slice_2 (170.652, 209.52) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1626 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL evr_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

A release run does not accept an open item, so the top fails there on its 'tool:' drop item
alone; that item was tried again in this run with the sign-off command 1.6d and read as in
releases 1.1 and 1.2. Its other checks, the record check against the figures that ``make
signoff`` wrote included, pass.

An earlier run of the same sequence on the same commit, on the machine that the project used
before, took 98 minutes for ``make signoff`` and recorded the same figures. That machine was
replaced before its release runs had ended, and their logs were lost with it, so the whole
sequence ran again on the replacement. Its ``runs/signoff.csv`` equals the earlier run's line for
line, and the fill and decap counts, the spread and the read-back match, since every stage
repeats exactly.

CI
--

CI ran ``.ci/run`` with an empty HOME on a fresh clone of ``7399f2a`` (the release commit's
sources with this record's documents), alone on the machine: exit 0 in 12.5 minutes (748 s),
against a limit of 20. Both levels' design, bench, mutant and coverage checks passed (the lock
check is not applicable in CI, whose clone has no lock beside it), with the same survivors as the
release run: slice 20 and 29, top 2 and 104. The monitors rejected their bad inputs, and the
slice's flow to scan stitching, its floorplan and scan rule check, its equivalence check and the
early runs of both levels passed. A run of a clone of ``09e8dae`` beside the earlier machine's
release runs had taken 24.3 minutes.

Pictures
--------

Both levels' routed pictures come from the release run's layouts, with the spare groups marked
in cyan, highlight group 2 (``flow/picture.tcl`` highlighted 315 slice spare cells and
``flow/top_picture.tcl`` 285 top spare cells):

- ``runs/evr_slice_routed.png``: the slice, with its 21 groups over the channel, the mirror
  regions (shaded, two groups each) and the row and decision bands;
- ``runs/evr_top_routed.png``: the die, eight slices over the top's strip, whose groups are
  too small to see at this scale;
- ``runs/evr_top_strip.png``: the strip alone at the die's width, cells only, with the clock
  trunks and the top's 19 groups.

Failures met on the way
-----------------------

- The first whole run of the rebuilt slice failed its static drop: 0.68% on VDD and 0.67% on VSS
  against 0.5%, at two clock leaf buffers (``fail drop/VDD: 0.68386 % (at most 0.5), 4.79 mV at
  clkbuf_leaf_32_clk (21.276, 127.71)``). The tree's buffers join no group, so those that feed
  one mirror's clock gates were legalized at the edge of its region. Above the mirror band the
  rails there start at the SRAM halo, 4.2 um short of their first via stack. The cause is the
  placement of the tree cells: the grid is release 1.2's, on which the slice dropped 0.38%.
- As a first fix, every tree cell whose loads all lie in one region joined that region. Four
  leaf buffers then stood side by side on the region's top row and dropped as much (4.74 mV, run
  ``--only ir``). Each joined cell now also moves to the centre of its loads before the last
  legalization, and the worst point drops 1.92 mV (0.27%). The slice's setup slack fell from
  +80.5 to +55.6 ps in the flow's view, since the mirror's leaf buffers now stand among their
  gates and not beside the read path.
- The spare grid's first form, on 2.16 um samples and candidates 4.32 um apart aimed 2 um inside
  the limit, gave 25 slice and 23 top groups. Finer samples, a search radius 0.8 um inside the
  limit and a pass that drops every group whose sites another group reaches brought that to 21
  and 19.
- The top bench takes 66 s against the command's 40 s guide in the release run's ``make
  signoff`` (65 s in the top's release run, 69 s in CI; 84 s on the earlier machine beside other
  runs, 80 s in release 1.2). The ``status_age`` round adds about 1.5 s.

What was not checked
--------------------

- The floorplan rule reads the DEF, which does not carry dont_touch, so the gates' dont_touch is
  seen only in the flow's database.
- No metal-only fix was made on the new base, so the tie cut that the integration notes describe
  has not been tried.
- No dynamic drop analysis was run, and decap counts in no figure.
