Slice from clock tree to GDS
============================

We took the placed slice through the back-end stages and ran the whole sign-off on the result.

.. code-block:: sh

   make slice-final slice-routed-picture flow-check
   signoff run signoff/evr_slice.toml -j 8 --out build/signoff/evr_slice.full

.. image:: evr_slice_routed.png
   :width: 200

The picture is made by ``make slice-routed-picture`` from the final DEF and shows M5, where the
supply straps and the long vertical signal wires of the channel lie.

Stages
------

Each stage reads the last one's database and writes its own database and DEF.

- ``slice_cts.tcl`` puts a buffer on every port, builds the trees of both clocks and repairs
  setup and hold at the slow and fast corners together, with 15 ps of hold margin. The port
  buffers are kept from later repairs.
- ``slice_route.tcl`` routes globally on M2 to M5 (the upper clock levels on M4 and M5), repairs
  on the global routes, and routes in detail.
- ``slice_eco.tcl`` times the routed slice on extracted wires and changes it only where setup,
  slew or capacitance fail or hold is under 10 ps, routing again only the nets it touched.
- ``finish.tcl`` (shared with the top) fills the rows, writes the final database, DEF and netlist, and merges the
  GDS with the kit's cell layouts. The SRAMs stay black boxes, as the kit has no layout for them.
- ``slice_views.tcl`` writes the abstract, the netlist, the SPEF and one Liberty view per corner,
  each corner in a session of its own and from the constraints without their driving cells.

Clock tree
----------

The slice's share of the clock budget is 220 ps of insertion from its pin and 60 ps of skew.
With the tree builder's own choice of cells the tree came to 321 to 332 ps at SS, and with LVT
buffers to 283 to 303 ps over nine levels. Two changes brought it to 223 to 234 ps over eight:

- SLVT buffers for the tree (BUFx4 to BUFx12f).
- Clock gates sized and copied where they drive many registers. The FIFO's entry gates drove 90
  registers each through a buffer level of their own, and now each copy drives one cluster.

A trunk of two BUFx24 at the pin and at the channel's centre, with the tree built below it, made
the tree later (256 to 267 ps). Built with ``-clk_nets`` from the centre instead, the gated
branches went unbalanced (116 ps of skew). The tree builder already roots its tree at the
channel's centre, 137 to 148 um above the pin, so we kept its tree.

==========================================  ============  =============  ==========
tree (SS)                                   insertion ps  skew ps        levels
==========================================  ============  =============  ==========
tree builder's own cells                    321 to 332    12             8
LVT buffers                                 283 to 303    20             9
SLVT buffers                                250 to 262    12             10
SLVT buffers, sized and copied clock gates  223 to 234    11             8
same, on the floorplan with SRAM gaps       211 to 227    16             7
routed and extracted, 5% derates            166 to 216    23 (sign-off)  7
==========================================  ============  =============  ==========

On the final outline the routed tree's latest register reads 216 ps at SS with the constraints'
5% late derate, so the tree meets its share. Sign-off measures a mean arrival of 202 ps at SS and
134 ps at FF, 23 ps of skew and a clock slew of 40 ps at the typical corner.

Router markers at the SRAMs
---------------------------

The first route ended with four Metal Spacing markers on M4 that no iteration removed:

.. code-block:: text

   rules/Metal_Spacing/M4: 4 in routing/violations.txt: _03420_ and inst:u_activity.u_bank_1.u_macro
   at 45.824 104.808 um, _03676_ and inst:u_activity.u_bank_0.u_macro at 17.788 104.808 um, ...

Each lies at the lowest pin (``rd_out[0]``) of an SRAM that abutted the SRAM below it: activity
banks 0 and 1 on banks 2 and 3, and refractory pair 3 on banks 0 and 1. That pin sits 48 nm above
the macro's edge, so its wire comes within spacing of the lower macro's obstruction. The
refractory pairs had a 1.2 um gap between them and were clean. The floorplan now keeps at least
1 um below every SRAM, which gives the activity SRAMs a pitch of 23.76 um instead of 21.6. The
utilization and the channel stay as they were.

=============================  ===========  ===========  ============  ===========  ======
floorplan                      SS WNS ps    FF hold ps   overflow      router DRC   util
=============================  ===========  ===========  ============  ===========  ======
abutting activity SRAMs        +135.6       +10.6        0             4            53.9%
1 um under every SRAM          +116.5       +8.1         0             0            53.9%
=============================  ===========  ===========  ============  ===========  ======

Slack is from the route stage's extraction. Both global routes ended without overflow, at 19%
of the tracks.

Outline for the routed design
-----------------------------

The floorplan had sized the core for the placed design, with 5% over the scanned netlist's cell
area for placement buffers. The routed slice held 12% more (2,328 to 2,611 um2) once port
buffers, the clock tree with its gate copies, and hold buffers were in, and read 53.98% against
the 53% target. The allowance is now 12%, which makes the core 4.32 um taller.

==========================  ============  ============  ============  ==========  ==========
allowance                   core height   placed util   routed util   SS WNS ps   FF hold ps
==========================  ============  ============  ============  ==========  ==========
5%                          293.76 um     53.05%        53.98%        +141.8      +7.3
12%                         298.08 um     52.29%        53.37%        +101.3      +15.5
==========================  ============  ============  ============  ==========  ==========

The first row is sign-off's, the second the route and ECO stages' extraction. The placement's
rule check reads the placed layout against the same window (52.5 to 53.5%) and now fails there
at 52.29%, because placement holds about a point less than the routed slice.

Port buffers and ECO
--------------------

On the taller outline, setup repair at the clock tree took out the buffer that ``buffer_ports``
had put on ``ring_rst_n``, and sign-off failed ``electrical`` on it:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The port buffers are now marked so that repairs leave them in place. Their paths then kept less
hold on extracted wires (+5.2 ps at FF, from ``scan_in[2]`` to a chain's first flop), so the ECO
stage now also acts when hold is under 10 ps. It added or resized 321 cells, routed 626 nets
again without a marker, and left +15.5 ps.

Hold margin
-----------

Repair first aimed at 10 ps of hold beyond the constraints. Flat timing at the top reads hold
inside a block a few ps worse than the block alone, so the clock tree and route stages now aim
at 15 ps. That took 671 hold buffers at the tree instead of 395, and left sign-off's worst hold
at FF where it was (+7.3 ps), because that path starts at ``scan_in[1]``, whose input delay
counts from the mean clock arrival, and ends at a chain's first flop behind a late clock gate.
The flop-to-flop paths gained the margin.

Sign-off
--------

Seven whole runs were made on this flow. The first ran while synthesis rewrote the netlist and
the flow rebuilt the layout under it, and is not counted. The later ones:

==================================  ==========  =====================================================
layout                              verdict     items not passed
==================================  ==========  =====================================================
abutting activity SRAMs             FAIL        routing (4 markers), gatesim, mutants, record
1 um under every SRAM               FAIL        none but pending rows of items that now pass
hold margin 15 ps, ``--record``     FAIL        none but pending rows of items that now pass
same layout, pending list cleared   PASS        none
outline for the routed design       FAIL        electrical (ring_rst_n unbuffered), record
port buffers kept, ECO, --record    PASS        none
==================================  ==========  =====================================================

The gate-level runs of the first layout were built while the pixel die model was changed to
ignore grants before the reset has acted, and failed on the old model. Mutants reached 87% once
the bench gained tests. The last run recorded its figures in ``runs/signoff.csv`` and ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS evr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================  ==========  ===========
figure                   final run   limit
=======================  ==========  ===========
setup slack, SS          +110.8 ps   0
hold slack, FF           +14.1 ps    0
clock latency, SS mean   202 ps      220 (plan)
clock skew               23 ps       60 (plan)
clock slew, typical      40 ps       60
static IR drop           0.31%       0.5%
power (workload)         50.4 mW     estimate
utilization              53.37%      52.5 to 53.5%
router markers           0           0
DRC markers              0           0
=======================  ==========  ===========

Not checked here: the abstract and timing views at the top, which the top's own run reads. Power
and IR drop rest on the SRAMs' typical view and the 1.5 mW per SRAM of the specification, so they
are estimates. The kit has no antenna rules, so no antenna check ran. The placement's rule check
fails its utilization window on the placed layout, as described above.
