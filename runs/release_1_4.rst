Release 1.4 metal-only fix
==========================

Release 1.4 bounds ``coarse_shift`` (``REFRACTORY[7:4]``) in hardware: a write of 13, 14 or 15
stores 12, through 0x01 and the broadcast alias 0x41 alike (plan, section Release 1.4; interface
specification, section Slice registers). It is made on the released 1.3 slice with spare gates
alone. No cell is added, removed, resized or moved, fill and decap stay, and only V1 to V3 and M2
to M3 may change. The top's layout does not change: it takes the new slice GDS and views, is
timed again and merged.

Every figure below comes from the release run of 78215fb unless it says otherwise.
The development build gave the same gates, nets, wiring and timing, byte for byte in the
patched DEF.

The cone
--------

The stage (``eco/spare_fix.tcl``) reads the routed 1.3 slice, ``6_final.odb``, with sign-off's
SS and FF parasitics, and finds the cone by query:

=============================  ===================================================================
item                           found
=============================  ===================================================================
changed registers              ``u_ring_node.u_node.u_link.g_shadow[1].shadow_word[5]`` and ``[4]``
next state of bit 5            ``_14990_``, an OR2 of the reset term and ring data bit 5, to bit 5 alone
next state of bit 4            ``_14974_``, the same OR2 for bit 4, shared with ``ACTIVITY_WINDOW`` bit 4
reset term                     ``net1436``, the OR2s' other input
address decode of 0x01         ``_14331_``, the net of the period rule's cone whose support is exactly
                               the six ``packet_address`` registers
ring data bits 7 to 4          ``net3357`` to ``net3354``, the input buffers' outputs
=============================  ===================================================================

The RTL difference as gates is ``keep = !(address == 0x01 && d7 && d6)``, which clears bits 5 and
4 of the stored word, while the reset term still sets both. Bits 5 and 4 are cleared whenever
bits 7 and 6 are set, since a shift of 12 has both low bits clear already, so the term ``d5 | d4``
of the RTL needs no gate. Bit 4's OR2 also serves ``ACTIVITY_WINDOW``, so bit 4 gets a gate of
its own. Bit 5 gets one as well, so that no tapped net loses a pin.

========================  =============================  ==================  ==========================
new net                   function                       spare gate          form
========================  =============================  ==================  ==========================
``eco_shift_high``        d7 AND d6                      ``spare_10_and2``   AND2x2
``eco_shift_keep``        NAND of decode and the above   ``spare_10_nand2``  NAND2xp5
``eco_shift_bit5``        d5 AND keep                    ``spare_10_ao22``   AO22x1, B1 and B2 kept low
``eco_shift_bit4``        d4 AND keep                    ``spare_10_oa22``   OA22x2, A2 and B2 kept low
``eco_shadow_next5``      reset OR bit 5, to bit 5's D   ``spare_10_or2``    OR2x2
``eco_shadow_next4_n``    NOR of reset and bit 4         ``spare_10_nor2``   NOR2xp33
``eco_shadow_next4``      inverse, to bit 4's D          ``spare_10_inv_0``  INVx1
========================  =============================  ==================  ==========================

Seven gates of one group, as the plan expected (6 to 12 from one to three groups). The spare
flop is not used. The patched netlist is equal to the synthesized patched RTL and to the patched
RTL by sign-off's own ``equiv`` and ``rtl`` checks.

Ties and taps by layer
----------------------

Before it chooses, the stage reads the layers of each candidate input's tie net and whether a V1
of that tie reaches the pin, and the layers of each tapped net (design review R38). A via counts
by its cut layer, since its M1 landing lies inside the pin that it reaches.

.. code-block:: text

   group spare_10 at 8.4 um: 12 gates, 12 with every tie on V1 to M3
   group spare_17 at 13.0 um: 12 gates, 12 with every tie on V1 to M3
   group spare_16 at 28.6 um: 12 gates, 12 with every tie on V1 to M3
   tap D7: ring_in_data[7], net3357, wiring on M2, M3, M4, M5, V1, V2, V3, V4
   tap D6: ring_in_data[6], net3356, wiring on M2, M3, M4, M5, V1, V2, V3, V4
   tap D5: ring_in_data[5], net3355, wiring on M2, M3, M4, V1, V2, V3
   tap D4: ring_in_data[4], net3354, wiring on M2, M3, M4, M5, V1, V2, V3, V4
   tap DECODE: _14331_, wiring on M2, M3, V1, V2
   tap RESET: net1436, wiring on M2, M3, M4, M5, V1, V2, V3, V4

The distance is the mean from the group's centre to the cone's pins. No tie in the three
nearest groups has an M1 jog, so every gate qualifies, and the seven come from the nearest group.

Routing
-------

The 17 nets whose pins change are routed in a session of their own, on M2 and M3, while every
other net (26,107 nets, 603,981 shapes) is held as fixed wiring. The changed nets' entries are
then spliced into the 1.3 DEF (``eco/splice_def.py``), so every other net keeps its 1.3 entry
text (design review R37).

- Seven new nets are routed whole.
- The two ties of ``spare_10`` and the two old next-state nets lose pins and lie on M2 and M3
  alone, so they are routed again whole there. ``_14990_`` is left with its OR2 alone and
  loses its wiring.
- The address decode ``_14331_`` lies on M2 and M3 alone and is routed again whole.
- The ring data bits and the reset term have wiring on M4 and M5, which they keep. Each one's
  new pins are routed to its nearest old input pin that a V1 reaches, as a branch, with the old
  wiring held under another name and the join's V1 fixed, and the branch is added to the old
  entry. A branch piece that lies on an old wire of the same net is dropped.

The shape comparison of each changed net before and after (``eco/compare_shapes.py``, with
each via's boxes on every layer and the M1 of the pins subtracted) reads:

.. code-block:: text

   net3357 (tap): M2 +0.1227 -0.0000 um2, M3 +0.0048 -0.0000 um2, V1 +0.0003 -0.0000 um2, V2 +0.0019 -0.0000 um2
   net1436 (tap): M2 +0.0709 -0.0000 um2, M3 +0.0117 -0.0000 um2, V1 +0.0006 -0.0000 um2, V2 +0.0026 -0.0000 um2
   spare_10_low (cut): M2 +0.0462 -0.0614 um2, M3 +0.0134 -0.0101 um2, V1 +0.0029 -0.0065 um2, V2 +0.0039 -0.0019 um2
   compare: 17 changed nets, 17 with new wiring, 0 held-layer changes

The tapped nets gain wiring and lose none. The patched slice has no wiring fault and no routing
violation in the router's own checks, and sign-off's routing, DRC and LVS pass.

Layers
------

The flat merged masks of the 1.4 slice GDS against the 1.3 one (``make eco-masks``):

=====  =======  =================  ==========
layer  plan     differing shapes   area
=====  =======  =================  ==========
M1     held     0                  0 um2
V1     free     54                 0.0175 um2
M2     free     169                1.0270 um2
V2     free     82                 0.0266 um2
M3     free     124                0.3389 um2
V3     free     0                  0 um2
M4     held     0                  0 um2
V4     held     0                  0 um2
M5     held     0                  0 um2
=====  =======  =================  ==========

.. code-block:: text

   PASS masks: M1, M4, V4, M5 of build/flow/evr_slice_eco/6_final.gds equal those of build/flow/evr_slice/6_final.gds, merged and flat

The frozen check of ``evr_slice_eco`` against the 1.3 ``6_final.def``:

.. code-block:: text

   OPEN  frozen       10 of 11 items passed
           fail layer/M1: 16 changes: _14331_ (VIA12 new at 7.101 24.075), _14990_ (VIA12 gone from 15.363 22.455), eco_shadow_next4 (VIA12 new at 6.615 24.075), eco_shadow_next4_n (VIA12 new at 6.507 24.183), eco_shadow_next5 (VIA12 new at 8.127 24.183) and 11 more
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17

M4, V4 and M5 pass, as do the base layers, placement, clock tree, pins, pin order, outline and
ports. The M1 item counts each new or removed V1 as an M1 change, since a via's record has a
landing on M1, and every spare gate input is an M1 pin that only a V1 reaches. So any spare-gate
fix fails the item, however the M1 mask stands. The masks above show M1 unchanged, and the
item stays open under a 'tool:' row in ``signoff/pending``. The mask comparison was seen to fail
on a copy of the 1.4 slice with one M1 box added (``make eco-masks-fail``):

.. code-block:: text

   mask case: M1 box at (31.806, 122.400) um added to build/eco/bad_masks/6_final.gds
   FAIL mask_M1: the merged M1 of build/eco/bad_masks/6_final.gds differs from build/flow/evr_slice/6_final.gds within (127224,489600;127296,489672)
   eco-masks rejected its bad input

The top's frozen check keeps its netlist, placement, clock tree, pins, pin order, outline, ports,
base layers and every layer's wires (25 of 25 items pass). The new slice abstract equals 1.3's
but for the order of its pins, which reading the spliced DEF puts VDD and VSS first in.

Digest comparison
-----------------

The stage starts only after the rebuilt 1.3 base equals the digests of the released one (design
review R39, run record Release 1.4 base digests):

.. code-block:: text

   PASS base_check: all 467 items of evr_slice and evr_top equal eco/base_digests.txt

On a copy of the slice with one cell moved a site it fails (``make eco-base-check-fail``):

.. code-block:: text

   moved _21652_ (INVx1_ASAP7_75t_R) from (42228, 7020) to (42282, 7020) in the DEF and the GDS
   FAIL evr_slice.def.components: release ba366e0ae2ff5b6c, build 6081cc085c956c1c
   FAIL evr_slice.gds.instances: release 59306f61454b6178, build cb595e867812a986
   FAIL base_check: 2 of 467 items of evr_slice and evr_top differ from eco/base_digests.txt
   eco-base-check rejected its bad input

Timing against 1.3
------------------

Worst slack of the whole runs, setup at SS and hold at FF, and of the own flat timing:

==================  =====================  =====================
level               release 1.3            release 1.4
==================  =====================  =====================
slice               +64.7 ps, +12.3 ps     +64.7 ps, +12.3 ps
top                 +116.9 ps, +11.8 ps    +116.9 ps, +11.8 ps
flat                +56.82 ps, +12.11 ps   +56.82 ps, +12.11 ps
edge links, setup   +533.12 ps (3 to 4)    +533.12 ps (3 to 4)
edge links, hold    +113.64 ps (4 to 3)    +113.64 ps (4 to 3)
==================  =====================  =====================

The slice's shift setup reads +407.0 ps in both, and clock insertion and skew are unchanged
(523.5 ps and 61.0 ps at SS, 351.8 ps and 42.0 ps at FF). The slice's timing views moved by a
picosecond at most (slow setup +55.1 to +54.1 ps).

The paths through the new gates, in the ``ring_clk`` domain, each session with one corner
(``make eco-ring-paths``), beside the paths to the same two registers in 1.3:

=====  ======  ===========  ===============  ===============  ==========================================
mode   corner  check        1.3              1.4              worst path in 1.4
=====  ======  ===========  ===============  ===============  ==========================================
func   SS      setup        +9,806.5 ps      +9,688.1 ps      ``ring_in_data[7]`` to bit 4
func   FF      hold         +19.6 ps         +41.8 ps         ``ring_in_data[5]`` to bit 5
shift  SS      setup        +914.5 ps        +878.8 ps        ``ring_rst_n`` to bit 4
shift  FF      hold         +19.6 ps         +41.8 ps         ``ring_in_data[5]`` to bit 5
=====  ======  ===========  ===============  ===============  ==========================================

The gates add about 120 ps to the ring data paths, against a 20 ns ring period with 10 ns of
port budget, and lift their hold slack.

Release run
-----------

One ``make signoff`` ran in a fresh clone of ``78215fb`` with an empty build folder and the lock
beside it, with 14 cores for sign-off (99 minutes, exit 0). It rebuilt both 1.3 levels
from the sources, ran their whole sign-off and own checks, checked the rebuilt layouts against
the digests, made the fix on them, and ran the whole sign-off of both 1.4 levels and the own
checks on their layouts. Then, in the same clone, one step after another:

======================================  =======================================================  =======
step                                    result                                                   time
======================================  =======================================================  =======
``make signoff``                        exit 0, verdicts below                                   5,915 s
``sha256sum -c`` of the lock            39 of 39 files OK (29 in ``rtl/``, 10 in ``tb/``)        0 s
``make handoff``                        exit 0, every SPEF equal to sign-off's, read-back below  180 s
``make handoff-check-fail``             each of the 6 bad copies rejected                        5 s
``signoff run --release``, slice        SIGNOFF FAIL on frozen alone, 29 checks pass             758 s
``signoff run --release``, top          SIGNOFF FAIL on ir and levels alone, 29 checks pass      1,357 s
``make eco-picture``                    the pictures below                                       25 s
bad inputs, three targets               each rejected, lines below                               68 s
``make eco-bench-base``                 7 bound rounds fail, 2 guards pass, both levels on 1.3   108 s
======================================  =======================================================  =======

The bad inputs of the release's own checks were rejected in the same clone:

.. code-block:: text

   FAIL evr_slice.def.components: release ba366e0ae2ff5b6c, build 6081cc085c956c1c
   FAIL evr_slice.gds.instances: release 59306f61454b6178, build cb595e867812a986
   eco-base-check rejected its bad input
   FAIL mask_M1: the merged M1 of build/eco/bad_masks/6_final.gds differs from build/flow/evr_slice/6_final.gds within (127224,489600;127296,489672)
   eco-masks rejected its bad input
   check-floorplan-slice rejected its bad input

The last line is the slice's spare rule on the 1.3 slice with the list of gates that 1.4 uses,
whose taken inputs are still on their ties there (20 faults).

The hand-off set is built from the 1.4 layouts, and the slice's spare list marks the seven gates
in use with the inputs that left the ties (``spares: 21 groups, 315 cells of evr_slice listed, 7
in use``). The read-back of each mode's constraints, sign-off / read-back:

=====  =====  =====================  =====================
level  mode   setup at SS            hold at FF
=====  =====  =====================  =====================
slice  func   +64.7 / +64.7 ps       +12.3 / +12.3 ps
slice  shift  +407.0 / +407.0 ps     +12.3 / +12.3 ps
top    func   +116.9 / +116.9 ps     +11.8 / +11.8 ps
top    shift  +657.3 / +657.3 ps     +11.8 / +12.7 ps
=====  =====  =====================  =====================

The top's shift hold reads 0.9 ps more in the read-back because the read-back times no path
behind a clock gate in shift, as the run record Release 1.3 open items read again traces.

The verdicts of the four whole runs:

.. code-block:: text

   SIGNOFF PASS evr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN evr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN evr_slice_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN evr_top_eco (not signed off): 28 passed; open: ir, levels; not applicable: antenna, rebuilt, faults, record

The slice's open item is its frozen M1 row and the top's are its drop row and the levels item,
which takes the slice's run as passed only if it says PASS. Every own check passed on the 1.3
and on the 1.4 layouts. ``runs/signoff.csv`` holds the figures that the four whole runs recorded.

A first release run, in a fresh clone of ``6112607``, gave the same layouts, byte for byte in the
patched DEF, and the same verdicts, but its ``make signoff`` exited 2. The own checks on the 1.4
layouts failed on two settings of their own: the top's floorplan rules read the slice's list of
spare gates in use, whose group names the top's groups share, and the top's spread drop
analysis judged the top's DEF where its sign-off run had read the database written from it.

.. code-block:: text

   FAIL spare_ties: 515 gate and flop data inputs, 221 gate outputs, 19 flop clocks and scan enables, 7 gates in use by a fix, 20 faults: spare_10_and2/A is in use but on spare_10_low, ...
   FAIL ir_top: build/signoff/evr_top_eco/report.json was not run on the build/flow/evr_top_eco/6_final.def at hand

Both settings were mended (only the slice's rules read the list, and the top's drop is judged
against the database), the top's levels item got its 'tool:' row, and the release run above was
started from a fresh clone of the new commit.

CI
--

``.ci/run`` ran on a fresh clone of ``3412648``, whose sources, patches and make files are those
of the release commit, with an empty HOME and alone on the machine. It passed in 642 s, within
the 20 minutes that CI aims at. It ran lock, design, bench, mutant and coverage checks on both
1.4 configurations, lock and design on both 1.3 ones, the monitors with their bad inputs, and the
slice's flow through placement with its equivalence check and the early runs.

Pictures
--------

``runs/evr_slice_1_4.png`` is the routed 1.4 slice with M2, M3 and their vias shown, the seven
spare gates in use and the 17 rerouted nets highlighted, and ``runs/evr_slice_1_4_zoom.png`` the
rows around them (``make eco-picture`` in the release run).

Failures on the way
-------------------

- The first stage run found no register: the database keeps the escaped brackets of the
  register names, so the match moved to a regular expression.
- Every gate was rejected at first, since the layer query counted a via's M1 landing as M1
  wiring. A via now counts by its cut layer.
- The gates and their ties are dont_touch, which refuses the edit; the stage lifts it for the
  edit alone and sets it again.
- Attempt 1 at the tapped nets: with every changed net held to M2 and M3, the router routed the
  tapped nets anew and stripped their M4 and M5 wiring.
- Attempt 2: with the tapped nets left on their full layer range and their wiring kept, the
  branches joined the old wiring on M4. The comparison read M4 changes on five nets (0.0165 to
  0.1608 um2).
- Attempt 3: with the old wiring held as special wiring of the net itself, the router found no
  way into pins that the held wiring covered and stopped.
- Attempt 4, kept: each branch is routed to the nearest old pin with the old wiring held under
  another name. The router first moved the join's V1, which left an end-of-line spacing
  violation against a neighbour on M2. With that V1 fixed, the branches were clean, and a branch
  piece that lay on an old wire of the same net was flagged by the wiring check. The splice drops
  such pieces, and the check is clean.
- The first form of the RTL patch rewrapped a comment so that a line began with "Verilator",
  which the simulator reads as a directive, and the slice's bench stopped at elaboration. The
  comment was rewrapped.
- The first abstract comparison failed on the order of the slice's pins, since reading the
  spliced DEF puts VDD and VSS first. The comparison now sorts the pins.

Unchecked or left alone
-----------------------

- The frozen check's M1 item stays open under its 'tool:' row. The stand-in is the mask
  comparison above.
- No dynamic drop analysis was run, as in 1.3.
- The plan's 260 ps budget for the slice's clock stage now reads 261.0 ps in flat timing (run
  record Release 1.3 open items read again). The specification's limits hold, and the plan's
  budget table was not derived again.
- Gate-level simulation of the patched slice runs only as sign-off's own gate simulation check.
