Release 1.4 benches: the coarse_shift bound
===========================================

In release 1.4 a write of 13, 14 or 15 to ``coarse_shift`` (``REFRACTORY[7:4]``, slice register
0x01) stores 12, by unicast and through the alias 0x41. The period rule stays, so 0xFF stores
0xCE. A write that stores the value in force starts no initialization pass (plan, section
Release 1.4, Tests; design review R40). ``eco/bench.patch`` brings the reference model and both
benches to this rule, and make applies it to the copy in ``build/eco`` after the RTL patch.

Reference model
---------------

``slice_register_write`` stores a shift above ``COARSE_SHIFT_MAX`` (12) as 12, beside the period
rule. Every write that a bench makes now expects the bound, the random writes of the slice
bench's ``ring`` run included. Both benches decide whether a write starts a pass by comparing the
stored values, so a write of 15 over 12 expects none.

Rounds
------

Each bench runs the nine rounds at the end of its ``ring`` run. Both benches already have the
sign-off command's limit of twelve runs, so no run is added and the design files keep their
plusargs. Each round also runs alone with ``+test=NAME``, which ``make eco-bench-base`` uses.

==========================  =====  =========================================================
round                       kind   what it shows
==========================  =====  =========================================================
``shift_below_bound``       guard  shifts 0 to 12 read back as written, with any period and
                                   reserved bits set (top: spread over the eight slices, and
                                   0xC9 through the alias)
``shift_other_registers``   guard  low bytes 0xF0, 0xD5 and 0xFF written to ``CONTROL`` and
                                   ``ACTIVITY_WINDOW``, by unicast and alias, are stored
                                   unchanged (slice: a ``REFRACTORY`` write for another hop
                                   leaves the register alone; top: address 0x01 of the top's
                                   node ignores 0xF0)
``shift_clamp``             bound  unicast writes of 13, 14 and 15 read back 12, and the
                                   decisions follow a shift of 12
``shift_period_clamp``      bound  0xFF and 0xFFFF store 0xCE
``shift_broadcast``         bound  0xF0 to 0x41 reads back 0xC0 (top: all eight slices, with
                                   ``PRESCALE`` unchanged; slice: 0xE2 then gives the decisions
                                   of a shift of 12)
``shift_no_pass``           bound  15 written over 12 in force starts no pass
``shift_core_reset``        bound  15 written during a core reset reads 12 in the reset and
                                   after the resend
``shift_core_release``      bound  15 as the first access after a core reset ends
``shift_ring_release``      bound  15 as the first packet after a ring reset ends (top: by
                                   broadcast)
==========================  =====  =========================================================

The decisions are shown with a tick of one cycle. In the slice bench the period is 2, and a pixel
passes, is held back one coarse tick later and passes two ticks later (``101``). A stored shift
of 13 or more leaves the coarse time unchanged over those two ticks, so it holds the third event
back. The slice checks this after each of 13, 14 and 15, after the alias write and after each
reset round. In the top each slice gets period 1, and the third event falls after a coarse tick
that is an odd multiple of 4,096 ticks and so no tick of a larger shift. The top's reset rounds
read the registers back and leave the decisions to the slice bench.

In ``shift_no_pass`` the slice bench sees the pass on the edge links, where the monitor takes an
unexpected pass for scrubs one cycle apart. It also reads ``STATUS_STATE`` six times and fires a
pixel that passed just before the write, which must still be held back. The top reads
``STATUS_STATE`` eight times back to back at slices 0 and 7, five ring cycles apart, which covers
a pass and its status delay.

Results on the patched RTL
--------------------------

``signoff run signoff/evr_slice_eco.toml --only design,bench`` and the same for the top, after
``make eco-sources``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 47 s
           pass run/test=ring: BENCH PASS
   figures: ... rtl_simulation_s=23.507
   PASS  bench        16 of 16 items passed, 117 s
           pass run/test=ring: BENCH PASS
           note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow

Every release 1.3 run passes at both levels, and every shift round passes inside ``ring``. The
top's log ends each round with ``round shift_clamp passed`` and so on. Its ``shift_clamp`` gives
``events expected 24, sent 24, lost 0`` when run alone.

Results on the release 1.3 RTL
------------------------------

``make eco-bench-base`` writes a design file for each level under ``build/eco/base`` that names
the unpatched RTL, the patched bench and the nine rounds as runs. It then runs the sign-off
command's design and bench checks on it. The target passes only if the design elaborates, both
guard rounds end with ``BENCH PASS`` and every bound round fails with ``BENCH FAIL``. Both
levels gave exactly that:

==========================  ===========  ===========  ===========  ===========
round                       slice, 1.4   slice, 1.3   top, 1.4     top, 1.3
==========================  ===========  ===========  ===========  ===========
``shift_below_bound``       pass         pass         pass         pass
``shift_other_registers``   pass         pass         pass         pass
``shift_clamp``             pass         fail         pass         fail
``shift_period_clamp``      pass         fail         pass         fail
``shift_broadcast``         pass         fail         pass         fail
``shift_no_pass``           pass         fail         pass         fail
``shift_core_reset``        pass         fail         pass         fail
``shift_core_release``      pass         fail         pass         fail
``shift_ring_release``      pass         fail         pass         fail
==========================  ===========  ===========  ===========  ===========

The failing runs, as the sign-off report gives them (the log path cut):

.. code-block:: text

   slice
   fail run/test=shift_clamp: BENCH FAIL, after: ERROR edge 5030: register 01 reads 00d2, expected 00c2
   fail run/test=shift_period_clamp: BENCH FAIL, after: ERROR edge 5183: register 01 reads 00fe, expected 00ce
   fail run/test=shift_broadcast: BENCH FAIL, after: ERROR edge 5030: register 01 reads 00f0, expected 00c0
   fail run/test=shift_no_pass: BENCH FAIL, after: ERROR edge 8707: scrub of tile row 0 at edge 8706, 56 entries on from tile row 72 scrubbed at edge 8702
   fail run/test=shift_core_reset: BENCH FAIL, after: ERROR edge 5030: register 01 reads 00f2, expected 00c2
   fail run/test=shift_core_release: BENCH FAIL, after: ERROR edge 5796: register 01 reads 00f2, expected 00c2
   fail run/test=shift_ring_release: BENCH FAIL, after: ERROR edge 5098: register 01 reads 00f2, expected 00c2

   top
   fail run/test=shift_clamp: BENCH FAIL, after: ERROR: cycle 4600: REFRACTORY after a write of coarse_shift 13 of node 1 reads 00d1, expected 00c1
   fail run/test=shift_period_clamp: BENCH FAIL, after: ERROR: cycle 502: REFRACTORY after a write of ffff of node 1 reads 00fe, expected 00ce
   fail run/test=shift_broadcast: BENCH FAIL, after: ERROR: cycle 417: REFRACTORY after a broadcast of 00f0 of node 1 reads 00f0, expected 00c0
   fail run/test=shift_no_pass: BENCH FAIL, after: ERROR: cycle 1250: STATUS_STATE after a broadcast of 00f4 over 00c4 of node 8 reads 0001, expected 0003
   fail run/test=shift_core_reset: BENCH FAIL, after: ERROR: cycle 502: REFRACTORY after a write of 00f3 in a core reset of node 1 reads 00f3, expected 00c3
   fail run/test=shift_core_release: BENCH FAIL, after: ERROR: cycle 995: REFRACTORY after a write of 00f6 at the core release of node 8 reads 00f6, expected 00c6
   fail run/test=shift_ring_release: BENCH FAIL, after: ERROR: cycle 757: REFRACTORY after a broadcast of 00f2 at the ring release of node 1 reads 00f2, expected 00c2

The decision checks fail on 1.3 as well, after the read-back. The third event of each decision
check is missing:

.. code-block:: text

   slice shift_clamp:  ERROR edge 16889: event not on sev_* after its write edge: row 404 half 0 ts 12307 on 00100000 off 00100000
   top shift_clamp:    ERROR: cycle 13019: shift_clamp: 8 events never left
                       events expected 24, sent 16, lost 8, dropped by core reset 0

In the slice's ``shift_no_pass`` the 1.3 pass stops the run at the bench's limit of 20 errors,
all of them on the links. In the top's, ``STATUS_STATE`` reads 0x0001 four times before the
read-back of 0x00F4.

The target was also seen to fail. With ``ECO_BASE_RTL=build/eco/rtl`` it runs the rounds on the
patched RTL, where all nine pass. It then stops with ``eco-bench-base: bound round shift_clamp
does not fail on build/eco/rtl/`` and the same line for the other six. With a folder that does not
exist it stops with ``eco-bench-base: the slice design did not elaborate``.

Run time
--------

The times are the sign-off command's sum of the twelve runs, and the simulated time is the sum
of each run's end time. The runs before and after saw different loads on the machine, so the
simulated time is the firmer figure.

==================================  ================  ================
figure                              before            after
==================================  ================  ================
slice bench, twelve runs            21.2 s, 792 us    23.5 s, 925 us
slice ``ring`` run                  2.1 s, 77 us      6.3 s, 210 us
top bench, twelve runs              57.8 s, 317 us    55.7 s, 338 us
top ``ring`` run                    5.8 s, 29 us      9.0 s, 50 us
==================================  ================  ================

The slice stays under the 40 s guide. The top's simulated time rises by 6.6%, about 4 s at the
4.8 us per second of the release run's 66 s. About 12 us of the top's 21 us is ring traffic (some
120 frames of 0.1 us each). Most of the rest is the wait in ``shift_clamp`` for a coarse tick at an
odd multiple of 4,096 ticks, which is 4,096 cycles on average.

Mutants and coverage
--------------------

``signoff run ... --only design,bench,mutants,coverage`` on the patched RTL:

===================================  ==================  ==================
figure                               ``evr_slice_eco``   ``evr_top_eco``
===================================  ==================  ==================
mutants caught, all                  28/30               29/30
mutants caught, control              20/20               19/20
lines covered                        99.64% (554/556)    99.706% (679/681)
branches covered                     99.535% (214/215)   99.628% (268/269)
===================================  ==================  ==================

Release 1.3 scored slice 28/30 and 20/20, top 29/30 and 19/20, so no score drops. The survivors
are release 1.3's four (run record Mutant survivors of release 1.2):

- slice 20, the ring reset synchronizer's test inverter input stuck at 1,
- slice 29, FIFO entry 9's clock gate without its reset term,
- top 2, slice 3's west mirror ``read_live`` stuck at 1,
- top 104, bit 2 of slice 3's activity scrub pointer inverted.

The top's draw holds one mutant of the new rule. Mutant 20 inverts bit 0 of the address constant
in slice 0's shift decode, so that the decode takes ``CONTROL`` instead of ``REFRACTORY``. It is
caught in run ``ring`` by ``shift_clamp`` (``REFRACTORY after a write of coarse_shift 13 of
node 1 reads 00d1, expected 00c1``). The slice's draw holds none. The uncovered lines and branch
are release 1.3's, in the column arbiter.

Failed or not checked
---------------------

- The gate-level runs, other seeds and the layout were not run here.
- The top's reset rounds read the registers back, and the decisions after each reset are shown
  in the slice bench alone.
- The first slice run after ``make eco-sources`` stopped in the design check, because a wrapped
  comment line of the first form of ``eco/rtl.patch`` began with ``Verilator``. The simulator
  reads such a line as a directive (``%Error-BADVLTPRAGMA``). The RTL patch was rewrapped before
  the runs above.
- Until this patch, ``designs/evr_slice_eco.json`` named the unpatched slice bench and pixel die.
  It now names the copies in ``build/eco/tb``, as the top's file does.
