Top constraints for the layout flow
===================================

The layout flow reads the top's constraints with no mode set. It then leaves ``scan_en`` and
``test_mode`` free, so that the scan hops get hold repair, and times every port at the
functional period. After the first placement of the top the worst paths at SS were all ports
that change only in test or only around a reset, timed as one core cycle from the lower-left
corner to the far slices:

.. code-block:: text

   worst slack max -279.60
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_slice_7 (rising edge-triggered flip-flop clocked by clk)
                          1176.00 1176.00   max_delay
                          -808.15  367.85   library setup time
                                   -279.60   slack (VIOLATED)

Timed in the sign-off modes, the old constraints failed as well. ``func`` and ``shift`` both
showed ``rst_n`` at ``u_slice_7`` at -392 ps, because the slice's view carries the reset's path
through the test bypass in every mode, and ``func`` showed ``scan_out[7]`` at -295 ps, because
the chain's last flop in slice 7 drives ``scan_out`` through about 500 um of wire against one
core period less the 200 ps output delay.

Cause and fix
-------------

- ``test_mode`` changes only while the clocks are stopped. In the flow mode it gets a bound of
  one shift period and no hold check. A false path is not enough, because it leaves the slices'
  ``test_mode`` pins without a check, and the floorplan stage stops on unconstrained endpoints.
- ``scan_en`` stays low in functional operation and changes in test only, where the core clock
  runs at the 10 ns shift period for capture too. In the flow mode it is bounded by that period
  and keeps its hold check.
- ``scan_in`` and ``scan_out`` carry data only in test. Outside the ``shift`` mode they are
  bounded by the shift period, which cures the ``func`` miss above.
- The raw resets assert without a clock and are released by a synchronizer at each level. The
  slice's timing view counts the reset on to its farthest register, about 800 ps, for which the
  slice has its own bound of one core period. The top's bound is now two core periods, one for
  the slice and one for the top's wires to the farthest slice.

The sign-off modes keep their case analysis on ``scan_en`` and ``test_mode``, so of the changes
above they see only the reset bound and the bounds on the chain ends in ``func``.

Results
-------

We placed the top from its netlist with the placed slice's abstract and slow timing view, with
ideal clocks, and timed the result at SS under both sets of constraints. The first row is the
placement that the old constraints drove.

=====================================  ==========  ============  ==========  ==========
constraints, placement                 flow WNS    flow TNS      func WNS    shift WNS
=====================================  ==========  ============  ==========  ==========
old, placed with the old               -279.6 ps   -17,214 ps    not run     not run
old, placed with the new               -856.3 ps   -726,774 ps   -391.6 ps   -391.6 ps
new, placed with the new               +99.0 ps    0             +99.0 ps    +604.3 ps
=====================================  ==========  ============  ==========  ==========

.. code-block:: sh

   make place-top FLOW_BUILD=build/constraints/flow

The worst path is now a scan hop from one slice's ``scan_out`` to the next slice's ``scan_in``
(+99.0 ps), then the leaf merge node's compare (+109.0 ps). The worst hold slack is -2.9 ps,
before any hold repair.

The early sign-off runs pass on both levels, in ``func`` and ``shift`` at every corner: the
slice on its placed DEF, and the top on its synthesized netlist with the routed slice's timing
views, so that the paths into the slices were judged too.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 223 s
   PASS  constrained  19 of 19 items passed, 224 s
   PASS  sdc          21 of 21 items passed, 226 s
   SIGNOFF PARTIAL evr_top (not signed off): 4 passed; not applicable: placement; ...

Not checked
-----------

Clocks are ideal throughout, and hold was not repaired. The scan flush bench holds ``scan_en``
high, so no simulation yet shows that ``scan_en`` changes only at the shift period. In CI the slice is not routed, so there the
top's early run has no slice views and leaves the paths into the slices unjudged.
