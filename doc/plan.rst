Event readout plan
==================

The event readout takes row events from the 512 x 512 pixel die stacked above
it, filters them and sends them to the chip's event formatter in timestamp order.
We build it in ASAP7 at 850 MHz as eight identical hardened slices
(``evr_slice``, instances ``u_slice_0`` to ``u_slice_7``) under one top
(``evr_top``). Each slice serves one 64-column strip. The top holds the time
base, the merge tree and the register ring. What is seen at the ports and
registers of both levels is given in the interface specification, and the
refractory map's new banking in the memory-mapping note.

Design
------

A slice runs one row at a time through a short pipeline:

- 64 request synchronizers and a token-ring arbiter over the 64 row groups, with
  a two-phase grant and strobe so that a row costs one synchronizer crossing,
- a capture register for the 128-bit row, released when its last half issues,
- a column token arbiter that issues the two 32-column halves, one every two
  cycles,
- the refractory filter (4-bit age per pixel) and the activity filter (16-bit
  word per 4 x 4 tile), which read and write their SRAMs in a two-cycle slot,
- a scrubber that keeps silent entries from aliasing back into their windows,
- an event FIFO with a two-entry reservation per row, and the watermark.

The top registers the time base out to every consumer with the same number of
stages, joins the slices through seven two-input merge nodes in three levels, and
drives the event port from a two-entry output buffer. A node has a two-entry
buffer on each input and an output register, so every hop runs from flop to flop
and an event that meets empty buffers takes two cycles a level. From a slice's
``sev_*`` port to ``evt_valid`` that is 7 cycles. The ring enters at the
lower-left corner, passes the top's node and slices 0 to 7, and returns to the
corner.

Levels, clocks and modes
------------------------

=============  ===========================================================
item           plan
=============  ===========================================================
levels         ``evr_slice`` (hardened, eight copies), ``evr_top``
core clock     ``clk``, 1.176 ns in ``func``, 10 ns in ``shift``
ring clock     ``ring_clk``, 20 ns in ``func``, 10 ns in ``shift``,
               asynchronous to ``clk``
uncertainty    35 ps setup, 10 ps hold
corners        setup and hold at SS (0.63 V, 100 C) and at FF
modes          ``func`` and ``shift``. Sign-off's ``shift`` holds ``scan_en``
               and ``test_mode`` at 1 by case analysis, and the flow's
               constraints leave both free
=============  ===========================================================

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low, asserted
asynchronously and released synchronously by two-stage synchronizers at each
level. Every flop except the reset synchronizers and the signal synchronizers
uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
reset is ORed into every clock gate's enable, so a gated register still takes its
reset. ``test_mode`` bypasses the reset synchronizers. The bypass is an inverter
and an OA22 of the kit, instantiated in the synchronizer's wrapper. A mux in the
RTL became a glitch-free cell with a consensus term that a held ``test_mode`` does
not cut, and the raw reset then reached 2,577 pins in ``func`` (run record Raw
reset past the test-mode bypass). What each reset alone does is given in the
interface specification, section Resets.

Slice pipeline
--------------

==========  =====================  ============================================
edge        unit                   action
==========  =====================  ============================================
``c0``      ``evr_row_capture``    row held, timestamp taken
``c1``      ``evr_col_arbiter``    first half issued, SRAM addresses registered
``c2``      filters                read edge of all twelve SRAMs
``c3``      filters                write edge (ages, tile words), decision
                                   registered, second half issued
``c4``      ``evr_event_fifo``     first-half event written
``c4-c5``   filters                second half read and written
``c6``      ``evr_event_fifo``     second-half event written
==========  =====================  ============================================

The row arbiter can grant the next row at ``c0+2``, so with a pixel die that
answers within a cycle the next row is captured at ``c0+4``, while the second
half is in its slot. The second half's event lands at ``c6``, one cycle inside
the specification's bound of seven.

The read-to-write path was planned as the slice's critical path. It has 1,176 -
35 - 218 - 50 = 873 ps for the compare, the new ages and tile words and the wires
between the macros, after the SRAM clock-to-output (218 ps) and setup (50 ps).
Those SRAM figures come from the kit's abstract, typical-only model, so every
slack through a macro is an estimate. At synthesis the path has 220 ps of slack
(run record First synthesis), and after placement the row arbiter's reservation
loop is the path to watch instead (section Timing after placement).

Memories
--------

Each slice holds 12 SRAMs, 96 in all:

- the refractory map in eight ``fakeram_256x64``, as four pairs indexed by
  ``{row[0], half}`` at address ``row[8:1]``, each pair read and written as one
  128-bit word,
- the activity map in four ``fakeram7_128x64`` banks, interleaved by tile column.

The memory-mapping note gives the addressing and the move from the withdrawn
256x128 shape.

Slice outline
-------------

The slice's area is its macros plus its standard cells at 53% utilization,
counted as cells, taps and macros over the core of the routed slice. The plan
started from estimated cells and a 62 x 315 um outline. The outline is now sized
from the measured cells of the synthesized slice and the growth that the layout
adds to them (run records Slice through global placement and Slice back end).

=============================================  ============================
item                                           area
=============================================  ============================
8 x ``fakeram_256x64``, 8 x 16.72 x 42.0 um    5,618 um2
4 x ``fakeram7_128x64``, 4 x 16.72 x 21.6 um   1,445 um2
macros                                         7,063 um2
cells, every flop counted as its scan flop     2,303 um2 (measured)
layout allowance, 12%                          276 um2
taps and end caps                              73 um2
core at 53%                                    18,318 um2
=============================================  ============================

Placement buffers, port buffers, the clock tree with its copied gates and hold
buffers took the cells from 2,328 to 2,611 um2 in the first routed run, so the
outline carries 12%. The taps grow with the height, so the floorplan measures
them on a first outline and sizes the final one from them. The figures are those
of the 13,951-cell netlist without the scrub steal (run record Scrub steal, scrub
bounds and status snapshot).

- Width: two macro columns on the left and right edges, the left one mirrored so
  that every macro pin faces the channel. The core is 2 x 16.72 + 28.012 =
  61.452 um wide, so the channel is 28.012 um.
- Height: (7,063 + 2,579 + 73) / 0.53 over 61.452 um is 298.3 um, which
  rounds to 298.08 um on the 2.16 um macro grid.
- Outline: core 61.452 x 298.08 um = 18,318 um2 (53.03% used) with a 1.08 um
  margin, so the slice is 63.612 x 300.24 um, 19,099 um2 (the sign-off figure
  ``die_area_um2``, against the specification's goal of at most 19,237 um2).

=====================================================  ===========
column, from the top edge                              height, um
=====================================================  ===========
row interface band (synchronizers, arbiter, capture)   19.44
four refractory pairs, 4 x (42.0 + 1.2)                172.8
two activity pairs, 2 x (21.6 + 2.16)                  47.52
decision, FIFO, ring node and event port band          58.32
total                                                  298.08
=====================================================  ===========

Every SRAM keeps at least 1 um to the next one below it, because a pin 0.048 um
above an abutting macro's edge cannot be reached without a spacing fault. The two
bands share the 77.76 um left by the macros. The row band gets 25% of it
(19.44 um), a floor that the row interface's share of the registers stays
below. Macro halos are 2.0 um on the pin side and 1.08 um above and below. Each
refractory pair sits at one height, its low macro in the left column and its
high macro in the right, with its read-modify-write logic in the channel between
them.

Floorplan
---------

The die is a wide rectangle with the slices in one row and the top's logic along
the bottom edge (run record Top through global placement).

- Width: the slice pitch is 63.612 + 5 um rounded up to the 0.216 um grid, 68.688
  um, so the channels are 5.076 um (the limit is 10 um). With 1.296 um margins
  the die is 2 x 1.296 + 7 x 68.688 + 63.612 = 547.02 um wide.
- Height: the top's strip ends at 25.92 um (25 um rounded to the 2.16 um grid),
  the slices stand on it, and a 4.32 um band above them holds the buffers of the
  2,080 row ports: 25.92 + 300.24 + 4.32 = 330.48 um. The die is 547.02 x
  330.48 um, 180,779 um2 (the top's ``die_area_um2``, against the
  specification's goal of at most 181,961 um2). The strip's
  rows are 24.84 um tall above the 1.08 um margin.
- The strip holds 24.84 x 544.4 um, about 13,520 um2. The top's cells came to
  2,076 um2 at first synthesis, 15% of the strip, which leaves room for the
  clock trunk and the merge hops.
- Merge tree: the strip has three bands of 8.64, 8.64 and 7.56 um from the top.
  Leaf ``i`` sits in the top band under slices ``2i`` and ``2i+1``, the level-two
  nodes in the middle band under slices 1-2 (x 70.0 to 202.3 um) and 5-6 (x 344.7
  to 477.0 um), the root in the bottom band at x 170.5 to 239.2 um, and the event
  port at the lower-left corner (x 1.3 to 41.3 um). The longest hop, root to
  level-two node 1, is about 205 um, below the 300 um at which a hop gets an
  extra buffered stage.

Slices route signals on M2 to M5, the top on M2 to M7, and M8 and M9 carry
power.

Pins
~~~~

======================================  ======  =================================
pins                                    count   place
======================================  ======  =================================
slice row interface (64 + 64 + 3 +      260     slice top edge, in the pixel die's
128 + 1)                                        order from the pin-order file
slice other pins                        166     slice bottom edge
top row buses, 8 x 260                  2,080   die top edge, above each slice
top event port, clocks, resets, ring,   140     lower-left corner, along the bottom
scan (98 + 4 + 18 + 20)                         edge from x = 1.9 to 42.2 um
======================================  ======  =================================

The slice's top edge carries 260 pins on M3 in 61.5 um, one every 0.24 um, which
is about one pin every six M3 tracks (36 nm pitch). The slice's bottom edge
carries clocks and resets (4), ``time_now`` (16), the event port (108), the ring
(18) and scan (20). ``clk`` sits at the middle of it. At the top the corner pins
are on M5 with ``clk`` first.

Clock
-----

``clk`` enters at the lower-left corner. A trunk on M6 (horizontal) with twice the
minimum spacing runs along the bottom strip to the die's center at x = 274 um,
and a balanced binary tree fans out from there, with vertical drops on M7 and M5,
to the eight slice clock pins at the middle of each slice's bottom edge. On the
placed floorplan the tree splits at x of about 136 and 411 um, then 67, 205, 342
and 480 um, and reaches the pins at 33.1 + 68.7k um. Every slice pin is about
274 + 240 + 26 = 540 um of wire from the clock pin.

The top's flops are clocked at the depth of the slices' flops. Their local trees
hang from taps at the slice-pin level and are matched to a slice's internal
delay, and the event-port buffer at the corner gets a matched branch. Paths
between the top and the slices are then timed flat, hold included.

============================================  =========  =========
stage                                         insertion  skew
============================================  =========  =========
clock pin to slice pins and top taps          300 ps     30 ps
slice pin to any flop or SRAM, top tap to     220 ps     60 ps
any top flop
whole core domain                             520 ps     90 ps
limit                                         595 ps     100 ps
margin                                        75 ps      10 ps
============================================  =========  =========

The trunk keeps the minimum width. M6 takes no width between 0.032 and 0.16 um, a
0.064 um rule was written at the minimum width by the router, and a 0.16 um rule
gained only 3 to 5 ps while the global route's estimate misjudged it by about
50 ps (run record "Top clock tree and routing").

The stage figures above were estimates for about 540 um of buffered trunk and for a
slice's 32 + 296 = 328 um from its pin to the farthest corner. The built tree
gives the following at SS and FF with extracted wires. The slices' registers are
taken from the slice's timing view, so the whole-domain figures at the top are
estimates. The flat check across both levels (run record "Own checks") measures
458 ps and 58 ps at SS, and 312 ps and 45 ps at FF, for insertion and skew, on the final layouts.

===========================================  ===========  ===========  ==========
figure (run record "Top clock tree and       SS           FF           budget
routing")
===========================================  ===========  ===========  ==========
clock pin to slice pins and taps             259 to 286   160 to 179   300 ps
spread over slice pins and taps              27           19           30 ps
core domain insertion                        484          311          520 ps
core domain skew                             55           56           90 ps
===========================================  ===========  ===========  ==========

The ring clock has its own small
tree along the same path. Clock gates (``ICGx1_ASAP7_75t_R`` behind
``evr_clock_gate``) gate the FIFO entries, the capture register, the merge
buffers and the configuration registers, with ``scan_en`` as their test enable.

Ports and crossings
-------------------

Port budgets count from the mean clock arrival at the port registers, which must
sit within 5% of the period (59 ps) of that mean. They bind in ``func``.

================  ==============  ================================================
port              budget          left inside the block
================  ==============  ================================================
``row_grant``     470 ps output   1,176 - 470 - 35 = 671 ps for clock-to-output
                                  and the wire to the top edge
``evt_valid``,    590 ps output   1,176 - 590 - 35 = 551 ps for clock-to-output
``evt_data``                      and the wire to the corner
``evt_ready``     530 ps input    1,176 - 530 - 35 = 611 ps, less setup, to the
                                  output buffer's flops
ring              10 ns in, out   20 - 10 - 0.035 = 9.965 ns each side
================  ==============  ================================================

The slice's ports towards the top (``sev_*``, ``time_now``) are registered at
both ends and timed flat across the levels.

Row data is a bundled-data crossing. The pixel die holds ``row_sel`` and
``row_data`` for 3T (T = 1,176 ps) after the strobe transition at the pin. The
strobe reaches its first synchronizer flop after ``d_strobe``, and the capture
edge falls 1 to 2 cycles after that, so the capture flops sample between
``d_strobe + T`` and ``d_strobe + 2T``. The data reach them after ``d_data``.
The first synchronizer flop and the capture flops take the same slice clock, so
clock insertion cancels and the margins are:

- front: ``T + d_strobe - d_data_max``,
- back: ``3T + d_data_min - (d_strobe_max + 2T) = T + d_data_min - d_strobe_max``.

The slice's constraints bound every path from ``row_strobe``, ``row_req``,
``row_sel`` and ``row_data`` to its first flop at 800 ps (``set_max_delay``
without clock latency), so both margins are at least 1,176 - 800 = 376 ps before
setup, hold and settling. From the top's ports the bound is 780 ps, against the
slice's timing view, which counts a pin up to its first flop less the slice's
own clock insertion. The wire from a top port down to the slice pin is 2.16 um
long.

The configuration and status crossings between ``ring_clk`` and ``clk`` are
four-phase handshakes with held data through two-flop synchronizers.

FIFO depth
~~~~~~~~~~

A row reserves two entries from its grant until each half is written or
discarded. At full rate a row is captured every 4 cycles and its last event lands
6 cycles after capture, so at each grant the previous row still holds two
reservations and the one before it one. Against an always-ready sink the next
grant needs ``0 + 3 + 2 = 5`` entries, or 6 with one cycle of lag in the
registered counts. We planned 16, so that the entries above that minimum hold
a slice's output while the merge tree serves other slices, and allowed 8 to 20
after trial synthesis.

Trial synthesis at 8, 12, 16 and 20 entries (run record First synthesis) gives
about 136 cells and 90 registers an entry, 1,088 cells over the eight slices. We
set 20, the depth nearest to the cell estimate. The block then had 8 x 14,106 +
12,020 = 124,868 cells, and has 8 x 14,846 + 11,810 = 130,578 after the second
review's changes (whole sign-off runs). Reaching 177,000 would take about 46,000
more, about 43 more entries a slice, so no depth in 8 to 20 reaches the estimate. At 20 entries a
slice holds at most 21 events, and the storm run gives one event a cycle with no
loss.

Scan
----

Each level has eight core chains and one ring chain, and no chain mixes clocks.
At the top, core chain ``i`` runs from ``scan_in[i]`` through the top's own
segment and then chain ``i`` of slices 0 to 7 in order, to ``scan_out[i]``. The
ring chain runs the same way. The chains are stitched after placement, and the
placement runs report their lengths:

=====================  ========================  ===================
chain                  slice                     top's own segment
=====================  ========================  ===================
core, each of eight    388 to 389 flops          512 to 513 flops
ring                   192 flops                 127 flops
=====================  ========================  ===================

A full top core chain is then at most 513 + 8 x 389 = 3,625 flops and loads in
36.3 us at 100 MHz. The ring chain is 127 + 8 x 192 = 1,663 flops, 16.6 us. No
chain ends on a synchronizer's first stage.

Power
-----

- Slice: M1 and M2 rails and M5 straps (0.12 um at a 5.4 um pitch). The M5
  straps are the slice's power pins.
- Top: M5 straps in the strip as in a slice, M6 (0.288 um) and M7 (0.544 um)
  straps at a 10.8 um pitch over the whole die, landing on the slices' M5 straps,
  and M8 and M9 straps 2 um wide (the layers' widest) at a 12.5 um pitch on each
  rail. The M9 straps are the top's power pins. The first grid had 1.6 um straps
  at 25 um, and the spread of each bump's current along them gave most of the
  top's drop (run record "Top grid and static drop").
- Bumps sit at the M9 and M8 crossings, 50 um apart on each rail, 11 x 6 = 66 per
  rail on 547 x 330 um. For IR analysis each bump is three feed points along the
  M9 strap under its pad.

The grid was first sized for an estimate of 33 mW a slice. The power checks of
the whole sign-off runs measure more (each slice on its bench's first run, the
top's cells on the storm workload), and the table derives the grid's load from
those figures. Power is at the typical corner and 0.7 V, as the sign-off power
check reads it.

=========================================  ===========================================
item                                       figure
=========================================  ===========================================
slice                                      50.3 mW (72 mA), most of it in the twelve
                                           SRAMs
slice density                              50.3 mW / (63.612 x 300.24 um) = 2.6 W/mm2
top's own cells                            3.5 mW (storm workload)
die                                        8 x 50.3 + 3.5 = 405.8 mW, 0.58 A,
                                           2.2 W/mm2 over 547.02 x 330.48 um
bump                                       0.58 A / 66 = 8.8 mA a rail
static IR drop                             0.5% slice + 2.0% top = 2.5% per rail
=========================================  ===========================================

The drops of the two levels add, so the 2.5% limit is split: 0.5% (3.5 mV) from a
slice's M5 pins down to its cells and macros, and 2.0% (14 mV) from the bumps down
to the slice pins and the top's own cells.

- Slice: almost all of its current goes to the SRAMs, which take it from every M5
  strap that crosses their M4 pins. The cells' share along the rails is small.
  The straps sized for 33 mW hold the slice at 0.43% of its 0.5% share in its
  whole run, so they stay.
- Top: 8.8 mA a bump spread along 1.6 um straps every 25 um gave most of the
  drop, so the M8 and M9 straps are 2 um wide every 12.5 um. The M6 offset
  puts a pair of straps 1.08 um below the slices' top edge, so that no stretch
  of a slice strap is fed from one end only. The top's own analysis of that
  grid gives 1.80% on VDD and 1.52% on VSS with each slice's current drawn
  along its pins, and 2.23% and 1.93% with the slice's share (run record Top
  grid and static drop).
- The SRAMs have typical views only, so the slice's power and both drops are
  estimates. The top keeps 0.20% of its 2.0% on VDD, which an 11% rise in the
  die's current would use up.

Threshold voltages
------------------

Synthesis maps to regular-threshold cells with low-threshold cells allowed.
Super-low-threshold cells come in only through timing repair and stay at no more
than 25% of the cells at each level. The expected users are the slice's
read-to-write path and the merge nodes' compare-and-pop loop. Up to placement
both levels use no super-low-threshold cell.

Timing after placement
----------------------

Both levels were placed and timed at SS with ideal clocks, the constraints' 5%
derate and 35 ps of setup uncertainty.

=======  ===========  ===============================
level    worst slack  run record
=======  ===========  ===============================
slice    +116.8 ps    Slice through global placement
top      +83.6 ps     Top through global placement
=======  ===========  ===============================

In the slice the path to watch is the row arbiter's reservation loop through the
grant logic at the top edge, which closes only with timing repair. The top's
worst path is leaf 0's timestamp compare. Paths through the SRAMs rest on their
typical-only model, so their slacks are estimates.

The top's figure holds with ``test_mode`` bounded at 10 ns, as the constraints
now have it. With ``test_mode``, ``scan_en`` and the resets timed as one core
cycle across the die, the top had -279.6 ps. The top was placed with the slice's
placed abstract and its slow timing view, which has ideal clocks, so the paths
between the levels are estimates until the slice has a clock tree.

Timing after routing
--------------------

The whole sign-off runs time each level in both modes at SS, TT and FF on its
extracted final layout, the top with the slices' timing views. The own flat
check times both netlists together, with each slice's extraction under every
instance.

==================  =============  ===========  ========================
level               setup at SS    hold at FF   run
==================  =============  ===========  ========================
slice               +109.9 ps      +13.0 ps     slice whole run
top                 +144.4 ps      +7.5 ps      top whole run
both, flat          +126.1 ps      +11.2 ps     own flat timing
==================  =============  ===========  ========================

Budgets and margins
-------------------

===================================  ==========  ==========  ============
item                                 slice       top         limit
===================================  ==========  ==========  ============
cells (estimate)                     20,000      17,000      177,000 total
cells at synthesis                   13,951      11,810      123,418 total
SRAMs                                12          0           96 total
static IR drop                       0.5%        2.0%        2.5% per rail
SLVT share                           25% max     25% max     25%
power (estimate)                     33 mW       20 mW
power (whole runs)                   50.3 mW     3.5 mW      405.8 mW total
clock insertion of its own stage     220 ps      300 ps      595 ps (520)
clock skew of its own stage          60 ps       30 ps       100 ps (90)
===================================  ==========  ==========  ============

The scrub keeps a wide margin at the default configuration: a refractory pass
takes at most 256 x 7 = 1,792 cycles, against 7 coarse ticks of 2^7 x 850 cycles,
761,600 cycles. The bound itself is in the interface specification, section Scrub
and initialization.

Verification
------------

- A transaction-level reference model drives the scoreboards of a slice bench and
  a top bench, both written from the interface specification.
- Slice bench runs: ``smoke``, ``full_rate``, ``latency``, ``reservation``,
  ``reset_core``, ``reset_ring``, ``unsolicited``, ``scrub``, ``ring``,
  ``filters``.
- Top bench runs: ``workload`` (the storm), ``order``, ``stall``,
  ``strip_edge``, ``filters``, ``scrub``, ``reset_core``, ``reset_ring``,
  ``ring``, ``backpressure``.
- Every run of both benches passes in the sign-off command's bench check on the
  RTL. The figures are ``decision_latency_cycles`` 6, ``half_rows_per_kcycle``
  500, ``storm_events_per_kcycle`` 1000 and ``lost_events`` 0.
- Two Murphi models of the merge protocol (``make model``) check order, loss,
  duplication and drain. Both pass, and each of their ten faulty variants fails
  with its named error.
- Our own floorplan and scan rule check passes on both placed levels. The scan
  flush, the four-state reset run, flat timing and flat clock insertion and skew
  across the levels are not yet run.
