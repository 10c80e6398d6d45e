Top bench run time
==================

The top bench's twelve runs took 75 s together in the last whole sign-off run. The sign-off
command asks for 40 s at most, because the gate-level and mutant checks repeat every run. We
measured where the simulated time and the simulator's time go and shortened what the
specification leaves to the bench. The runs now take 65 s, so the 40 s guide is still missed.
The floors that keep it out of reach are set out below.

Cost of a simulated microsecond
-------------------------------

We built the bench with the sign-off command's own options and optimization level and profiled
the stall, filters and backpressure runs. The shares were the same in all three:

==========================================================  =====
where the time goes                                          share
==========================================================  =====
slice logic                                                  38%
edge mirrors                                                 29%
trigger evaluation of the active region                      14%
other regions and scheduling (design and bench processes)    13%
reference model and scoreboard (own functions and queues)   < 3%
==========================================================  =====

The compiled model has 2,360 active-region triggers, and 2,048 of them are the gated clocks of
the mirror entries (160 more are those of the FIFO entries). All of them are evaluated at every
time step. The simulator runs about 4 us of simulated time (3,500 core cycles) per second
whatever the bench does, so only the simulated time of each run can be cut.

Simulated time per phase
------------------------

We printed the cycle at each phase boundary of every run. The phases that most runs share were:

===========================================  ===============  ===============
phase                                        before (cycles)  after (cycles)
===========================================  ===============  ===============
time 0 to the end of the first wait          4,805            4,167
fixed wait at the end of each drain          400              100
status reads at the end of six runs          2,500 to 3,200   2,500 to 3,200
ring idle after the last read comes back     204              0
===========================================  ===============  ===============

The quiet time after a core reset is 4,096 cycles, and the configuration load and the
initialization pass end inside it, so the old wait of 4,096 + 256 + 400 cycles left 650 idle
cycles in each run. Each status read is a four-byte frame with one idle ring cycle after it, so
the 25 to 33 reads at the end of a run take 2.5 to 3.3 us at the specified 50 MHz ring clock.
The six runs are strip_edge, filters, scrub, reset_core, edge_settings and edge_windows_differ.

Changes
-------

- ``wait_first_grants`` now waits for the quiet time of each slice that has not granted yet,
  followed by 16 cycles, and follows the restart by a strobe (the second wait of reset_core).
- The fixed wait at the end of ``drain`` is 100 cycles. Once the die is idle and every required
  event has left, only optional half-rows can still be inside, and each leaves within about 30
  cycles. A late event is still caught while the final reads run.
- ``finish_run`` waits for the reads to come back, without the 12 ring cycles that a write needs
  to act in the core.
- order: 6,000 cycles of random traffic instead of 12,000, with the answer delay redrawn every
  1,000 cycles, so the run still sees six delay settings under about fifteen ready patterns.
- filters: 5,000 cycles of filtered traffic instead of 8,000, with the delay redrawn every 1,500
  cycles. The run still judges 1,072 edge decisions and the model drops 616 pixels by the
  refractory filter and 9,191 by the activity filter (1,700, 1,064 and 14,034 before).
- backpressure: the stall in the storm lasts 1,000 cycles instead of 3,000. Every buffer on the
  path fills within a few hundred cycles. The full-rate count still spans 2,000 cycles, because
  a mutant of a leaf buffer's ready (one event missed in 2,000 cycles) passes a 1,000-cycle count.
- reset_core: 200 idle cycles instead of 2,000 before the lone events, whose spacing of 300
  cycles already keeps a tick near at most one of them.
- Each test starts from an initial block of its own. The simulator inlines every task into the
  process that calls it, and the single process holding all tests was one 30 MB function. The
  bench build fell from 22 min to 4 min, and the sign-off bench check from 549 s to 168 s.

Results
-------

============================  ========  =========  ========  =========
run                           before    before     after     after
                              wall (s)  sim. (us)  wall (s)  sim. (us)
============================  ========  =========  ========  =========
workload                      4.0       18.3       4.7       17.8
order                         5.9       22.3       3.5       12.4
stall                         19.1      81.0       17.6      80.4
strip_edge                    3.2       11.8       2.8       10.4
filters                       6.5       23.4       3.3       17.8
scrub                         4.3       17.8       4.9       16.5
reset_core                    6.1       23.2       5.4       19.0
reset_ring                    5.5       19.4       4.0       17.4
ring                          4.7       23.5       6.7       22.9
backpressure                  6.3       24.1       4.2       19.4
edge_settings                 4.7       23.6       4.6       21.9
edge_windows_differ           5.3       23.1       3.9       20.7
total                         75.7      311.5      65.5      276.5
============================  ========  =========  ========  =========

The machine was shared during both runs, and a run's wall time moved by up to 20% between
repeats of the same binary (ring took 4.7 s before and 6.7 s after for 3% less simulated time).
The simulated time is exact. The total fell from 264,903 to 235,091 core cycles (11%).

The sign-off figures are unchanged: ``bench_storm_events_per_kcycle=1000``,
``bench_lost_events=0``, ``bench_storm_window_start_ns=5127``,
``bench_storm_window_end_ns=16887``, ``bench_edge_decisions_judged=987`` and
``bench_edge_decisions_free=28``. The edge sweep still judges 8,960 decisions with none free.
Judged counts moved in three runs, because their traffic starts earlier or is shorter: filters
1,700 to 1,072, reset_core 464 to 579 and reset_ring 768 to 709.

Why 40 s is out of reach
------------------------

At 3,500 cycles a second, 40 s allows about 140,000 core cycles for all twelve runs. The bench
cannot go below these:

- The stall run must reach the wrap of ``time_now`` at a tick per cycle, which is 63,488 cycles
  after ``PRESCALE`` is written, and then runs the traffic across the wrap (68,358 cycles, 17.6 s).
- Every other run starts with the quiet time of 4,096 cycles (45,000 cycles over eleven runs,
  13 s).
- The final status reads of six runs take 15,800 cycles (4.5 s).
- The ring run sends about 150 register frames after its quiet time (12,500 cycles).

That is about 142,000 cycles, the whole budget, before any traffic of the other eleven runs.
Reaching 40 s needs a change to the run list, for example moving the check across the wrap out of
the repeated runs, or a cheaper simulation of the gated mirror entries.

Checks
------

- ``signoff run signoff/evr_top.toml --only design,bench -j 4``: every run passes, 65 s in all,
  and 64 s in the bench check of the mutant run below.
- ``signoff run signoff/evr_top.toml --only design,bench,mutants -j 4``: 29 of 30 and 17 of 20
  caught, as before, with the same verdict for every mutant drawn. The survivors are still 2, 97,
  102 and 106, and 95 is set aside. Some mutants are now first caught by filters or order, which
  the check tries earlier since they got shorter. The mutant check took 1,354 s (1,656 s before).
- Before the mutant run, we ran each of the 46 mutants caught in the last whole run on its
  catching run with the new bench. All failed, mutant 104 only once the full-rate count was back
  at 2,000 cycles.
- edge_window and edge_sweep, which are not in the sign-off list, still pass. The sweep judges
  8,960 decisions with none free.
- The slice bench was not run. Its shared files (reference package and pixel-die model) are
  unchanged.
- ``signoff run signoff/evr_top.toml --only design,bench,coverage,gatesim -j 4``: coverage and
  the gate-level runs pass with the new bench (the runs took 72 s in that check, on a loaded
  machine).
