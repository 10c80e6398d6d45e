Top through global placement
============================

We ran the top's floorplan and placement on its first netlist (11,681 cells, 4,233 registers),
with the placed slice's abstract and its slow timing view, which has ideal clocks.

.. code-block:: sh

   make top-place flow-check-top top-picture

.. image:: evr_top_placed.png
   :width: 600

The picture is made by ``make top-picture`` from the placed DEF and shows the M9 straps. The die
is 547.02 x 324.0 um with channels of 5.076 um, and the strip under the slices is 24.84 um tall.

Merge tree regions
------------------

The first run left the merge nodes where the placer liked: leaf 0 was centred at 149.7 um, outside
slices 0 and 1, and the port buffer at 191 um. Each region had been filled before the scan swap,
which replaces every flop by a new instance, so the regions kept only the clock gates. The
floorplan now swaps the flops first and fills the regions after. Synthesis names registers and
clock gates but not the gates between them, so the registers stand for each node.

========================  ===================  ===================  =================
part                      planned x (um)       first run            regions filled
========================  ===================  ===================  =================
``u_leaf_0``              1.3 to 133.6         149.7                83.6
``u_middle_0``            70.0 to 202.3        207.8                162.9
``u_root``                207.4 to 271.0       279.2                245.0 (210.0 \*)
``u_event_port``          0 to 60              191.3                28.4
========================  ===================  ===================  =================

\* The root's region then moved to the bottom band between the middles of slices 2 and 3
(170.5 to 239.2 um), next to level-two node 0 and on the way to the corner.

Slice event outputs
-------------------

One run showed ``u_slice_6/sev_data[37]`` at 2,348 ps after the clock, against 218 ps inside the
slice. The scan chain's last flop there drove ``sev_data[37]`` and ``scan_out[2]`` on one net, and
the slice's timing view gave the pin a second, slow arc. Each scan output port now has a buffer of
its own. The leaf's input buffer then met timing again.

Timing at SS after placement
----------------------------

============================================  ===============  ===============
constraints                                   WNS (ps)         TNS (ps)
============================================  ===============  ===============
``test_mode``, ``scan_en`` and the resets     -279.6           -17,214
timed as one core cycle
``test_mode`` bounded at 10 ns                +83.6            0
============================================  ===============  ===============

In the first runs every failure was a port that the flow's constraints timed as one core cycle
from the lower-left corner to the far slices: ``test_mode`` to every slice and through it to
``row_grant`` (195 endpoints), ``scan_en`` (8), ``rst_n`` (4) and slice 7's ``scan_out`` (2).
Sign-off's ``func`` and ``shift`` modes hold ``test_mode`` and ``scan_en`` by case analysis, so
these paths exist only in the flow's mode. A false path from ``test_mode`` left the slices'
``test_mode`` pins unconstrained, and the floorplan stage stopped on them as it should. With a
10 ns bound in its place (a trial copy of the constraints) the top placed at +83.6 ps, its worst
path being leaf 0's timestamp compare.

A trial global route on M2 to M7 (not a flow stage) ended with no overflow. M4 is the busiest
layer at 14% of its tracks, and the wire comes to 297,000 um.

Checks
------

``make flow-check-top`` passes: slices in one row, channels within 10 um, the strip holds every
cell, each merge node under its slices and the root left of the middle, row pins over their
slices and the rest within 60 um of the lower-left corner, 8 core chains of 512 to 513 flops
ending at ``u_slice_0``, slices chained in order to ``scan_out``, layers M1 to M7 for signals and
the grid on M1, M2 and M5 to M9.

Not yet run: the clock tree, routing, the grid's drop, and a flat timing run with the slices'
netlists.
