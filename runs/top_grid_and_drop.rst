Top grid and static drop
========================

The top's share of the static drop is 2.0% of the supply on each rail. On the first grid the
sign-off check gave 8.06% on VDD and 7.61% on VSS (run record Top clock tree and routing). We
changed the grid above M7 and wrote an analysis of our own that draws each slice's current as
the slice's grid does. Both levels were then rebuilt from a clean checkout and run whole.

Grid
----

The first grid had M8 and M9 straps 1.6 um wide every 25 um on each rail, and one feed point a
bump. An M9 strap then carried a bump's current along 25 um of thin metal before it reached the
next M8 crossing. The grid now has straps 2 um wide (the widest the layers allow) every 12.5 um,
and each bump is fed at three points along the M9 strap under its pad, 6 um apart. The bumps
stay 50 um apart on each rail, 11 x 6 = 66 a rail.

Two models of a slice
---------------------

The sign-off check counts each slice with the power of its own whole run (50.42 mW) and feeds
it into the slice's M5 supply pins at one point, mid-slice (y = 177.12 um). Each 0.12 um pin
then carries its share of the slice current, about 4 mA, from the two M6 straps nearest that
point. That stretch of M5 alone accounts for about 3 points of the figure.

The slice's own grid draws its current from every M1 rail along the whole pin. Our analysis
(``scripts/ir_top.py``, ``make check-ir-top``) reads the same final layout, the same bumps from
the sign-off configuration and the powers of both whole runs, and cuts each slice pin of the
abstract into pieces one M6 pitch (10.8 um) long, so that the slice current enters the top's
grid along the whole pin. Layer and via resistances are the kit's, M8 and M9 as M7, the same
ohms a square as the sign-off check uses. The supply is 0.7 V, as in the sign-off check.

The two current files show the difference. In the sign-off check's, the M5 pieces of slice 1's
pins that end at y = 177.12 um carry up to 3.4 mA, and no other piece of those pins carries
more than 0.45 mA. In a trial of our analysis with the current file written, no piece of
the same pins carries more than 0.06 mA. The same trial with the pins left whole gave the same
1.89% and 1.76%, so the layout tool's drop analysis already spreads a macro's current over every
node of its pins, and the cut keeps the result independent of that. Both trials were made by
hand on the final layout and are not part of the make targets.

Results
-------

============================================  ====================  ====================
run                                           VDD                   VSS
============================================  ====================  ====================
sign-off, first grid                          8.06%                 7.61%
own analysis, first grid                      3.63%                 2.66%
sign-off, 2 um straps every 12.5 um           5.16%                 5.50%
own analysis, 2 um straps every 12.5 um       1.89%                 1.76%
own sum with the slice's 0.27%                2.16%                 2.02%
sign-off, M6 pair below the slices' top       5.29%                 5.90%
own analysis, M6 pair below the slices' top   1.80%                 1.52%
own sum with the slice's 0.43% and 0.41%      2.23%                 1.93%
============================================  ====================  ====================

The last three rows are those of the release run (run record Release 1.0), on the shorter
slices and the M6 offset of the section below. Its sign-off lines:

.. code-block:: text

   fail drop/VDD: 5.2939 % (at most 2), 37.1 mV at u_slice_7 (514.284, 176.04) [open: tool: ...]
   fail drop/VSS: 5.8994 % (at most 2), 41.3 mV at u_slice_2 (170.652, 176.04) [open: tool: ...]
   PASS ir_VDD: 1.80 % (at most 2.0), 12.6 mV at u_slice_7 (514.2840, 176.0400)
   PASS ir_VSS: 1.52 % (at most 2.0), 10.6 mV at u_slice_0 (33.2760, 176.0400)
   PASS ir_VDD: slice 0.431% + top 1.802% = 2.233%, limit 2.5%
   PASS ir_VSS: slice 0.415% + top 1.517% = 1.932%, limit 2.5%

The rows above them come from the rebuild before the scrub steal was removed.

The own figures on the grid of that rebuild came from ``make check-ir-top`` and ``make check-ir-total``
on the layouts of the clean rebuild. The worst nodes lie at the middle of the end slices
(``u_slice_7`` at 514.28, 177.12 on VDD, ``u_slice_0`` at 33.28, 177.12 on VSS), furthest from
the bumps of the middle columns.

Sign-off's lines on that grid:

.. code-block:: text

   PASS  power        4 of 4 items passed
           note: each evr_slice counts with the 50.42 mW of its own run
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.1626 % (at most 2), 36.1 mV at u_slice_1 (102.156, 177.12)
           fail drop/VSS: 5.5017 % (at most 2), 38.5 mV at u_slice_2 (170.652, 177.12)

A first whole run of the top on the rebuild gave 0.46% and 0.52%. It had no slice run to read,
so it counted the slices at 0 mW (``power/instances.tsv``) and its power was 3.3 mW. The whole
runs now keep the command's own folders (``build/signoff/evr_slice`` and ``evr_top``), where
the top's run finds the slice's.

``make signoff`` then ran in a fresh clone with an empty build folder (62 minutes, 14 cores for
sign-off). It gave the same figures in ``runs/signoff.csv``, and its verdicts were:

.. code-block:: text

   SIGNOFF PASS evr_slice: 27 passed
   OPEN  placement    3 of 4 items passed
   OPEN  ir           0 of 2 items passed
   SIGNOFF OPEN evr_top (not signed off): 26 passed; open: placement, ir
   PASS: static drop within its limit on every rail

Shorter slices and the M6 offset
--------------------------------

The removal of the scrub steal (run record Scrub steal, scrub bounds and status snapshot) made
the slice one 2.16 um step shorter, 300.24 um, and the die 330.48 um tall. On that layout the own
analysis read 2.20% on VDD, over the top's 2.0%, and the sign-off check 6.33% and 5.86%. We
isolated the cause with trials by hand on copies of the analysis, outside the make targets.
The trials on the earlier layout take the new runs' powers, for the top's own cells those whose
names still match:

===================================================================  ==========
trial                                                                VDD
===================================================================  ==========
earlier layout, earlier slice abstract                               1.88%
earlier layout, its top M8 strap removed                             1.88%
earlier layout, new (shorter) slice abstract                         2.19%
new layout, slice pins cut in 5.4 um or 1.08 um pieces               2.20%
new floorplan, M6 pair 1.08 um below the slices' top (slices only)   1.80%
===================================================================  ==========

The M6 straps sit at a fixed pitch from the core's bottom edge. On the earlier layout a pair
crossed the slice straps 1.2 um below their top end. On the shorter slices the last crossing lay
9.9 um below it, so that stretch of every strap was fed from one end only. The grid script now
derives the M6 offset from the slices' top edge, which puts a pair 1.08 um below it. The rest of
the grid is unchanged.

What the own analysis models
----------------------------

The stand-in has 0.20% of margin on VDD against the top's 2.0% in the release run, so an
integrator should know what it covers.

- Modelled: the top's final grid from M1 to M9 with the kit's layer and via resistances (M8
  and M9 at M7's ohms a square, as the sign-off check takes them), the top's own cells at the
  powers of its whole run, each slice as one current source spread evenly over its M5 pins at
  the power of the slice's whole run, and each bump as three ideal feed points, 6 um apart, on
  the M9 strap under its pad.
- Left out: the spread of current inside a slice, where the twelve SRAMs draw most of its
  power at their own M4 pins rather than evenly along the M5 straps; the SRAMs' power at any
  corner but typical, since their views are typical only; the bump, package and board
  resistance above the pad, which the chip's own analysis must add; dynamic drop; and current
  density, for which the kit gives no limit.
- The slice's own drop (0.43% in the release run's slice run) is added to the top's worst node, not solved
  together with it. The two worst nodes need not lie at the same place, so the sum can overstate
  the drop at any one cell.
- Drop scales with current. The die's current would have to rise by 11% (0.20 / 1.80) to use up
  the VDD margin, which is within the uncertainty of typical-only SRAM views.

Open points
-----------

- The sign-off figure stays open under ``evr_top:ir`` with a reason that starts with 'tool:'.
  The own analysis stands in for it, and the README says so.
- Current density is not judged. ASAP7's LEF gives no limit.
- The own analysis takes each slice's current as uniform along its pins. The slice's own
  drop, 0.43% by its sign-off run, is added on top and not combined node by node.
