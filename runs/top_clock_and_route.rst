Top clock tree and routing
==========================

We took the top from its floorplan through the clock tree, routing, an ECO check, fill and GDS,
with the routed slice's abstract and its slow and fast timing views (slice outline 63.612 x
300.24 um), and ran the sign-off's timing and layout checks on the result.

.. code-block:: sh

   make top-final top-routed-picture
   signoff run signoff/evr_top.toml --only timing,layout --out build/signoff/evr_top.tl

.. image:: evr_top_routed.png
   :width: 600

The picture is made by ``make top-routed-picture`` from the final DEF. It shows the routing layers
M2 to M7 without the supply nets. The strip's wiring is the band along the bottom edge, with the
trunks of both clocks highlighted, and the row ports' buffers and their wires form the thin band
along the top edge.

Clock structure
---------------

``flow/top_cts.tcl`` builds the core clock's trunk and tree itself and leaves only the leaf trees
to the tree builder:

- A root buffer at the clock pin and two repeaters carry the clock 272 um along the middle of the
  strip to the centre of the slice row (BUFx16f, SLVT, one every 91 um).
- From the centre a balanced binary tree of the same buffer splits at x = 136 and 411 um, then
  at 67, 205, 342 and 480 um, and ends in one leaf buffer under each slice's clock pin. Node
  positions come from the slices' clock pins by query.
- The top's registers fall into nine groups: one for each slice column, and the event port at
  the lower-left corner. Each group hangs from a tap buffer beside the leaf buffers of its node,
  so its tree starts at the depth of the slice pins. The event port's tap stands at the corner.
- The tree builder then builds the trees behind the 42 clock gates first and the tap nets' trees
  after them, so that each tap tree knows the delay behind its gates.
- Delay buffers between each tap buffer and its tree match the group's mean arrival at SS to the
  middle of the slice's earliest and latest register, which the slice's view gives by the slew at
  its pin. The matching runs on a trial global route.
- The ring clock takes the same path with BUFx8. Its registers hang one level higher, beside the
  nodes over four slices, because the ring node's clock gates take longer than the slice's own
  ring tree.

The trunk nets keep twice the spacing on M6 and M7, and the flow routes clock nets that reach no
register or slice on M5 to M7, so the trunk runs on M6 and drops on M5 and M7.

Clock figures
-------------

Extracted wires after detailed routing, by the route stage. A slice's registers are its pin's
arrival plus the delays of its own tree from its view, so every figure that includes them is an
estimate. SS arrivals are late and FF arrivals early, with the constraints' 5% derate.

==========================================  ===========  ===========  ==============
figure                                      SS           FF           budget
==========================================  ===========  ===========  ==============
clock pin to slice pins                     258 to 280   159 to 177   300 ps
clock pin to the taps                       261 to 288   161 to 181   300 ps
spread over slice pins and taps             30.4         21           30 ps
top registers                               433 to 476   257 to 283
slice registers, by the view                435 to 489   278 to 316
core domain, insertion                      489          316          520 ps (limit 595)
core domain, skew                           56           59           90 ps (limit 100)
ring domain, insertion and skew             428, 34      256, 24
==========================================  ===========  ===========  ==============

The spread over the slice pins and taps is 0.4 ps over its share at SS, with the tap under
slice 2 latest (288 ps); the domain's skew keeps 34 ps of its 90. At FF the top's registers
arrive 20 to 35 ps before the middle of the slices' registers. The tap
delays are cells, which speed up more from SS to FF than the slice's tree, whose delay is partly
wire. Hold repair covers the difference.

Decisions
---------

**Gated branches.** In the first run a single tree builder call took the tap nets and the gated
nets together. Each tap tree treated its clock gates as registers, so the registers behind the
gates came up to 190 ps after the others of their group, and hold repair added 1,302 buffers.
With the gated nets built first, their registers came within 20 ps of the rest, and hold repair
needed 178.

**Matching on global routes.** Wire estimates from the placement rate the local trees about 25 ps
faster against the trunk than the routed wires do. Matched on the placement, the group under
slice 2 arrived 23 to 42 ps after the target at global route. Matched on a trial global route,
every group lands within 17 ps of it.

**Trunk rule.** The plan asks for a double-width trunk. M6 takes no width between 0.032 and
0.16 um, and with a rule of 0.064 um the router wrote all 1,232 um of the trunk at the minimum
width (``DRT-9919``). A rule of 0.16 um was kept, but it sped the trunk up by 3 to 5 ps only, and
the global route's estimate rated it about 50 ps slower than the routed wire, which misplaced the
tap delays. The trunk therefore keeps the minimum width with twice the spacing.

**Fences.** The strip's upper band is fenced for the leaf merge nodes, and the legalizer first
moved the leaf buffers 9 to 18 um down, unequally. A clock cell that stands in a fence now joins
it, and every leaf sits under its pin.

==========================================  ======================  ======================
run                                         hold buffers, tree      hold buffers, route
==========================================  ======================  ======================
one tree builder call                       1,302                   not run
gated nets first, matched on the placement  178                     450
matched on a trial global route, leaves     101                     202
in their fences
with the row ports' buffers                 226                     377
==========================================  ======================  ======================

The left half of the tree arrives about 15 ps after the right half. Its branch from the centre
runs beside the trunk and takes more M7 jogs than the right one (15 um against 2 um).

Row port buffers
----------------

The first sign-off run failed ``electrical`` on the row buses, which ran from the top edge straight
to the slices' pins:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 2080 ports meet logic with no buffer or pad between: row_data[0], ...

The die is now 6.48 um taller than the slice row and its strip, not 2.16 um. The tap cells' halo
leaves eight rows (2.16 um) along the top edge, above the slices, and the floorplan stage puts a
BUFx2 below each of the 2,080 row pins there, inside a fence, kept from repair. The input buffers
drive the slices' row pins a few um below them, and each ``row_grant`` buffer drives its port.
With those in place the check named the eight ``ring_in_data`` ports, which reach the ring
node's registers alone, and the floorplan stage now gives each a buffer beside its pin too.

Routing and timing
------------------

Global routing on M2 to M7 ends with no overflow. Its tightest area, at x = 202 um by the edge of
level-two node 0's fence, is filled to 114% of what detailed routing can reach, on 0.2% of the
die. Detailed routing ends with no violation, 339,992 um of wire and 221,251 vias, 42,600 um
more than before the row port buffers. No ECO repair was needed.

============================  ==========  ==========  ==========  ==========
stage                         SS setup    FF setup    SS hold     FF hold
============================  ==========  ==========  ==========  ==========
placement, ideal clocks       +114.5      n/a         n/a         n/a
tree, after repair            +79.8       +383.8      +37.9       +10.0
global route, after repair    +114.3      +378.2      +38.7       +11.5
routed, extracted             +124.6      +379.9      +40.1       +10.9
============================  ==========  ==========  ==========  ==========

TNS is 0 at every stage.

Sign-off
--------

Three runs of ``--only timing,layout`` judged the top as it changed:

==============================  ========  ========  =============================================
layout                          setup     hold      failed or open
==============================  ========  ========  =============================================
no port buffers, slices 0 mW    +84.6     +9.5      electrical: 2,080 row ports
no port buffers, slices 50 mW   +145.1    +10.4     electrical: 2,080 row ports; ir: 8.95%
row port buffers                +136.5    +9.4      electrical: 8 ring_in_data ports; ir: 8.06%;
                                                    placement: no verdict
==============================  ========  ========  =============================================

Setup is the worst at SS in ``func``, hold at FF. Clocks, constrained, exceptions, sdc, slack,
corners, parasitics, routing, macros, grid and power passed in every run, and antenna has nothing
to judge on ASAP7. The first two runs read the top's own registers at 426 and 434 ps of clock
latency with 33 and 44 ps of skew, a clock slew of 27 ps at TT against the 60 ps limit, and 10
and 14 ps of skew at the port registers. The final layout, with the ring port buffers too, goes
to a whole sign-off run.

The whole sign-off run on the final layout, with the ring port buffers too, confirmed the
figures above where it had finished when this record was written. Its open and failed items:

- electrical: ``evt_ready`` and ``ring_in_frame`` now meet logic with no buffer. The place
  stage's repair had buffered them in earlier builds; each corner port needs a buffer of its own,
  kept from repair, as the ring data inputs have.
- placement: no verdict, as below.
- crossings: the reset crossings from ``rst_n`` and ``ring_rst_n`` end at the slices' reset pins,
  which the check does not take as flip-flops (16 ends).
- equiv and rtl: 9 of 1,896 slice inputs differ from the synthesized netlist and the RTL, the
  slices' ``scan_in`` pins that the scan stitching feeds. rtl also leaves 6 of 4,233 registers
  undecided, the event port's parity registers.
- ir: 8.06% on VDD and 7.61% on VSS, as below.
- LVS, bench, coverage, routing, macros, power, grid, slack, corners, clocks, sdc, exceptions and
  constrained passed, and the pending rows under which nothing failed (structure, gatesim, lvs)
  were taken out. DRC, mutants and levels were still running.

With the band above the slices, the check's ``check_placement`` stops with no verdict:

.. code-block:: text

   RESULT 1 vector::_M_range_check: __n (which is 1213) >= this->size() (which is 98)

Its placer indexes rows by height and finds no row over the slices between the strip and the
band. The flow's own ``check_placement`` passes on the same layout. Rows laid under the slices
to close the gap let the placer put cells there, and global routing then failed, so that try was
dropped.

Static drop
-----------

The eight slices draw 403 mW of the top's 407 mW, 50.4 mW each by the slice's own run, or
2.6 W/mm2 over their area against the 1.7 W/mm2 of the plan. The top's drop failed at 8.95% on
VDD and 8.58% on VSS, with the worst node at each slice's middle (``u_slice_7`` at 514.3, 173.9),
and at 8.06% and 7.61% on the taller die.

The drop does not come from the bumps. With bumps 2.9 times as dense on each rail (25 by 35 um, a
trial configuration on the build before the row port buffers), it fell only to 7.62%. The largest currents at each slice run in its
0.12 um M5 supply pins, up to 2.1 mA over the 2.8 um from the slice's mid-height (y = 173.88)
to the nearest M6 strap: the check feeds each slice's power into its pins at that one height,
not over the slice's area as its own grid spreads it.

Open points
-----------

- Static drop: 8.06% on VDD and 7.61% on VSS against the top's 2.0%, dominated by each slice's
  power entering its M5 pins at one height.
- The check's ``check_placement`` gives no verdict on a die whose rows stop under the slices.
- The spread over slice pins and taps is 30.4 ps at SS against 30 ps.
- ``evt_ready`` and ``ring_in_frame`` need buffers of their own, like the other corner ports.
- DRC had not finished on the top's GDS when this record was written; LVS passes. The whole
  run's deck splits the die into 374 windows and had finished 79 of them in 23 minutes. Those
  windows hold 61,458 markers, most of them on via rules of the grid and the routing
  (``V7.M8.AUX.2`` 15,523, ``V5.M6.AUX.2`` 12,365, ``V4.M5.AUX.2`` 12,175, ``V2.M3.AUX.2`` 6,098,
  ``V6.M7.AUX.2`` 4,584), then ``LIG.S.4-5`` 3,542 and ``M4.S.5`` 2,408. Whether these classes
  lie beyond a stock block's is decided only at the end of the check, which was not reached.
- Mutants, levels and goals were run apart from the whole run while its DRC went on
  (``--only mutants,levels,goals,faults``): mutants pass with 30 of 30 and 17 of 20 caught, and
  levels passes on the slice's whole run. Goals need the bench's figures, which that partial run
  does not have; the whole run's bench measured 1,000 events per 1,000 cycles and 0 lost. The merged GDS
  holds the slice's cell and the 127 kit cells that both use exactly as their own GDS files do.
- Flat timing with the slices' netlists was not run here.
- The own floorplan rule that every top cell lies in the strip does not yet know the band of
  row port buffers.
