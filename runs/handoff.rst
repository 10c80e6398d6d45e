Hand-off views and their read-back
==================================

Chip integration takes the block as a hard macro. ``make handoff`` assembles one folder for each
level, ``build/handoff/evr_slice`` and ``build/handoff/evr_top``, from the finished layouts in
``build/flow``, which it reads and does not rebuild. It was first written and tried on the
layouts of commit 4f001a9, run for release 1.0 in the fresh clone of commit 49caed4 (run record
Release 1.0). The changes below were made and tried on the first-pass layouts of release 1.1
(the top as built from f487fdc), whose figures the sections below quote, before they were
committed, so those manifests give the commit as ``dc2a15a...-dirty``. Section Release 1.1 gives
the hand-off of the release run.
It takes about 3 minutes with three sessions side by side.

Each folder holds the merged GDS, the LEF abstract, Liberty at SS, TT and FF, the netlist of the
views step, a SPEF for each extraction corner, an SDC for each mode, the pin order, the memory
mapping note and ``MANIFEST.txt``. The manifest gives each file's size, SHA-256, the commit and
the run that made it.

The hand-off fails when:

- a file names a path of this machine, or an SDC sources a file or reads the environment,
- a SPEF differs from the extraction that sign-off timed,
- sign-off's slack for a read-back cannot be found in the whole run's ``report.json``,
- a link pin of the slice's abstract is off its side edge or missing from its side of the pin
  order.

``make handoff-check-fail`` shows the folder check passing a clean copy and rejecting one with
the checkout's path planted in it, one with the source constraints, which source the sign-off
helper and read ``SIGNOFF_MODE``, and one with a link pin moved off its edge. It also shows the
parasitics comparison rejecting a slice SPEF with the first net's capacitance raised 1%:

.. code-block:: text

   handoff: build/handoff/bad/spef/evr_slice/evr_slice_max_rc.spef differs from sign-off's SS parasitics
   handoff-check-fail: build/handoff/bad/spef rejected as expected

Constraints
-----------

Each SDC is written in a session of its own from the final database. The session reads the
constraints as the flow does after the clock tree, with ``SIGNOFF_MODE`` set as sign-off sets it
and ``clock_tree_built`` set, and then writes them. Every port delay is then a number against
the register nearest the mean clock arrival (``-reference_pin``), and the modes' periods, case
analysis and ring budgets are resolved. The script takes the library off each
``set_driving_cell``, so the cell is found by name at any corner.

Parasitics
----------

Until this run the SPEF came from the router's own extraction of ``6_final.odb``, which gave 7%
more wire capacitance than sign-off's extraction. An integrator would have timed a block other
than the one signed off. We ran the router's extraction on the same exported DEF, LEF, cut
resistances and rules file as sign-off and got the same 74.811 pF at the top as from the
database, so the gap lies in the extractor and not in its input.

The hand-off now extracts in OpenROAD as sign-off does. ``flow/handoff_spef.tcl`` reads the
flow's ``6_final.def`` with the tech LEF, the standard-cell LEFs of the three Vt flavors and the
SRAM flavor, the two fakeram LEFs and, at the top, the slice's abstract. It sets the cut layers'
resistance from the platform's ``setRC.tcl`` (given there in kohm), defines the process corner
with model index 0 and extracts with the platform's ``rcx_patterns.rules``. ``setRC.tcl`` lists
V1 to V8. V9 takes the value of V8 (6.3 ohm), as at sign-off, and only the power grid uses V8 and
V9. The kit's rules file holds one model, so the max-RC and min-RC files carry the same values.
Two comment lines below the header name the corner, the model and the rules file.

Each file is then compared with sign-off's SPEF of its corner (``SS.spef`` for max RC,
``FF.spef`` for min RC) with the ``*DATE`` line and the comments left out, and any other
difference fails the hand-off. All four files were equal to sign-off's, byte for byte:

.. code-block:: text

   parasitics: evr_slice max RC 26399 nets 41.270 pF, the same as sign-off's SS (26399 nets 41.270 pF)
   parasitics: evr_top max RC 21105 nets 70.198 pF, the same as sign-off's SS (21105 nets 70.198 pF)

=====  ======  =======================  ========  ========
level  nets    router, before (pF)      now (pF)  sign-off
=====  ======  =======================  ========  ========
slice  26,399  44.547                   41.270    41.270
top    21,105  74.811                   70.198    70.198
=====  ======  =======================  ========  ========

The totals are the sums of the nets' total capacitance (ground and coupling). They equal the
``wire_capacitance_SS_pf`` figures of sign-off's reports (41.270 and 70.198). A few nets read the same in both
files:

=====  ========================  ==============
level  net                       total (fF)
=====  ========================  ==============
slice  ``clk``                   0.137
slice  ``edge_east_out_valid``   0.205
slice  ``ring_in_frame``         0.101
top    ``ring_in_frame``         0.826
top    ``row_data[243]``         0.132
top    ``_05632_``               1.833
=====  ========================  ==============

Read-back against sign-off
--------------------------

Each SDC is read back in a fresh timer session with the hand-off netlist, the SPEF of the corner
and the kit's Liberty of that corner with the SRAM views. The top also reads the slice's hand-off
Liberty. Setup is read at SS with max RC, hold at FF with min RC. The session prints its worst
slack beside sign-off's figure of the same check, which make takes from the whole run's
``report.json`` (item ``setup/MODE/SS`` or ``hold/MODE/FF`` of the ``slack`` check, in ns):

.. code-block:: text

   readback: evr_top shift hold FF min RC +13.5 ps, sign-off hold/shift/FF +10.5 ps, difference +3.0 ps

If the report or its item is missing, the read-back fails. The first run of this change did so,
because the slice's whole run had not finished:

.. code-block:: text

   FileNotFoundError: [Errno 2] No such file or directory: 'build/signoff/evr_slice/report.json'
   handoff: no figure setup/func/SS in build/signoff/evr_slice/report.json

=====  =====  ==========  ========  ===============  =========  ==========  ==================
level  mode   check       sign-off  router's SPEF    read-back  difference  cause
=====  =====  ==========  ========  ===============  =========  ==========  ==================
slice  func   setup, SS   +48.4     +42.0            +46.3      -2.1        reference pins
slice  func   hold, FF    +11.7     +12.1            +11.7      0.0
slice  shift  setup, SS   +247.0    +234.3           +247.0     0.0
slice  shift  hold, FF    +11.7     +15.7            +15.3      +3.7        clock-gate views
top    func   setup, SS   +91.3     +76.3            +91.3      0.0
top    func   hold, FF    +10.5     +11.0            +10.5      0.0
top    shift  setup, SS   +603.9    +593.2           +604.0     0.0
top    shift  hold, FF    +10.5     +15.0            +13.5      +3.0        clock-gate views
=====  =====  ==========  ========  ===============  =========  ==========  ==================

Slacks are in ps. Sign-off's figures are those of the whole runs of the 1.1 layouts, whose
``report.json`` lists the same ``6_final.def`` (by SHA-256) as the hand-off read. The column
"router's SPEF" is the read-back of the same SDCs with the router's extraction, as the hand-off
was before this change. It was up to 15 ps more pessimistic on setup. With sign-off's extraction,
six of the eight figures agree to within 0.1 ps, and the two causes below account for the rest.

Reference pins
~~~~~~~~~~~~~~

A sign-off session holds one corner and picks the register nearest the mean clock arrival at that
corner. The hand-off session holds both corners and picks the one nearest at both, so the two
name different registers. In the slice's func SDC, 603 port delays refer to
``u_event_fifo.g_entry[18].entry[0]$_SDFF_PP0_/CLK``, where sign-off's SS session uses
``u_event_fifo.g_entry[2].entry[56]$_SDFF_PP0_/CLK``. The slice's worst func setup path starts at
the link input ``edge_east_in_word[6]``, whose 700 ps input delay counts from that register's
clock. With sign-off's SS reference pins put into a copy of the hand-off SDC, the read-back gave
+48.4 ps. Changing only the 40 ``ring_clk`` reference pins left it at +46.3 ps.

Clock-gate views in shift
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads copies of the kit's sequential Liberty in which the ten clock-gate cells'
conditional falling arc (``when : "(ENA) + (!ENA * SE)"``) has no ``when``. The read-back reads the kit's
files as they are. In shift, ``test_mode`` holds the gates' ``SE`` at 1, and the timer then
carries only the falling clock edge through the gates. At the top, on the gate in front of the
sign-off hold endpoint:

.. code-block:: text

   report_arrival u_merge_tree.u_leaf_3.u_out_gate.u_icg/GCLK
   (clk v) r ---:--- f 5285.7:5327.1

The flops behind the gates then have no rising edge, and their paths are not timed at all. With
the kit's views the shift session times far fewer endpoints:

=====  ======  ==========  ==============  ===================
level  check   kit's SEQ   sign-off's SEQ  worst slack, kit's
=====  ======  ==========  ==============  ===================
slice  hold    3,330       16,243          +15.3 (against +11.7)
top    hold    2,626       9,677           +13.5 (against +10.5)
top    setup   8,465       15,516          +604.0 (against +603.9)
=====  ======  ==========  ==============  ===================

With sign-off's copies the shift hold of both levels equals sign-off's figure, and the worst
top hold path (``u_merge_tree.u_leaf_3.out_data[83]`` to ``out_wm[6]/SI``, behind
``u_out_gate``) comes back. At the top the func session times 9,725 hold endpoints with either
view. This
corrects the 1.0 record, which read the better shift hold as a real gain. An integrator who times
shift with the kit's Liberty as it is leaves most of the block untimed. The hand-off does not yet
carry sign-off's clock-gate views or a note on them, which stays open.

Link pins
---------

The slice abstract has 96 link pins on M4, 48 ``edge_west_*`` pins with every shape at x = 0
and 48 ``edge_east_*`` pins with every shape at x = 63.612 um, the macro's width. The pin order
lists the west pins on its ``left`` side and the east pins on its ``right`` side. The folder check
tests both and prints:

.. code-block:: text

   handoff: 96 link pins on their side edges and in the pin order

``make handoff-check-fail`` moves ``edge_west_in_valid`` 1 um into the slice in a copy of the
abstract, and the check rejects it:

.. code-block:: text

   handoff: link pin edge_west_in_valid is off the west edge at x = 0

Before that we tried the test on a hand-made copy with an east pin moved, one pin taken out of
the pin order and one west pin listed on the right. All three were reported.

Release 1.1
-----------

``make handoff`` ran on the layouts of the release run of 1.1 (run record Release 1.1 closure),
in the fresh clone right after its ``make signoff``, in 4 minutes with two sessions side by side.
Every SPEF equals sign-off's, and the hand-off check passes with the 96 link pins:

.. code-block:: text

   parasitics: evr_slice max RC 26399 nets 41.270 pF, the same as sign-off's SS (26399 nets 41.270 pF)
   parasitics: evr_top max RC 20498 nets 67.053 pF, the same as sign-off's SS (20498 nets 67.053 pF)
   handoff: 96 link pins on their side edges and in the pin order

=====  =====  ==========  ========  =========  ==========  ==================
level  mode   check       sign-off  read-back  difference  cause
=====  =====  ==========  ========  =========  ==========  ==================
slice  func   setup, SS   +48.4     +46.3      -2.1        reference pins
slice  func   hold, FF    +11.7     +11.7      0.0
slice  shift  setup, SS   +247.0    +247.0     0.0
slice  shift  hold, FF    +11.7     +15.3      +3.7        clock-gate views
top    func   setup, SS   +119.2    +119.2     0.0
top    func   hold, FF    +12.7     +12.7      0.0
top    shift  setup, SS   +373.5    +373.5     0.0
top    shift  hold, FF    +12.7     +13.2      +0.5
=====  =====  ==========  ========  =========  ==========  ==================

The slice is the layout of the first pass, so its rows repeat the table above. The top was
rebuilt with the 740 ps row-bus bound and the finish stage's rows. Its read-back now agrees with
sign-off to 0.5 ps or better in every mode and check. The two slice differences over 1 ps have
the causes given above: the reference pins chosen with both corners loaded (-2.1 ps) and the
kit's clock-gate views in shift (+3.7 ps, an untimed part of the slice rather than a gain).

Release 1.2
-----------

``make handoff`` now builds the set from the ECO's layouts and whole runs by default
(``HANDOFF_RELEASE=1.1`` gives release 1.1's), and closes two points that release 1.1 left open.

- The constraints are written by OpenROAD in a session that holds the slow corner alone, with
  sign-off's parasitics of that corner, as sign-off's session does. With one corner alone the
  router's session still put the slice's mean clock arrival 0.01 ps higher and took a register
  whose late arrival is 2.7 ps later as the reference pin (+45.7 ps, 2.7 under), so OpenROAD
  writes them. On the 1.1 slice the func setup read-back then equalled sign-off's (+48.4 ps).
- The hand-off check tests the top's 2,080 row pins in its abstract: each on the top edge, in the
  row order from left to right, and within 1 nm of where the pin order file puts it. A copy with
  ``row_grant[0]`` and ``row_data[0]`` swapped and one with ``row_req[64]`` moved 1 um down are
  rejected.

On the release run of 1.2 (run record Release 1.2) every SPEF equals sign-off's, and the
read-back gives 0.0 ps in every func and shift setup figure. Shift hold reads +3.7 ps at the
slice and +1.5 ps at the top, from the kit's clock-gate views. At the top the new reference pin
of the ring port moved a ``ring_in_data[6]`` path from 13.2 to 14.3 ps, and the session's worst
shift hold is now ``u_time_base.time_copy[110]`` to ``[111]`` at +14.2 ps against sign-off's
+12.7 ps behind a clock gate.

Release 1.3
-----------

``make handoff`` builds the set from the rebuilt layouts of both levels again, and each folder
gains its list of spare groups (``evr_slice_spares.txt``, ``evr_top_spares.txt``): every spare
cell with its group, name, master, lower-left corner in um and orientation, from the final DEF.
The lists of the release run (run record Release 1.3 spares and decap) hold 21 groups and 315
cells of the slice, in the slice's own coordinates, and 19 groups and 285 cells of the top.

The release run's read-back, in ps:

=====  ======  ===========  ========  ==========  ==========
level  mode    check        sign-off  read-back   difference
=====  ======  ===========  ========  ==========  ==========
slice  func    setup, SS    +64.7     +64.7       0.0
slice  func    hold, FF     +12.3     +12.3       0.0
slice  shift   setup, SS    +407.0    +407.0      0.0
slice  shift   hold, FF     +12.3     +12.3       0.0
top    func    setup, SS    +116.9    +116.9      0.0
top    func    hold, FF     +11.8     +11.8       0.0
top    shift   setup, SS    +657.3    +657.3      0.0
top    shift   hold, FF     +11.8     +12.7       +0.9
=====  ======  ===========  ========  ==========  ==========

Every SPEF equals sign-off's (slice 26,117 nets and 39.323 pF, top 21,394 nets and 66.156 pF),
and ``make handoff-check-fail`` rejected each of its six bad copies. The slice's shift hold now
reads as sign-off's. The top's +0.9 ps in shift hold was not traced; release 1.2's differences
there came from the kit's clock-gate views.

Not checked
-----------

- The memory mapping note was not rendered to a page here, since no document renderer is
  installed.
- The hand-off SDCs were read back in the project's timer only.
- The read-back enables recovery, removal and clock gating checks as sign-off does. These are
  timer settings, which no SDC carries.
- The read-back compares the worst slack of the whole session with sign-off's ``setup`` and
  ``hold`` items, which leave out output ports and recovery. In every case here those other
  items of sign-off were larger.
- The top's row pin test cannot show that each pin lies over its own slice, since the top's
  abstract holds no slice positions. Order and place against the pin order file are tested.
- The shift mode's reference pins still differ from sign-off's, for the clock-gate views below.
- The hand-off does not carry clock-gate views without the kit's conditions. The integration
  notes tell an integrator who times shift to remove them in a copy of the kit's views.
