Mutant survivors of release 1.2
===============================

With release 1.2's RTL folded in, the sign-off command's mutant check left three survivors in the
slice's draw and four in the top's. Three of them load the status snapshot at other edges than
the one that the interface specification names, and we now check that edge at the ports through
the age of live status reads. The other four change no output that the specification lets a bench
observe, for the reasons below.

Survivors and outcome
---------------------

=========  ================================================  =================================================
mutant     change                                            outcome
=========  ================================================  =================================================
slice 20   ring reset synchronizer's bypass inverter input   survives, no port difference (see below)
           stuck at 1
slice 29   FIFO entry 9's clock gate loses its reset term    survives, no port difference (see below)
slice 100  ``capture`` of the slice's status crossing        killed by round ``status_age`` in run ``ring``
           ignores ``status_req`` (99 in the earlier draw)
top 2      slice 3's west mirror ``read_live`` stuck at 1    survives, no port difference at the top
top 96     slice 1's snapshot gate enabled in every cycle    killed by round ``status_age`` in run
           (97 in the earlier draw)                          ``backpressure``
top 100    the top's ``capture`` stuck at 1 (102)            killed by round ``status_age`` in run
                                                             ``backpressure``
top 104    slice 3's activity scrub pointer bit 2 inverted   survives, no port difference at the top
           (106)
=========  ================================================  =================================================

The survivors' texts are those of the earlier draws, but some control numbers moved. Mutant 93
of the slice is now set aside by rule and redrawn, so its status mutant is number 100, and the
top's three control survivors are numbers 96, 100 and 104.

Status snapshot age
-------------------

The interface specification (section Status crossing) takes the snapshot at the core edge at
which the core side raises its request and holds it until the next round, and the ring side loads
its shadow on the synchronized request. A count that changes at a core edge therefore reaches a
read only through a snapshot at a later edge, a request that passes at least one ring flop, a
shadow load at a later ring edge, and the read, which takes the shadow as it stood before the
edge at which its node samples byte 1. No read can hold a count that is less than two ring cycles
(40 ns) old at that edge. The three mutants keep loading the snapshot while the request is high,
so a read made one ring cycle after a shadow load returns a count about 20 ns old.

The benches time each count change from the ports alone:

- ``EVENTS_OUT`` counts a transfer two core cycles after its edge at the event port.
- A slice decides a half-row at ``c3`` at the earliest, more than four cycles after the strobe
  of its row. The slice bench allows two events per strobed row. The top bench, with both filters
  off, logs the strobe time of every non-empty half at the row pins. A dropped strobe only adds
  early entries, which loosens the bound.

The reads go back to back, five ring cycles apart, so six reads of one node meet every phase of
its handshake. Both rounds run with rows at full rate, so every count moves.

- Slice, run ``ring`` (also ``+test=status_age``): after the broadcast rounds, ``CONTROL`` 0, an
  exact base read at rest, then twelve ``STATUS_EVENTS`` reads with rows every four cycles. The
  round adds about 3,000 cycles to the run.
- Top, run ``backpressure``: after the short stalls, six reads of ``EVENTS_OUT`` and then six of
  each slice's ``STATUS_EVENTS``, with the storm on one slice at a time. Under the storm on all
  slices a slice's count moved too rarely: with ``PRESCALE`` 850 the slices leave in turn within
  a tick, and at a tick per cycle three of eight slices still met no count change near the
  discriminating read. The round takes the run from 20 to 26 us of simulated time.

On the unmutated RTL the closest read was 41.6 ns (slice) and 40.6 ns (top) older than the bound.
The bound is 44.7 ns before byte 1 (40 ns and four core cycles). In the mutant check each of the
three mutants failed in the reads made just after a shadow load, some 13 ns inside the bound
(mutants slice 100, top 100 and top 96)::

    ERROR edge 64378: STATUS_EVENTS read 2536 at 74590.000 ns counts the row strobed at 74558.165 ns, 31.835 ns before byte 1
    ERROR: cycle 9209: EVENTS_OUT read 3441, but the port counted only 3426 two ring cycles before byte 1 reached the node
    ERROR: cycle 10196: slice 1 STATUS_EVENTS read 499 at 11770.000 ns counts the row strobed at 11738.832 ns, 31.168 ns before byte 1

Before the mutant check we also ran a copy of the top's RTL in which every status crossing loads
its snapshot in every cycle. All nine nodes failed, each in one of its six reads.

Why four survivors have no port test
------------------------------------

- Slice 20. The bypass becomes ``ring_rst_n & (stage_second | test_mode)`` instead of
  ``(ring_rst_n | !test_mode) & (stage_second | test_mode)``. With ``test_mode`` high both give
  ``ring_rst_n``. With it low they differ only while ``ring_rst_n`` is low and ``stage_second``
  is high, which the asynchronous clear of the synchronizer ends in the same instant as the pin
  falls. The ring logic resets synchronously from that output, so the two differ only for a ring
  edge that coincides with the pin's fall, which is a race and no rule of the specification.
- Slice 29. Entry 9 keeps its old word through a core reset instead of clearing. Both pointers
  and the stored count restart at 0, and an entry is read into ``sev_data`` only while the stored
  count shows it written since the reset, so the reset value never reaches a port.
- Top 2. A mirror's flag is clear only from a core reset to the first row-127 transfer of the
  neighbor's pass. At the top every slice takes the same core and ring resets, so slice 2 loads
  its configuration and sends row 127 about 128 cycles into its pass, while slice 3 grants no row
  before its own pass ends and its quiet time of 4,096 cycles is over. A read before the flag
  sets would need slice 2's pass delayed by settings written to it alone, and the specification
  (section Equal settings) leaves the edge decisions free until three edges after that pass ends.
  The slice bench's neighbor model can withhold row 127, which the top cannot.
- Top 104. The pointer still visits every entry once in each pass, at the same rate, so every
  entry is rewritten within the bound of section Scrub and initialization, and the filters decide
  as with unbounded timestamps. The visiting order shows only on the edge links, which have no
  top ports. The slice bench checks that order on the links of a slice.

Commands and results
--------------------

::

    signoff run signoff/evr_slice.toml --only design,bench,mutants -j 5 --out build/tb13/slice_mut0
    signoff run signoff/evr_slice.toml --only design,bench,mutants,coverage -j 5 --out build/tb13/slice_final
    signoff run signoff/evr_top.toml --only design,bench,mutants,coverage -j 5 --out build/tb13/top_final

==================================  ===============  ===============
figure                              before           after
==================================  ===============  ===============
slice mutants, all                  28 of 30         28 of 30
slice mutants, control              19 of 20         20 of 20
top mutants, all                    29 of 30         29 of 30
top mutants, control                17 of 20         19 of 20
slice lines / branches              99.64 / 99.53%   99.64 / 99.53%
top lines / branches                99.71 / 99.63%   99.71 / 99.63%
slice bench runs (simulator time)   31.0 s           31.4 s
top bench runs (simulator time)     65 s (recorded)  91.5 s
slice run ``ring``, simulated       74 us            77 us
top run backpressure, simulated     20 us            26 us
==================================  ===============  ===============

Coverage reached 551 of 553 lines and 212 of 213 branches at the slice, and 676 of 678 and 266 of
267 at the top. The uncovered ones are ``evr_col_arbiter.sv`` lines 164 and 165 at both levels.
The machine was shared, with a load of about 11 during the top's run, so wall times move by 20%
or more between repeats. The top's 65 s comes from its last recorded run, and we did not time its
unchanged bench under the same load. Its simulated time grew by the 6 us of the new round alone,
about 1.5 s of the simulator's time (5.6 s to 6.4 s for the backpressure run built alone). The
slice's new round costs about 0.1 s.

What failed or went unchecked
-----------------------------

- The first top round read during the workload storm at ``PRESCALE`` 850 and failed on the
  unmutated RTL, because the counts of slices 3 and 5 stood still through their reads. Its first
  bound also allowed two events per strobed row, which drifted 677 ns behind under the storm's
  rows with one empty half. The round moved to the backpressure run, with the half log and one
  slice storming at a time.
- The top's mutant check was not run before the change. The draw depends on the RTL alone, and
  the final run holds the same survivor texts, under the numbers given above.
- We ran copies of the slice RTL with each mirror's ``read_live`` tied to 1 and with bit 2 of the
  activity pointer inverted at its flop's output on the slice bench. The first fails the
  ``window`` run (events passed by a mirror before its flag set) and the second fails every run
  that scrubs (``scrub of tile row 1 at edge 892, 125 entries on from tile row 4``). Neither is in
  the slice's draw.
- The top's round could overlap each slice's ramp with the previous slice's last reads, which
  would save about 1,000 of its 5,100 cycles. That was not tried, because it would need the top's
  mutant check again.
- Gate-level simulation was not run with the new rounds.
