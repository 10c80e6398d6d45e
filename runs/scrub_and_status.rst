Scrub steal, scrub bounds and status snapshot
=============================================

After the rebank of review case R19, the slice's mutants showed that the scrub steal no longer
fired at any row order, and no check measured a scrub pass or settled when a status read samples
its counters. These became design review findings R23 to R25.

The steal was dead logic
------------------------

In RUN a new slot starts at every write edge, either a row's half or an idle slot. A slot takes
two cycles, or three where a captured row abandons an idle slot in its read cycle. Rows are
captured at least 4 cycles apart, the two halves of a row use the pairs ``{row[0], 0}`` and
``{row[0], 1}``, and a row's second half leaves the activity banks free. So a pair is served in
at most two writes in a row (one row's second half and the next row's first half), and the
activity pointer gets a scrub slot in every row or idle stretch. Working through the capture
spacings gives at most 7 cycles between two moves of any pointer, far below the steal's 512.
No legal traffic can make the steal fire, so it and the ``SCRUB_INTERVAL`` register that set
it were removed (commit 4f001a9). Address 0x03 is now unknown and reads 0.

The interface specification now gives the pointers' order and the step bound, and the bounds
on the tick follow from them:

==========  ==================================  =============================================
filter      longest time between rewrites       before, with ``I = max(SCRUB_INTERVAL, 512)``
==========  ==================================  =============================================
refractory  256 x 7 = 1,792 cycles              256 I = 131,072 cycles at the default
activity    2 x (128 x 7 + 1) = 1,794 cycles    2 x 128 I = 131,072 cycles at the default
==========  ==================================  =============================================

The top bench ran three rounds with rows in flight under configurations outside the bound
(``scrub`` at a coarse tick of 1,024 cycles, ``stall`` and ``backpressure`` at 896). They now
run inside it: ``scrub`` at a prescale of 7 (1,792 cycles), the others at coarse shift 8.

Monitors
--------

The sign-off command's bench check refuses a bench that reaches inside the design, and a
netlist has no scrubber to watch, so the two monitors run as an own check on the RTL
(``make check-monitors``), bound into every ``evr_scrub`` and ``evr_status_crossing`` in every
round of both benches.

- The scrub monitor checks that each pointer starts at 0 after a core reset and steps up by
  one, that in RUN no pair pointer waits more than 7 cycles and the activity pointer more than
  7 (one more at its wrap), that the activity scrub skips entries written by a row since the
  last wrap, and that each full pass fits the bound for the settings in force.
- The status monitor checks that every value loaded into a ring-side status shadow equals the
  counters at the core edge at which that round's request rose.

All 22 rounds pass. The worst steps measured over them are 7 cycles for a pair and 7 for the
activity pointer, equal to the bound, and the longest passes 1,024 and 667 cycles.
``make check-scrub-monitor-fail`` and ``make check-status-monitor-fail`` run the slice's
``smoke`` round on edited copies of the RTL:

===========================================  ==============================================
bad input                                    first message
===========================================  ==============================================
pair pointers move at every other write      ``scrub: ... pair N pointer stayed ... more than 7 cycles``
activity pointer steps by five               ``scrub: ... activity pointer moved from 45 to 50, not up by one``
visited flags clear in RUN                   ``scrub: ... activity scrub wrote entry 7, which a row wrote after the last wrap``
snapshot loads while the request is high     ``status: ... shadow loaded ..., but the counters stood at ...``
===========================================  ==============================================

New rounds
----------

- R20 at period 14 (slice ``scrub``, also ``+test=scrub_period14``): coarse shift 0 and a tick
  of 1,792 cycles, the shortest that the bound allows (the bench's bound function refuses
  1,791). Rows run at full rate with every ``row_sel`` at 0, so pairs 0 and 1 serve every row.
  The probe pixel in pair 0 passes, is dropped inside its period, then stays silent from coarse
  tick 771 to 787 and passes again. The round runs 34,724 cycles, 0.76 s in the simulator. The
  bound before the change needed over two million cycles for the same case.
- Each reset alone (slice ``reset_ring``, also ``+test=reset_alone``): a ring reset with rows
  flowing and ring reads and writes running, and a core reset with 50 grant lines high and a
  ring write in flight, each followed by an access at the first active edge after it. It runs
  22,105 cycles and passes with seeds 1 to 4.
- ``scan_en`` and ``test_mode`` are asserted low in every functional run of both benches.

Mutant survivors
----------------

The survivors below are those of the mutant draws on the RTL after the change. Slice 18, 25 and
30 were also run by hand against every round of the slice bench, the new ones included, and
survive them. Slice 98 is the status monitor's bad input, top 28 the scrub monitor's third, and
top 106 of the same kind as its second (another visiting order). None of them changes a port
within the specification, for the reasons given.

=========  ==========================================  ==================================================
mutant     change                                      why no port check separates it
=========  ==========================================  ==================================================
slice 18   ring reset synchronizer's bypass inverter   the output becomes ``rst_in_n & (stage_second |
           input stuck at 1                            test_mode)``; the asynchronous clear already holds
                                                       ``stage_second`` low while ``rst_in_n`` is low, and
                                                       in test mode both give ``rst_in_n``
slice 25   FIFO entry 9's clock gate closed in reset   both pointers restart at 0 and a read needs a stored
                                                       count, so an entry is written before it is read
                                                       and its reset value never reaches ``sev_data``
slice 30   a bit of FIFO entry 10's reset value        as slice 25
slice 98   status snapshot loads while requested       reads are fresher and within the age bound; the
top 97,    (``capture`` held at 1 in slices and at     snapshot edge is not visible at the ports. The
top 102    the top)                                    status monitor catches it
top 28     visited flags cleared in RUN                scrubbing a fresh entry rewrites it with the same
                                                       decision, and the bound does not count on skips.
                                                       The scrub monitor catches it
top 106    activity pointer bit 2 inverted             every entry is still scrubbed once a pass, in
                                                       another order. The scrub monitor catches it
=========  ==========================================  ==================================================

Layout after the change
-----------------------

=================================  ==================  ==================
figure                             before              after
=================================  ==================  ==================
slice cells at synthesis           14,846              13,951
slice outline                      63.612 x 302.4 um   63.612 x 300.24 um
die outline                        547.02 x 332.64 um  547.02 x 330.48 um
=================================  ==================  ==================

The slice's core height follows its measured cell area, which fell by 100 um2, so it lost one
2.16 um step of the macro grid, and the die with it. Both stay under the specification's outline
goals (19,237 and 181,961 um2).

What was not run
----------------

- The monitors run on the RTL only. They are not part of the sign-off command's mutant draw,
  so the survivors above stay survivors there.
- No round changes ``CONTROL`` with rows in flight.
