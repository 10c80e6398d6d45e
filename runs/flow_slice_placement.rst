Slice through global placement
==============================

We ran the slice's floorplan and placement stages on the first synthesized netlist (14,075 cells,
3,355 registers), then the floorplan and scan rules and the early sign-off.

.. code-block:: sh

   make slice-place slice-abstract slice-picture flow-check flow-check-fail
   signoff run signoff/evr_slice.toml --early build/flow/evr_slice/2_place.def

.. image:: evr_slice_placed.png
   :width: 200

The picture is made by ``make slice-picture`` from the placed DEF. The mirrored left column and
the right column face the 28 um channel with their pins. The four refractory pairs stand from the
top, the two activity pairs below them, and the row pins run along the top edge.

Outline
-------

The cells come to 2,328 um2 once every flop is counted as its scan flop, against 3,300 in the
plan, so the core is 61.452 x 293.76 um rather than about 315 um tall. Timing-driven placement
buffers the wide fanouts that synthesis leaves to the layout, which added 4.7% of cell area. We
size the outline for the placed design with that allowance, so the placed utilization lands on
the target.

=====================================  ===========================  ==========================
figure                                 first run, no allowance      with the 5% allowance
=====================================  ===========================  ==========================
core                                   61.452 x 287.28 um           61.452 x 293.76 um
utilization at the floorplan           52.94%                       53.06% (with allowance)
utilization after placement            53.50%                       53.10%
=====================================  ===========================  ==========================

Timing at SS after placement
----------------------------

Clocks are ideal, with the constraints' 5% derate and 35 ps of setup uncertainty. On the second
netlist the worst path ran from the row arbiter's FIFO reservation through the grant logic at the
top of the slice and back to the reservation register at 103 um, 332 um of wire for two flops 2 um
apart:

.. code-block:: text

   Startpoint: u_row_arbiter.reserved[0]$_SDFF_PP0_
   Endpoint: u_row_arbiter.reserved[4]$_SDFF_PP0_
      load_slew1691/Y (BUFx3_ASAP7_75t_R)   at y = 139.6 um
      _21298_/Y (AO21x2_ASAP7_75t_L)         at y = 265.4 um
                                   -75.50   slack (VIOLATED)

The logic itself takes 700 ps; the rest is the slow buffering of the long return. Timing repair
after the first repair of slews closes it, so the place stage now runs both.

=========================================  ===============  ===============
stage script                               WNS (ps)         TNS (ps)
=========================================  ===============  ===============
without timing repair                      -75.5            -98.2
with timing repair                         +149.6           0
with timing repair, next netlist (14,083)  +116.8           0
=========================================  ===============  ===============

Timing-driven global placement stays on. Without it the wire was 15% shorter, but timing repair
had to resize 1,633 cells instead of 648 and the worst slack came out 37 ps lower.

===============================  ==================  =================  ==============
global placement                 HPWL (um)           cells resized      WNS (ps)
===============================  ==================  =================  ==============
timing-driven                    134,516             648                +149.6
wirelength only                  114,560             1,633              +112.3
===============================  ==================  =================  ==============

A trial global route on M2 to M5 (not a flow stage) ended with no overflow, at 13% of the tracks
and 193,000 um of wire.

Checks
------

- Rules (``make flow-check``): every rule passes, among them 8 core chains of 390 to 391 flops on
  ``clk`` and one ring chain on ``ring_clk``, none ending on a synchronizer's first stage.
- ``make flow-check-fail`` rejects a pin order with ``row_data[0]`` and ``row_data[1]`` swapped.
- Early sign-off: lock, placement (taps), exceptions, constrained and sdc pass.

A later scan fix made each scan output port drive its own buffer. Before it, the chain's last
flop drove its functional net and the port together, and the slice's timing view gave that
output a second arc of 2.1 ns (see the top's run record).

Not yet run: the clock tree, routing and everything after them.
