Release 1.2 ECO: broadcast writes on the 1.1 layouts
====================================================

Release 1.2 adds the write-only broadcast aliases 0x40 to 0x42 (plan, section Release 1.2) as a
functional ECO on the signed-off release 1.1 layouts. The RTL change is ``eco/rtl.patch``: the
ring link keeps the command byte of every packet when its parameter ``BROADCAST`` is set, takes
an alias write whatever the hop count, and the slice node's period rule matches
``address[5:0]``. The top's node leaves the parameter off. The figures below come from the ECO
stages in the development build and from the ECO's whole runs there (``evr_slice_eco`` and
``evr_top_eco``, folders ``*_try1``); the release run repeated them (run record Release 1.2).

Cone
----

``eco/cones.py`` compares every register data pin, clock gate enable, SRAM input and output
port of the 1.1 routed netlist with the netlist synthesized from the patched RTL. Registers are
matched by name. Inside the ring node each endpoint's function is compared over every
assignment of its inputs (at most 20), elsewhere over 65,536 random words, and a difference
outside the ring node stops the stage.

- 23 endpoints changed: ``packet_write``, ``packet_address[6:0]``, ``write_high[7:0]``, the
  enables of the three shadow clock gates, bit 0 of the three shadow registers (the period rule)
  and the configuration crossing's ``dirty`` flag.
- Their fan-in in the 1.1 netlist holds 79 cells, 16 of them buffers.
- The copy replaces 32 of them, the gates that no unchanged register shares. That count is
  under 40, so the target stays at 40 cells added.

A first form of the patch, with the alias decode written as a separate term in each enable,
needed 46 new cells. Writing each shadow enable as ``write_taken`` and the address's low six
bits, and loading ``write_high`` on every write of a node with aliases, brought it to 38.

ECO stage
---------

``make eco-slice`` reads the 1.1 final slice with sign-off's parasitics and applies the edit
script that ``eco/cones.py`` writes. The new cells start at the mean of the cells they connect
to, the fill cells around those points are removed, and detailed placement runs with every start
cell locked.

=======================================  =============
item                                     slice
=======================================  =============
cells added (16 of them AO32x1)          38
cells removed                            32
cells resized                            0
start cells moved                        0
fill cells removed, added                648, 638
largest move of a new cell               1.2 um
nets stripped and routed by the stage    98
nets rerouted, as sign-off counts them   131
router violations, last pass             0
=======================================  =============

.. code-block:: text

   eco: 38 cells added, 32 removed
   eco: 648 fill cells removed
   eco: 98 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   eco: 638 fill cells added

The new slice's abstract equals the 1.1 abstract byte for byte (the top's stage checks it), so
the top takes the new slice without a change of its own. Its final layout is the 1.1 layout with
the new slice GDS merged in.

Frozen checks
-------------

Slice, whole run of ``evr_slice_eco``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 32 changes
   figures: cells_added=38 cells_removed=32 cells_resized=0 cells_moved=0 nets_rerouted=131

The check leaves fill cells out, so only the 32 removed gates stand under ``except``.

Top, whole run of ``evr_top_eco``: netlist, placement, clock tree, pins, pin order, outline,
ports, base layers and the wires of M1 to M9 and V1 to V8, 25 items with 0 changes each. The
top's DEF equals the start byte for byte, and the check refuses a final file equal to its start
as a misnamed start, so the same layout goes to sign-off as a database written by OpenROAD from
that DEF.

Timing before and after
-----------------------

Setup at SS and hold at FF, in ps, from the whole runs:

=====  ===============  ===============  ===============  ===============
level  setup, 1.1       setup, ECO       hold, 1.1        hold, ECO
=====  ===============  ===============  ===============  ===============
slice  +48.4            +48.4            +11.7            +11.7
top    +119.2           see below        +12.7            see below
=====  ===============  ===============  ===============  ===============

The single-corner timing views of the slice agree: SS setup +49.7 and hold +35.5, FF setup
+223.4 before and +223.3 after, hold +12.1. The new cells sit on ring-clock paths with 9.6 ns of
slack, and the worst core paths do not pass near them. The stage's own session, which holds
both corners and its own extraction, read SS setup 46.3 ps before and 42.0 ps after; sign-off
and the one-corner views show that drop as the session's, not the layout's.

What failed or went unchecked
-----------------------------

- The first whole runs failed their ``record`` check only, since ``runs/signoff.csv`` had no row
  for the new configurations before the release run recorded them.
- The first frozen check of the top could not run (``frozen.start is the final layout itself``),
  which led to the database above.
- Endpoints outside the ring node are compared by random words only. Sign-off's ``equiv`` and
  ``rtl`` checks then proved the final netlist equal to the patched netlist and RTL.
