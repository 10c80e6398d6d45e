Release 1.1 closure
===================

The first pass of release 1.1 left both levels open on their outline goals, which were release
1.0's, and the top on two items that the sign-off command could not judge. The specification's
goals are now derived from the 1.1 netlist by the same rule as in release 1.0: at most
23,359 um2 for the slice and 217,408 um2 for the top. This record follows the runs that closed
both levels before the release run (run record Release 1.0 gives the procedure, and section
Release run below the result). Figures are at SS for setup and FF for hold.

Slice
-----

The slice's layout is that of the first pass (RTL freeze ``cc1c4e4``, layouts from ``f487fdc``).
Its whole run with the new limits passed every check, and failed only because the pending row of
its outline goal was still listed:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row evr_slice:goals:die_area_um2: remove the row
   SIGNOFF FAIL evr_slice (not signed off): 28 passed; failed: goals; ...

``die_area_um2`` is 23,358 um2 against 23,359. Both goal rows left ``signoff/pending``. The other
figures were those of the first pass: setup +48.4 ps, hold +11.7 ps, 54.7 mW.

Top placement check
-------------------

Sign-off's placement legality item now gives its verdict and passes, with a row at every height
from the strip to the port band (run record Top placement check: rows at every height). Its
'tool:' row left ``signoff/pending``.

Clock budgets and the row-bus bound
-----------------------------------

By its own estimate after the tree was built, the top's tree missed two stage budgets of the plan
(spread 32 ps against 30 ps at the slice pins, insertion 569 ps against 520 ps). Those were
figures of placed wires before routing, set against release 1.0's routed figures. At the route
stage, on extracted wires, the spread was 28.4 ps and the insertion 531.8 ps, still over 520 ps.

The 520 ps rested on 220 ps for a slice's own tree, which was release 1.0's slice. The taller
slice of release 1.1 reaches its registers 223 to 251 ps after its pin (sink latencies of the
slice's whole run at SS). We derived the budgets again from the measured tree instead of
rebuilding it, since the flat figures stay inside the block's limits: 260 ps for the slice
stage and 560 ps for the whole domain, 35 ps inside the 595 ps limit (plan, section Clock).

The same 220 ps set the bound on the row buses at the top (1000 - 220 = 780 ps against the
slices' views, which count a pin up to its first flop less the slice's own insertion). The row
request synchronizers see 237 to 241 ps of slice insertion, so 780 ps let the port-to-flop
delay reach about 1,020 ps. The bound is now 1000 - 260 = 740 ps. The row paths keep over
800 ps of slack against it. The netlist of synthesis did not change, and the top's layout was
rebuilt from the floorplan on.

=================================  =====================  =====================  =======
top, route stage (SS)              first pass (780 ps)    rebuilt (740 ps)       budget
=================================  =====================  =====================  =======
slice pins and taps                259.6 to 288.0 ps      266.8 to 289.0 ps      300 ps
spread over pins and taps          28.4 ps                22.2 ps                30 ps
core domain insertion              531.8 ps               532.9 ps               560 ps
core domain skew                   69.3 ps                65.9 ps                90 ps
sign-off setup, whole run          +91.3 ps               +119.2 ps              
=================================  =====================  =====================  =======

Top whole run before the release
--------------------------------

The rebuilt top was run whole in a second checkout of the same commit, whose build folder took
copies of the slice's synthesis, layout and whole run. Every check passed but one, and two
figures were wrong for the same reason:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 134 s
   PASS  drc          3 of 3 items passed, 4504 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail evr_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL evr_top (not signed off): 28 passed; failed: levels; ...

The finish stage's script had changed (the rows), so that checkout ran the slice's finish stage
again. Its DEF came out the same, but its merged GDS carries the time it was written, so the
copied slice run no longer matched the slice's GDS. The top's power check then took the slices
at their Liberty views alone (3.43 mW in all, against 441.3 mW), and the static drop check
passed on that current (0.42% and 0.50%), which says nothing about the block. The release run
builds and judges both levels in one folder. Setup was +119.2 ps and hold +12.7 ps at the top,
and DRC passed on 440 windows.

Own checks on the rebuilt top, in the same checkout: flat setup +55.25 ps at SS and hold
+12.58 ps at FF, floorplan rules, pins, SLVT share and scan chains pass. The top's drop analysis
failed there for want of the top's whole-run report, which did not exist yet:

.. code-block:: text

   FAIL ir_top: [Errno 2] No such file or directory: 'build/signoff/evr_top/report.json'

Top bench and hand-off
----------------------

The top bench's twelve runs went from 75 s to 65 s (run record Top bench run time). The hand-off
parasitics are now sign-off's own extraction, and the read-back sets each slack beside sign-off's
(run record Hand-off views and their read-back).

First release run
-----------------

``make signoff`` ran in a fresh clone of commit ``3a0754a`` with an empty build folder, in 84
minutes with 14 cores for sign-off. Both whole runs gave the verdicts that the release needs:

.. code-block:: text

   SIGNOFF PASS evr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1044 s
           fail drop/VDD: 4.7916 % (at most 2), 33.5 mV at u_slice_1 (102.156, 209.52) [open: tool: ...]
           fail drop/VSS: 5.6596 % (at most 2), 39.6 mV at u_slice_2 (170.652, 209.52) [open: tool: ...]
   SIGNOFF OPEN evr_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The own checks then failed in two rounds of the top bench run with the scrub and status monitors:

.. code-block:: text

   ERROR: cycle 10568: EVENTS_OUT of node 0 reads 0c2e, expected 0c32
   evr_top_tb +test=order: failed, see  build/own-checks/monitors/evr_top_order.log
   ERROR: cycle 68347: EVENTS_OUT of node 0 reads 068e, expected 068f
   evr_top_tb +test=stall: failed, see  build/own-checks/monitors/evr_top_stall.log

The shorter drain of the top bench (run record Top bench run time) waited 100 cycles after the
last required event and then read ``EVENTS_OUT``. The interface specification makes a status
read exact only when the counters have stood still for 10 ``ring_clk`` cycles (section Status
crossing), about 170 core cycles, and optional half-rows that left late in the tail had not yet
reached the ring-side shadow. The sign-off command's bench runs passed by the timing of their
seeds. The drain now waits 11 ``ring_clk`` cycles more (commit ``4b78b54``). Both monitored rounds
then passed, and the release run was made again from that commit. Every other own check of the
first run passed, with the figures of the release run below.

Release run
-----------

``make signoff`` ran again in a fresh clone of commit ``4b78b54`` with an empty build folder, in
88 minutes with 13 cores for sign-off. It rebuilt both levels from the sources, ran each level's
whole sign-off with ``--record`` and then the own checks, all of which passed:

.. code-block:: text

   SIGNOFF PASS evr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1110 s
           fail drop/VDD: 4.7916 % (at most 2), 33.5 mV at u_slice_1 (102.156, 209.52) [open: tool: ...]
           fail drop/VSS: 5.6596 % (at most 2), 39.6 mV at u_slice_2 (170.652, 209.52) [open: tool: ...]
   SIGNOFF OPEN evr_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS: flat timing met in func at slow and fast
   PASS: flat clock tree within its limits at slow
   PASS ir_VDD: slice 0.376% + top 1.459% = 1.835%, limit 2.5% (slice from its sign-off report, top from the spread analysis)
   PASS ir_VSS: slice 0.266% + top 1.601% = 1.867%, limit 2.5% (slice from its sign-off report, top from the spread analysis)

The clone has no specification lock beside it, so the lock check did not apply. Its figures equal
those of the first release run, the bench time aside (70 s against 64 s).

=====================================  =========================  =========================
figure                                 slice                      top
=====================================  =========================  =========================
setup at SS, hold at FF                +48.4 ps, +11.7 ps         +119.2 ps, +12.7 ps
``die_area_um2`` (goal)                23,358 (23,359)            217,408 (217,408)
power                                  54.7 mW                    441.3 mW
static drop, VDD and VSS               0.38%, 0.27%               4.79%, 5.66% (open)
mutants caught                         28/30, 19/20               29/30, 17/20
coverage, lines and branches           99.6%, 99.5%               99.7%, 99.6%
bench runs together                    n/a                        70 s
=====================================  =========================  =========================

Own checks on the same layouts: flat setup +55.25 ps at SS and hold +12.58 ps at FF, worst link
setup +462.68 ps at SS (slices 2 to 1) and hold +130.51 ps at FF (4 to 3), flat insertion
496.6 ps and skew 63.7 ps at SS (345.3 ps and 55.5 ps at FF), own drop 1.46% and 1.60% at the top
and 1.84% and 1.87% in all, SLVT 1.75%, slice utilization 53.43%, channels 5.076 um, scan
chains, the four-state reset run and the monitors in all 24 bench rounds.

Hand-off and release runs
-------------------------

``make handoff`` then built both hand-off sets in the same clone in 4 minutes, and
``make handoff-check-fail`` rejected each of its four bad inputs. Every SPEF equals
sign-off's, the link pins stand on their edges, and the read-back agrees with sign-off to within
0.5 ps at the top (run record Hand-off views and their read-back):

.. code-block:: text

   handoff: 96 link pins on their side edges and in the pin order
   parasitics: evr_top max RC 20498 nets 67.053 pF, the same as sign-off's SS (20498 nets 67.053 pF)
   readback: evr_top func setup SS max RC +119.2 ps, sign-off setup/func/SS +119.2 ps, difference +0.0 ps
   readback: evr_top shift hold FF min RC +13.2 ps, sign-off hold/shift/FF +12.7 ps, difference +0.5 ps

``signoff run --release`` followed on each level, one at a time, each in its own output folder:

.. code-block:: text

   SIGNOFF PASS evr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL evr_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

A release run does not accept an open item, so the top's release run fails on its 'tool:' drop
item, as in release 1.0. The layout pictures in ``runs/`` are those of the release layouts.

Not checked
-----------

- The top bench stays over the 40 s guide.
- The top's whole run before the release counted the slices at 0 mW (section Top whole run
  before the release), so its power and drop figures do not count. The release run's do.

CI
--

A fresh clone of commit ``730c6fd`` ran ``.ci/run`` with an empty HOME in 15.6 minutes, exit 0
(lock, design, bench, mutants and coverage of both levels, the monitors and their bad inputs, the
slice's flow through global placement with its rule check, equivalence of the placed slice, and
the early runs of both levels).
