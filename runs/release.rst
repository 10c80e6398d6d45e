Release 1.0
===========

Release 1.0 is commit 49caed4. We cloned it into an empty folder on the build machine and ran,
one after the other, ``make signoff``, ``make handoff`` and ``signoff run --release`` on both
levels, each whole run with 14 cores.

make signoff
------------

Both levels were rebuilt from the sources (synthesis, floorplan, placement, clock tree, routing,
ECO, fill, GDS and views), both whole sign-off runs recorded their figures in
``runs/signoff.csv``, and the own checks ran on the final layouts. It took 57 minutes and ended
with exit 0:

.. code-block:: text

   SIGNOFF PASS evr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  placement    3 of 4 items passed, 72 s
   OPEN  ir           0 of 2 items passed, 780 s
   SIGNOFF OPEN evr_top (not signed off): 26 passed; open: placement, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had nothing to compare in a clone outside the project's own folder, and reads
N/A there. Both layouts are identical, DEF for DEF, to a rebuild of the same sources on the
development machine.

==============================  =================  =================
figure                          slice              top
==============================  =================  =================
setup at SS, hold at FF         +131.5 / +10.2 ps  +100.4 / +9.2 ps
cells at synthesis              13,951             11,810
die                             63.612 x 300.24    547.02 x 330.48
power                           50.3 mW            405.8 mW
static drop, sign-off check     0.43% / 0.41%      5.29% / 5.90%, open
mutants                         27/30, 19/20       29/30, 17/20
coverage, lines and branches    99.6%, 99.5%       99.7%, 99.6%
==============================  =================  =================

make handoff
------------

``make handoff`` then built both hand-off sets in about 2 minutes, and every SDC read back
cleanly (run record Hand-off views and their read-back):

.. code-block:: text

   handoff: build/handoff/evr_slice build/handoff/evr_top hold no path of this machine and no unresolved constraints
   readback: evr_slice func slow setup 125.6 hold 38.8
   readback: evr_slice func fast setup 229.8 hold 11.5
   readback: evr_top func slow setup 90.4 hold 41.3
   readback: evr_top func fast setup 360.9 hold 9.3

Each set holds 12 files and its manifest. The manifests name the commit as 49caed4 with changes
in the tree, because the whole runs' ``--record`` had rewritten ``runs/signoff.csv`` in the
clone. No other file differed.

signoff run --release
---------------------

Both levels were then run whole with ``--release``, each in its own output folder, so that the
whole runs' folders stayed as ``make signoff`` left them. The slice passes. The top fails, as
expected, on its two 'tool:' items, which a release run does not accept as open:

.. code-block:: text

   SIGNOFF PASS evr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ERROR placement    3 of 4 items passed, 80 s
           error legal: check_placement gave no verdict; see build/signoff/evr_top.release/placement/legal.log [open: tool: ...]
   FAIL  ir           0 of 2 items passed, 776 s
           fail drop/VDD: 5.2939 % (at most 2), 37.1 mV at u_slice_7 (514.284, 176.04) [open: tool: ...]
           fail drop/VSS: 5.8994 % (at most 2), 41.3 mV at u_slice_2 (170.652, 176.04) [open: tool: ...]
   SIGNOFF FAIL evr_top (not signed off): 27 passed; failed: placement, ir; not applicable: lock, frozen, antenna, rebuilt, faults

The slice's release run took 16 minutes and the top's 37, most of it in DRC (374 of 1,870
windows, no marker outside the 16 rules that stock blocks break too). With the figures now
recorded, both record checks pass. Everything else of the top passes, its bench, coverage and
mutants included.

What is released
----------------

- Signed off: ``evr_slice``, SIGNOFF PASS in the whole run and in the release run.
- Not signed off: ``evr_top``. Its static drop and placement legality are faults of the sign-off
  command and stay in ``signoff/pending``. Their stand-ins pass: the spread drop analysis (1.80%
  and 1.52% against 2.0%, 2.23% and 1.93% with the slice against 2.5%) and the flow's own
  ``check_placement``.
- Known deviations: the strip-edge activity rule (design review R7) and the cell count, about
  123,000 against the estimate of 177,000.
