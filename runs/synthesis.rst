First synthesis
===============

We synthesized both levels at the slow corner (SS, RVT and LVT, the SRAMs' typical views with
the 10% derate) against the functional constraints, with every RTL register kept under its own
name and polarity. The top was built with the slice as a black box, so its count holds the top's
own logic only.

.. code-block:: sh

   make synth-slice synth-top

Cells
-----

The first build had a FIFO depth of 16. Counts include the SRAMs and clock gates, and the area is
the cells' and macros' area from the Liberty files.

=============  ========  ==========  ==========  =============
level          cells     registers   area (um2)  of which SRAM
=============  ========  ==========  ==========  =============
``evr_slice``  13,303    2,969       8,803       6,880
``evr_top``    12,333    4,233       2,076       none
=============  ========  ==========  ==========  =============

Eight slices and the top come to 8 x 13,303 + 12,333 = 118,757 cells, against the 177,000 of
the specification. The slice holds 67% of its planned 20,000 cells and the top 73% of its 17,000.
The count will grow by the clock tree, timing repair and the scan chains.

FIFO depth
----------

The slice was synthesized at four values of ``FIFO_DEPTH`` from the same RTL, with all else
unchanged. Each entry costs about 90 registers and 136 cells.

=====  ======  ==========  ==========  ====================
depth  cells   registers   area (um2)  eight slices and top
=====  ======  ==========  ==========  ====================
8      12,391  2,245       8,546       111,461
12     12,838  2,607       8,676       115,037
16     13,303  2,969       8,803       118,757
20     14,018  3,331       8,942       124,477
=====  ======  ==========  ==========  ====================

The depth was then set to 20. With that RTL the slice has 14,106 cells (3,355 registers, 8,957
um2) and the top 12,020, so the block comes to 8 x 14,106 + 12,020 = 124,868 cells. At 20
entries the FIFO's read index can pass the last entry in states that are never reached, and the
RTL reads x there, which synthesis reports.

Timing at SS
------------

The slice's netlist was timed with the sign-off constraints in ``func`` mode, with ideal clocks
and no wires. Every path meets 1,176 ps. The latest groups are:

=========  ======================================================================
slack ps   path
=========  ======================================================================
+164       row request synchronizers to the row arbiter's grant state
+214       row arbiter's search mask to itself
+219       activity SRAM read data to the decision registers
+220       activity SRAM read data to its own write data (read-modify-write)
=========  ======================================================================

The top was timed the same way with the slice's placed timing view. Its latest paths are the
merge nodes', from the local time copy through the 16-bit age subtractions and compares to the
output event and watermark registers:

=========  ======================================================================
slack ps   path
=========  ======================================================================
+144       level-two node: local time to output event
+151       leaf node: local time to output event
+162       leaf node: input buffer's head to watermark
=========  ======================================================================

Synthesis' own estimate of the layout leaves these paths 3 ps, and the hops between nodes run
across the die, so the compare is to be made shallower in the RTL.

Not checked here: hold and the shift mode. The top's paths to and from the slices rest on the
slice's view after placement, before its clock tree, so those figures are estimates. The least
margin there was 87 ps, on the raw core reset into the slices, and 318 ps on ``sev_ready``.
