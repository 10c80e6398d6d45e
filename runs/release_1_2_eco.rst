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

Known defect
------------

The ``[frozen]`` table of ``signoff/evr_top_eco.toml`` gives its reason as ``reason = "test"``,
a placeholder from the commit that made the configuration (``43ac366``), which stayed through
the release commit ``60dd989``. The reason it should give is the plan's (section Release 1.2,
What is frozen): the top's node leaves the parameter off, so nothing of the top's own logic or
layout changes, and its base layers are compared for the top's own cells only (design review
R32). The check passed its 25 items with the placeholder, so no verdict of release 1.2 rests on
the text. Release 1.3 retires the configuration, so the defect stands in ``60dd989`` and in
every rebuild of release 1.2 from it.

Timing before and after
-----------------------

Setup at SS and hold at FF, in ps, from the whole runs of release 1.1 and of the ECO (both in
the release run of 1.2 and in the development build, with the same figures):

=====  ===============  ===============  ===============  ===============
level  setup, 1.1       setup, ECO       hold, 1.1        hold, ECO
=====  ===============  ===============  ===============  ===============
slice  +48.4            +48.4            +11.7            +11.7
top    +119.2           +119.2           +12.7            +12.7
=====  ===============  ===============  ===============  ===============

The single-corner timing views of the slice agree: SS setup +49.7 and hold +35.5, FF setup
+223.4 before and +223.3 after, hold +12.1. The new cells sit on ring-clock paths with 9.6 ns of
slack, and the worst core paths do not pass near them. The stage's own session, which holds
both corners and its own extraction, read SS setup 46.3 ps before and 42.0 ps after; sign-off
and the one-corner views show that drop as the session's, not the layout's.

Benches
-------

The bench patch gives the reference model the aliases (``slice_register_write`` takes 0x40 to
0x42 as writes of ``address[5:0]``) and adds seven rounds to each bench. No run was added, so
both benches keep their twelve runs and every release 1.1 round runs unchanged.

=========================  ============================  ===============================
round                      slice bench run               top bench run
=========================  ============================  ===============================
``broadcast_traffic``      ``ring``                      ``edge_settings``
``broadcast_unicast``      ``ring``                      ``ring``
``alias_read``             ``ring``                      ``ring``
``broadcast_core_reset``   ``ring``                      ``reset_core``
``broadcast_ring_reset``   ``ring``                      ``reset_ring``
``broadcast_ring_cut``     ``ring``                      ``reset_ring``
``alias_short_packet``     ``ring``                      ``ring``
=========================  ============================  ===============================

The commit that added the bench patch names the ring runs alone; in the top bench the rounds
are spread over the four runs above. The top bench's twelve runs take 80 s by sign-off's count
(74 s before), the slice bench's ring run 2.7 s (1.0 s before).

In the top bench's ``broadcast_ring_cut`` the ring reset falls between slice 1's and slice 2's
load of a window broadcast, so slices 0 and 1 ran on window 32 and slices 2 to 7 on 64 until
the rewrite. The bench judges edge decisions only after the rewrite's last pass. At the slice
bench the cut falls once between bytes 1 and 2 (not taken) and once right after the last byte,
where the bench accepts either outcome, since the slice's pins do not show whether the core
loaded the write.

Each new round fails on at least one RTL copy with a broken alias decode, kept in
``tests/cases/eco_alias_*.patch`` (the ``eco_alias_top_*`` cases for the top bench). ``make
eco-bench-fail`` runs the level's bench on each copy through the sign-off command and fails if
one passes; every slice copy was rejected. The slice bench stops at its first failing round, so
each round was also run alone (``+test=ROUND``, seed 1) on the final RTL and on each copy:

=============  =======  =======  ==========  ==========  ==========  ========  ===========
slice copy     traffic  unicast  alias_read  core_reset  ring_reset  ring_cut  short_packet
=============  =======  =======  ==========  ==========  ==========  ========  ===========
none           pass     pass     pass        pass        pass        pass      pass
never          FAIL     FAIL     pass        FAIL        FAIL        FAIL      FAIL
hop_zero       FAIL     FAIL     pass        FAIL        FAIL        FAIL      FAIL
wide_decode    pass     pass     FAIL        pass        pass        pass      pass
bit6           pass     FAIL     pass        pass        pass        pass      pass
high_byte      FAIL     FAIL     pass        FAIL        FAIL        FAIL      FAIL
period         pass     FAIL     pass        pass        pass        pass      pass
read_back      pass     pass     FAIL        pass        pass        pass      pass
=============  =======  =======  ==========  ==========  ==========  ========  ===========

The top bench runs every round in full, and the table gives each round's error count on each
copy:

=============  =======  ==========  ==========  ========  ==========  =======  ============
top copy       traffic  core_reset  ring_reset  ring_cut  alias_read  unicast  short_packet
=============  =======  ==========  ==========  ========  ==========  =======  ============
never          362      9           7           8         pass        19       4 (follows)
hop_zero       323      9           7           7         pass        19       4 (follows)
wide           pass     pass        pass        pass      pass        8        2 (follows)
period         pass     pass        pass        pass      pass        7        pass
readback       pass     pass        pass        pass      5           pass     pass
early          1021     9           1           15        pass        22       4
top_alias      19       11          pass        1         pass        1        pass
=============  =======  ==========  ==========  ========  ==========  =======  ============

"Follows" marks a round that failed only because an earlier round had left the registers
wrong. In the slice bench ``wide_decode`` is caught by the scrub monitor inside
``alias_read``, after a write to the unknown address 0x4A was taken as an alias.

Mutants and coverage with the new rounds: slice 28/30 and 19/20, lines 99.64% and branches
99.53%; top 29/30 and 17/20, lines 99.71% and branches 99.63%, each no lower than release 1.1.
The survivors are release 1.1's (reset synchronizer test inverter, a FIFO entry's gate enable,
the status crossings' capture, an edge mirror's ``read_live``, a scrub pointer bit), none in the
changed logic.

What failed or went unchecked
-----------------------------

- The first whole runs failed their ``record`` check only, since ``runs/signoff.csv`` had no row
  for the new configurations before the release run recorded them.
- The first frozen check of the top could not run (``frozen.start is the final layout itself``),
  which led to the database above.
- The slice bench's broken copies of the first patch form did not apply to the final one; five
  were made again on the final RTL (never, hop count 0, too wide, bit 6, byte 2).
- The new rounds ran with seed 1 in the top bench, seeds 1 to 9 in the slice bench's ring run.
  The top bench's new rounds read ``EVENTS_OUT`` but not the slices' status counters, and after
  a cut the top bench does not rewrite ``PRESCALE``.
- Endpoints outside the ring node are compared by random words only. Sign-off's ``equiv`` and
  ``rtl`` checks then proved the final netlist equal to the patched netlist and RTL.
