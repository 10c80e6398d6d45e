Release 1.5 initialization pass
===============================

Release 1.5 holds back the first write of every initialization pass by one cycle, so that the
write takes slot constants registered from the pass's own time and settings (plan, section
Release 1.5; interface specification, section Scrub and initialization). Both levels are laid
out again from the patched sources.

Every figure below comes from the release run of ``656476e`` unless it says otherwise. The
development build, made from the same sources and make files before the release commit, gave the
same timing, drop and power figures.

Cause
-----

The pass's writes take the refractory filter's ``coarse`` and ``expired_age`` and the activity
filter's ``expired_word``, which are registered a cycle ahead from ``slot_ts`` and the settings
in force. Up to release 1.4, ``init_active`` issued the pass's first write in the first cycle of
the pass, and that write used registers loaded before the pass:

- After a core reset, ``slot_ts`` still held its reset value of 0, since it follows
  ``time_local``, which takes ``time_now`` only from the first active edge, the edge at which the
  waiting resend loads. Entry 0 of every refractory pair got the age ``(0 >> shift) - period``.
  Where the coarse time made that age recent, rows 0 and 1 of the strip lost their events until
  the coarse time left the period, and the links sent tile row 0 with ``0 - window``.
- After a settings change in RUN, the settings in force took the loaded ones only at the pass's
  first edge, so the first write used the old period, shift and window. Tile row 0 was written
  and sent twice, first under the old settings, 257 transfers in all.

Fix
---

``eco/init_pass_rtl.patch`` adds ``init_started`` in ``evr_scrub``, a flop that follows
``config_loaded && !initialized``. The pass's writes are issued only while both are high, so
its first write comes one cycle later. A restart under a settings change in the middle of a pass
goes on at the next edge as before, since the settings in force take the loaded ones at the
edge of the change. The patched slice synthesizes to 21,123 cells against 21,089 (7,530 scan
flops against 7,529).

A first form of the fix issued no write while the settings in force differed from the loaded
ones, and armed the pass from a registered ``config_loaded``. It stalled a running pass for a
cycle at every restart, and six of the twelve runs of the slice bench failed on it:

.. code-block:: text

   fail run/test=reset_core: BENCH FAIL, after: ERROR edge 729: initialization pass stopped after 96 writes at edge 727

The restart needed no change, so the fix became the hold of the first write alone, and every
run passed.

Bench rounds
------------

``eco/init_pass_bench.patch`` adds four rounds to the slice bench, run at the end of its ``ring``
run, and each also runs alone as ``+test=NAME``. They record every link transfer while they run
and require one pass of 256 transfers on consecutive edges, tile rows 0 to 127 twice, each with
the slice's time less the pass's window.

============================  =================================================================
round                         case
============================  =================================================================
``init_core_reset``           core reset, refractory filter alone, default settings, a tick of
                              850 cycles, ``time_now`` 0x068C (coarse 13) at the first active
                              edge; rows 0 and 1, every pixel ON, after the quiet time
``init_core_reset_traffic``   a 300-cycle core reset in mid-traffic, coarse time 7 to 8
``init_settings_run``         one write of ``ACTIVITY_WINDOW`` (0x07D0 to 0x1234), then one of
                              ``REFRACTORY`` (0x0085 to 0x0086), on an idle slice in RUN
``init_settings_restart``     a second window write that lands during the pass
============================  =================================================================

On the patched RTL (development build):

.. code-block:: text

   edge 179435: pass after the core reset: 256 transfers on consecutive edges from edge 178523 to 178778, the first for tile row 0 with febc and febc
   edge 190523: pass after the core reset in mid-traffic: 256 transfers ... from edge 190066 to 190321, the first for tile row 0 with fc30 and fc30
   edge 196715: pass after ACTIVITY_WINDOW 07d0 to 1234: 256 transfers ... from edge 195969 to 196224, the first for tile row 0 with f1d3 and f1d3
   edge 201902: restarted pass: 356 transfers on consecutive edges, 100 of them before the restart

``make init-pass-bench-base`` runs the four rounds alone on the release 1.4 RTL (``rtl/`` with
``eco/rtl.patch``) and the patched bench, and requires each to fail with the bench's own
verdict. All four fail there:

.. code-block:: text

   init_core_reset: ERROR edge 5966: pass write 0 at edge 5053 carries f830 and f830 for tile row 0, where febc (time 068c less window 07d0) is due
   init_core_reset: ERROR edge 9194: rows 0 and 1 after the core reset: 4 expected events not delivered within 40 cycles
   init_core_reset_traffic: ERROR edge 12598: pass write 0 at edge 12140 carries f830 and f830 ..., where fc30 (time 0400 less window 07d0) is due
   init_settings_run: ERROR edge 7293: 257 transfers in 1 runs on consecutive edges, where one pass of 256 is due
   init_settings_run: ERROR edge 7293: transfer of tile row 0 at edge 6546 carries fcd1 and fcd1, the time less the old window 07d0
   init_settings_restart: ERROR edge 7378: pass before the restart: pass write 0 at edge 6546 carries fcd1 and fcd1 ..., where f8a1 is due

The target was seen to fail once on a bad input: with the mend applied to its base as well
(``INIT_BASE_PATCHES="eco/rtl.patch eco/init_pass_rtl.patch"``), every round passed there and
the target stopped with "round init_core_reset does not fail without the mend" and the same for
the other three.

The restart round fails on release 1.4 only at the start of its first pass, which is the case of
a change in RUN again: a restart in the middle of a pass was right there. It guards the restart
on the patched RTL. The bench's general link check accepts ``0 - window`` within six edges of the
first active edge and a second write of tile row 0, which is why the earlier rounds passed on
release 1.4; the new rounds check strictly, and the general check is left as it was.

Layout
------

Both levels went through the flow again, unchanged, from the patched netlists. The top's own
netlist is that of release 1.4 (11,827 cells as the sign-off command counts them), and it is placed and routed again
around the new slice abstract, whose pins and outline are those of the plan.

=========================  ==========================  ==========================
figure                     release 1.4                 release 1.5
=========================  ==========================  ==========================
slice setup at SS          +64.7 ps                    +48.5 ps
slice hold at FF           +12.3 ps                    +13.5 ps
top setup at SS            +116.9 ps                   +138.3 ps
top hold at FF             +11.8 ps                    +11.4 ps
flat setup at SS           +56.82 ps                   +76.59 ps
flat hold at FF            +12.11 ps                   +10.99 ps
links, setup at SS         +533.12 ps (3 to 4)         +501.14 ps (2 to 1)
links, hold at FF          +113.64 ps (4 to 3)         +116.32 ps (4 to 3)
insertion, SS and FF       523.5 ps, 351.8 ps          534.6 ps, 358.9 ps
skew, SS and FF            61.0 ps, 42.0 ps            70.1 ps, 48.5 ps
slice drop, VDD and VSS    0.27%, 0.27%                0.36%, 0.29%
drop in all                1.73%, 1.87%                1.81%, 1.89%
power, slice and die       54.5 mW, 439.5 mW           54.5 mW, 439.4 mW
slice utilization          53.36%, 53.50% with spares  53.30%, 53.43% with spares
SLVT share, both levels    1.91%                       1.81%
=========================  ==========================  ==========================

The slice's setup margin fell by 16 ps and the top's rose by 21 ps, all well within the clock.
Insertion rose by 11 ps at SS. ``make report-slice-clock-stage`` times both levels flat and
gives each slice's registers and SRAMs 234.4 to 272.4 ps after the first cell on its ``clk``
net at SS (148.7 to 172.0 ps at FF), the latest being ``u_event_fifo.g_entry[12].entry[42]`` in
every slice. That is 12 ps over the plan's stage budget of 260 ps (261.0 ps in release 1.3 and
1.4, measured from the pin), while the insertion stays 60 ps under the specification's 595 ps
and the skew 30 ps under its 100 ps. The top's 740 ps bound on the row buses rests on that
budget. The top's whole run meets setup on every path with +138.3 ps, and we did not derive the
budget table again.

Release run
-----------

One ``make signoff SIGNOFF_CORES=14`` ran in a fresh clone of ``656476e`` with an empty build
folder and the lock beside it (35.3 minutes, exit 0). It built both levels from the patched
sources, ran their whole sign-off with ``--record`` and then the own checks. Then, in the same
clone, one step after another:

======================================  =======================================================  =======
step                                    result                                                   time
======================================  =======================================================  =======
``make signoff``                        exit 0, verdicts below                                   2,119 s
``signoff lock``                        LOCK PASS, 0 of 41 locked files missing or changed       1 s
``make handoff``                        exit 0, every SPEF equal to sign-off's, read-back below  115 s
``make handoff-check-fail``             each of the 6 bad copies rejected                        4 s
``signoff run --release``, slice        SIGNOFF PASS, 29 checks                                  620 s
``signoff run --release``, top          SIGNOFF FAIL on ir alone, 29 checks pass                 1,388 s
``make init-pass-bench-base``           all four rounds fail on the 1.4 RTL                      38 s
``make own-checks-fail``                each own check rejects its bad input (21 rejections)     78 s
``make eco-bench-base``                 7 bound rounds fail, 2 guards pass, both levels on 1.3   151 s
======================================  =======================================================  =======

The verdicts of the two whole runs:

.. code-block:: text

   SIGNOFF PASS evr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN evr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's open item is its drop row, on the command's model:

.. code-block:: text

   fail drop/VDD: 4.7707 % (at most 2), 33.4 mV at u_slice_1 (102.156, 209.52)
   fail drop/VSS: 5.635 % (at most 2), 39.4 mV at u_slice_2 (170.652, 209.52)

Every own check passed, among them:

.. code-block:: text

   PASS utilization: 53.30% of the core for cells, taps and SRAMs without the spare groups, 53.43% with them, target 52.5 to 53.5%
   PASS spare_ties: 588 gate and flop data inputs, 252 gate outputs, 21 flop clocks and scan enables, 0 gates in use by a fix, no faults
   PASS slvt_flat: flat: 4001 of 221327 cells SLVT (1.81%), 5528 LVT, 211798 RVT, limit 25%
   PASS insertion_clk: slow clk 534.6 ps at u_slice_3/u_event_fifo.g_entry[12].entry[42]$_SDFF_PP0_/CLK, limit 595 ps
   PASS ir_VDD: slice 0.356% + top 1.453% = 1.809%, limit 2.5% (slice from its sign-off report, top from the spread analysis)
   PASS ir_VSS: slice 0.288% + top 1.600% = 1.888%, limit 2.5% (slice from its sign-off report, top from the spread analysis)
   PASS chain_cover: the chains hold all 64656 scan flops

The scrub and status monitors passed in all 24 bench runs of both levels, the four new rounds
among them. The slice bench took 15.7 s and the top bench 58.5 s of simulation in the whole
runs.

The hand-off set is built from the 1.5 layouts. Its spare lists mark no cell in use (``spares:
21 groups, 315 cells of evr_slice listed, 0 in use``). The read-back of each mode's constraints,
sign-off / read-back:

=====  =====  =====================  =====================
level  mode   setup at SS            hold at FF
=====  =====  =====================  =====================
slice  func   +48.5 / +48.5 ps       +13.5 / +13.5 ps
slice  shift  +309.9 / +310.0 ps     +13.5 / +14.4 ps
top    func   +138.3 / +138.3 ps     +11.4 / +11.5 ps
top    shift  +399.4 / +399.4 ps     +11.4 / +11.5 ps
=====  =====  =====================  =====================

The slice's shift hold reads 0.8 ps more in the read-back, a difference of the kind that the
run record Release 1.4 open items read again traced to paths behind clock gates, which the
read-back leaves untimed in shift. The top's hold reads 0.2 ps more in both modes, where release
1.4 read the same in ``func``. We traced neither path.


CI
--

``.ci/run`` ran on a fresh clone of ``8ab728b``, whose sources, patches and make files are those
of the release commit with the fix of the top placement's stamp and the clock stage report added, with an empty HOME and alone on
the machine. It passed in 718 s, within the 20 minutes that CI aims at. It ran lock, design,
bench, mutant and coverage checks on both configurations, the monitors with their bad inputs, and
the slice's flow through placement with its equivalence check and the early runs. A first try
with the whole environment cleared stopped at once, since the kit's path was gone with it, and
the run above kept the environment and emptied HOME alone.

Pictures
--------

``runs/evr_slice_routed.png`` and ``runs/evr_top_routed.png`` are the routed slice and top of
release 1.5, and ``runs/evr_top_strip.png`` the top's strip (``make slice-routed-picture
top-routed-picture`` in the development build, whose layouts equal the release build's). The
earlier run records that show these files by name now show the release 1.5 layouts.

'tool:' rows tried again
------------------------

The sign-off command on this machine is version 1.6d. Its drop model reads the 1.5 top as it read
every top since 1.1 (section Release run), so ``evr_top:ir`` stays. The rows of release 1.4's
configurations no longer arise, since the build no longer runs them. To try the slice's M1 row
once more, release 1.4 was rebuilt in a clone of ``78215fb``: the 1.3 levels through their views,
the slice's sign-off parasitics, the ECO stage and its frozen check alone. The rebuilt 1.3 base
equalled the released digests (``PASS base_check: all 467 items of evr_slice and evr_top equal
eco/base_digests.txt``), and the frozen check read the M1 item as in both release runs of 1.4:

.. code-block:: text

   OPEN  frozen       10 of 11 items passed, 57 s
           fail layer/M1: 16 changes: _14331_ (VIA12 new at 7.101 24.075), _14990_ (VIA12 gone from 15.363 22.455), ...

Failures on the way
-------------------

- The first form of the fix stalled a running pass at every restart (section Fix).
- In the development build the top kept a placement made against the release 1.3 slice's placed
  timing view. The top's floorplan DEF came out the same, and the placement's content stamp left
  out the slice's placed views, so the stage was not redone. That top read +134.3 ps and +6.8 ps
  in its whole run, and flat timing +6.90 ps of hold at FF. The fresh release build placed the
  top anew. With the views in the stamp (commit ``2398698``) the development build placed the
  top again, and its placement and final DEF equal the release build's.

Noticed and left alone
----------------------

- A scrub slot that started just before a pass in RUN can still write its entry at the edge
  before the pass's first write, and its activity write sends a link word under the settings in
  force before the change. Release 1.4 could do the same one cycle earlier, since its pass
  overrode only a slot still in its read cycle. The interface specification neither allows nor
  forbids it, and the rounds in RUN first make every edge word recent, so that such a scrub
  sends its word unchanged.
- The top bench's twelve runs still take longer than the 40 s guide.
