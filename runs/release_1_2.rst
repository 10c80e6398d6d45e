Release 1.2
===========

Release 1.2 is commit ``60dd989``: the broadcast aliases as a functional ECO on the release 1.1
layouts (run record Release 1.2 ECO). ``make signoff`` ran once in a fresh clone of that commit
with an empty build folder and the specification's lock beside it, with 13 cores for sign-off.
It rebuilt both release 1.1 levels from the sources, ran their whole sign-off and the own checks,
then the ECO of both levels, their whole sign-off and the own checks on the ECO's layouts.

Release 1.1 levels
------------------

The lock check now applies. The 1.1 levels keep their verdicts, each with one check more than in
release 1.1's run, the lock:

.. code-block:: text

   SIGNOFF PASS evr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN evr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Both levels' layouts equal release 1.1's: the rebuilt final DEFs have the checksums of release
1.1's run.

ECO levels
----------

.. code-block:: text

   eco: 38 cells added, 32 removed
   eco: 648 fill cells removed
   eco: 98 nets routed again
   eco: 638 fill cells added
   PASS  frozen       7 of 7 items passed, 284 s
           note: placement: frozen.except allows 32 changes
   SIGNOFF PASS evr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1051 s
           fail drop/VDD: 4.7914 % (at most 2), 33.5 mV at u_slice_1 (102.156, 209.52) [open: tool: ...]
           fail drop/VSS: 5.6596 % (at most 2), 39.6 mV at u_slice_2 (170.652, 209.52) [open: tool: ...]
   SIGNOFF OPEN evr_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The top's frozen check passed its 25 items with no change (netlist, placement, clock tree, pins,
pin order, outline, ports, base layers and the wires of M1 to M9 and V1 to V8), and its levels
check found the slice ECO's passing run on the new slice GDS. The reason in the top
configuration's ``[frozen]`` table reads "test", a placeholder (run record Release 1.2 ECO,
section Known defect).

=====================================  =========================  =========================
figure                                 ``evr_slice_eco``          ``evr_top_eco``
=====================================  =========================  =========================
cells added, removed, resized, moved   38, 32, 0, 0 (goal 40, 0)  0, 0, 0, 0 (goal 0, 0)
nets rerouted                          131                        0
setup at SS, hold at FF                +48.4 ps, +11.7 ps         +119.2 ps, +12.7 ps
power                                  54.7 mW                    441.3 mW
static drop, VDD and VSS               0.38%, 0.27%               4.79%, 5.66% (open)
mutants caught                         28/30, 19/20               29/30, 17/20
coverage, lines and branches           99.64%, 99.53%             99.71%, 99.63%
=====================================  =========================  =========================

Release 1.1's mutant scores were slice 28/30 and 19/20, top 29/30 and 17/20, with the same
survivors. ``make signoff`` took 188 minutes and ended with exit status 0: every own check passed
on both sets of layouts. On the ECO's layouts:

.. code-block:: text

   PASS setup_design: func slow design, worst slack 55.25 ps
   PASS hold_design: func fast design, worst slack 12.58 ps
   PASS setup_link_2_to_1: func slow link 2 to 1, worst slack 462.68 ps
   PASS hold_link_4_to_3: func fast link 4 to 3, worst slack 130.51 ps
   PASS insertion_clk: slow clk 496.6 ps at u_slice_3/u_event_fifo.g_entry[16].entry[82]$_SDFF_PP0_/CLK, limit 595 ps
   PASS skew_clk: slow clk 63.7 ps over top and slices, ..., limit 100 ps
   PASS insertion_clk: fast clk 345.3 ps at ..., limit 595 ps
   PASS skew_clk: fast clk 55.5 ps over top and slices, ..., limit 100 ps
   PASS ir_VDD: 1.46 % (at most 2.0), 10.2 mV at u_slice_7 (514.2840, 209.5200)
   PASS ir_VSS: 1.60 % (at most 2.0), 11.2 mV at u_slice_0 (33.2760, 209.5200)
   PASS ir_VDD: slice 0.376% + top 1.459% = 1.835%, limit 2.5% (...)
   PASS ir_VSS: slice 0.266% + top 1.601% = 1.867%, limit 2.5% (...)
   PASS slvt_flat: flat: 3853 of 219681 cells SLVT (1.75%), 6922 LVT, 208906 RVT, limit 25%

Scan flush (7,529 flops a slice, 64,461 at the top), the four-state reset runs, the floorplan
rules (slice utilization 53.43%, channels 5.076 um), the top's pin order and the monitors in all
24 bench runs of the ECO's benches passed as well. Hold on the links at SS is +330.57 ps at
worst (slices 1 to 2).

Hand-off and release runs
-------------------------

``make handoff`` built the hand-off set of release 1.2 from the ECO's layouts and whole runs in
5 minutes, and ``make handoff-check-fail`` rejected each of its six bad inputs (a machine path, a
sourced file, a moved link pin, two swapped and one moved top row pin, a raised SPEF net).

.. code-block:: text

   handoff: 96 link pins on their side edges and in the pin order
   handoff: 2080 row pins on the top edge, in the row order and where the pin order puts them
   parasitics: evr_slice max RC 26405 nets 41.294 pF, the same as sign-off's SS (26405 nets 41.294 pF)
   parasitics: evr_top max RC 20498 nets 67.053 pF, the same as sign-off's SS (20498 nets 67.053 pF)

Read-back of the hand-off SDC and SPEF in a fresh timer session, against sign-off's items (ps):

=====  =====  =====================  ========  =========  ==========
level  mode   check                  sign-off  read-back  difference
=====  =====  =====================  ========  =========  ==========
slice  func   setup at SS, max RC    +48.4     +48.4      0.0
slice  func   hold at FF, min RC     +11.7     +11.7      0.0
slice  shift  setup at SS, max RC    +246.9    +246.9     0.0
slice  shift  hold at FF, min RC     +11.7     +15.3      +3.7
top    func   setup at SS, max RC    +119.2    +119.2     0.0
top    func   hold at FF, min RC     +12.7     +12.7      0.0
top    shift  setup at SS, max RC    +373.4    +373.4     0.0
top    shift  hold at FF, min RC     +12.7     +14.2      +1.5
=====  =====  =====================  ========  =========  ==========

The slice's func setup now agrees with sign-off, as the reference pins come from a session that
holds one corner (2.1 ps under in release 1.1). Shift hold still reads higher at both levels,
because the kit's clock-gate views leave the flops behind the gates untimed in shift (integration
notes, Hand-off views). At the top that gap grew from 0.5 to 1.5 ps: the ring port's new
reference pin moved a ``ring_in_data[6]`` path from 13.2 to 14.3 ps, and the worst path the
read-back sees is now ``u_time_base.time_copy[110]`` to ``[111]`` at +14.2 ps.

``signoff run --release`` on the slice's ECO passed every check, the record check against the
figures that the release run wrote included:

.. code-block:: text

   SIGNOFF PASS evr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run --release`` on the top's ECO passed every check but its 'tool:' drop item, which a
release run does not accept as open, so its verdict is FAIL on that item alone:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.7914 % (at most 2), 33.5 mV at u_slice_1 (102.156, 209.52)
           fail drop/VSS: 5.6596 % (at most 2), 39.6 mV at u_slice_2 (170.652, 209.52)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL evr_top_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

CI
--

CI ran ``.ci/run`` with an empty HOME on fresh clones, with the ECO configurations' lock, design,
bench, mutant and coverage checks and the release 1.1 levels' lock and design checks:

==============================  ==================================  ===========  ======
clone                           machine                             time         exit
==============================  ==================================  ===========  ======
``60dd989``                     beside the release run              24.4 min     0
``03574b9``                     beside the top's release run         21.7 min     0
``cdbb9e1``                     alone                               15.9 min     0
==============================  ==================================  ===========  ======

The clones had no lock beside them, so the lock checks did not apply there, as in CI.

What failed or went unchecked
-----------------------------

- A first ``make signoff`` in a clone of ``8c7bdc2`` was stopped during its first whole run.
  The own drop analysis of the ECO top judged the top's sign-off report against the top's DEF,
  which that run does not read (it reads the database written from the DEF), so
  ``own-checks-eco`` would have failed. The analysis now judges the report against the database,
  and the release run started again from ``60dd989``.
- The hand-off and the slice's release run were started by a script that took a line of the
  make log for the end of ``make signoff``. ``make handoff`` then ran before the top's ECO run
  had written its report and failed on the missing report, and the slice's release run ran
  beside the top's ECO whole run rather than after it. Both were made again after ``make
  signoff`` had ended, the hand-off in full; the slice's release run judges files that the top's
  run does not write, and was kept.
- CI passed on every clone; alone it took 15.9 minutes, beside the sign-off runs up to 24.4
  (section CI).
- The top bench stays over the 40 s guide (80 s).
- ``evr_top:ir`` and ``evr_top_eco:ir`` stay open under their 'tool:' rows, with their
  stand-ins.
- Not run: a render of the documents.
