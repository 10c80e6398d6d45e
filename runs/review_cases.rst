Second review cases: scrub slots and settings in RUN
=====================================================

A second reading of the plan gave six cases (design review R17 to R22). We wrote a directed
round for each into the slice bench from the interface specification, ran them on the frozen
RTL (unchanged from ``d243943`` to ``b05fbd9``) and again after the fixes of ``6b1523c``.

Rounds and results
------------------

=====  ===================================  ==================================  ==========================
case   bench round (run)                    frozen RTL                          after the fix
=====  ===================================  ==================================  ==========================
R17    three 10 ns core resets, and a       pass                                pass
       ring reset keeping the settings
       (``reset_core``, ``reset_ring``)
R18    48 lone-row rounds with the request  pass, no second grant was ever      pass
       dropped at the answer                made
       (``unsolicited``)
R19    worst row order at full rate         fail, 494 half-rows per kcycle      pass, 500
       (``full_rate``)                      (``half_rows_per_kcycle_worst``)
R20    refractory scrub at its bound        pass                                pass
       (``scrub``)
R21    period, window and shift changed in  fail at the first ``REFRACTORY``     pass
       RUN (``filters``)                    write
R22    activity reject updating its age     pass                                pass
       (``filters``)
=====  ===================================  ==================================  ==========================

The bench holds twelve runs, the sign-off command's limit, so each round sits in the run that
fits it and can also be started alone (``+test=full_rate_worst``, ``short_reset``,
``ring_reset_keeps``, ``lone_row``, ``scrub_edge``, ``settings``).

R19, the worst order
--------------------

With every ``row_sel`` at 0, both halves of every row used one refractory pair, and every
half-row held the activity banks for its slot. Two pairs and half of the tile rows then had no
free slot, and the scrubber's steal withheld a grant every 512 cycles. The figure was 494 over
20,000 cycles, below the 500 that the requirement of one half-row every two cycles gives.

The fix gives the two halves of a row two pairs, ``{row[0], half}`` at address ``row[8:1]``, and
reads and writes the activity banks once a row. The first slot writes the write-back of both
halves, and the second half takes its window flags for tiles 7 to 15 from registers. Both give
the decisions of a second read after the first write-back, so the reference model did not
change. Every row now leaves each pair and the activity banks a free slot. The steal counter
stayed as a bound and did not fire in any run. It was later removed as dead logic (design review
R23).

R21, settings in RUN
--------------------

Ages written as exactly expired under one period have no meaning under another, and no
rewrite can recover the times that were clamped. A changed ``REFRACTORY`` or
``ACTIVITY_WINDOW`` now holds the grants, lets the granted rows finish under the settings in
force, and then runs the initialization pass under the new ones. The filters start with no
earlier event, as after a core reset, and the reference model clears its history at that point.
Writing the same value again keeps the history.

Layout after the change
-----------------------

================================  =============  ==============  ==============
figure                            before         after           run
================================  =============  ==============  ==============
slice cells (synthesis)           14,106         14,858          synthesis
setup at SS, routed slice         +110.0 ps      +110.0 ps       slice flow, ECO
hold at FF, routed slice          +14.1 ps       +13.5 ps        slice flow, ECO
================================  =============  ==============  ==============

The cells include 19 more registers (the settings in force, the second half's tile events and
the forwarded flags) and the grant hold.

Whole run after the change
--------------------------

Both levels were then rebuilt from a clean checkout, and the slice's whole sign-off run passed
(SIGNOFF PASS, 28 checks). Its figures, from ``runs/signoff.csv``:

===================================  ======================
figure                               value
===================================  ======================
synthesized cells                    14,846
setup, SS / hold, FF                 +109.9 ps / +13.0 ps
half-rows per kcycle, worst order    500
slice outline                        63.612 x 302.4 um
routed utilization                   53.07%
static drop                          0.27%
power                                50.4 mW
mutants                              27 of 30, 19 of 20
===================================  ======================

A round added to the scrub run after the first mutant draw (rows 17 cycles apart, which shift
the scrub slots, then a probe in each of pair 3's entries) catches a wrong bit of pair 3's scrub
pointer that had survived. Four mutants survive:

- the ring reset synchronizer's test inverter stuck at 1, and an event FIFO entry's clock gate
  enabled in reset: neither changes a port. The output reset and the FIFO's read data are the
  same with and without them, for the reasons given in the run record Scrub steal, scrub bounds
  and status snapshot;
- the scrub's progress flags kept outside RUN: they feed only the scrub steal, which never fires
  in RUN at any row order, so no bench can reach them;
- the status snapshot loaded for as long as the request is high: reads are fresher, and still
  within the specification's bound of 10 ``ring_clk`` cycles. The specification bounds only the
  age of a read, so no port check separates the two.

The top's draw keeps three survivors of the same kinds (the status snapshot in a slice and at
the top, and an activity scrub pointer bit that only reorders visits within a pass) and one that
makes the scrub visit every entry in each pass. The specification gives no scrub rate or pointer
start, so none of them has a port check. The steal and its flags have since been removed, and
the survivors of the present RTL are listed in the run record Scrub steal, scrub bounds and
status snapshot.

What was not run
----------------

- R20 at period 14: its bound then needed a coarse tick of 131,072 cycles and 16 silent ticks,
  over two million cycles, past the bench's time limit, so the round ran period 4 at its bound.
  Once the scrub steal was removed the bound allows a tick of 1,792 cycles, and the round now
  runs period 14 too (run record Scrub steal, scrub bounds and status snapshot).
- No round changes ``CONTROL`` with rows in flight.
