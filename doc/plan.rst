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
drives the event port from a two-entry output buffer. The ring enters at the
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
reset. ``test_mode`` bypasses the reset synchronizers. What each reset alone does
is given in the interface specification, section Resets.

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

The read-to-write path is the slice's critical path. It has 1,176 - 35 - 218 -
50 = 873 ps for the compare, the new ages and tile words and the wires between
the macros, after the SRAM clock-to-output (218 ps) and setup (50 ps).

Memories
--------

Each slice holds 12 SRAMs, 96 in all:

- the refractory map in eight ``fakeram_256x64``, as four pairs indexed by
  ``row[1:0]``, each pair read and written as one 128-bit word,
- the activity map in four ``fakeram7_128x64`` banks, interleaved by tile column.

The memory-mapping note gives the addressing and the move from the withdrawn
256x128 shape.

Slice outline
-------------

The slice's area is its macros plus its standard cells at 53% utilization,
counted as cells and macros over the core.

============================================  =================================
item                                          area
============================================  =================================
8 x ``fakeram_256x64``, 8 x 16.72 x 42.0 um   5,618 um2
4 x ``fakeram7_128x64``, 4 x 16.72 x 21.6 um  1,445 um2
macros                                        7,063 um2
about 2,800 scan flops at 0.36 um2            1,000 um2 (estimate)
about 17,000 other cells at 0.08 to 0.14 um2  1,400 to 2,400 um2 (estimate)
core at 53%: (7,063 + 2,400 to 3,400) / 0.53  17,900 to 19,700 um2
============================================  =================================

We plan 62 x 315 um = 19,530 um2, which holds 3,290 um2 of cells at 53%. The
cell figures are estimates and will be replaced by the measured figure after
synthesis. The width is set by the macros, so a smaller cell area shortens the
slice and the die.

- Width: two macro columns on the left and right edges, the left one mirrored so
  that every macro pin faces the channel. 62 - 2 x 16.72 = 28.56 um, a 28 um
  channel and 0.28 um at each outer edge.
- Height: each column holds four 256x64 and two 128x64 macros, 4 x 42 + 2 x 21.6
  = 211.2 um.

=====================================================  ===========
column, from the top edge                              height, um
=====================================================  ===========
row interface band (synchronizers, arbiter, capture)   35
four refractory pairs, 4 x 42                          168
two activity pairs, 2 x 21.6                           43.2
seven macro halos of 2 um (estimate)                   14
decision, FIFO, ring node and event port band          54.8
total                                                  315
=====================================================  ===========

Each refractory pair sits at one height, its low macro in the left column and its
high macro in the right, with its read-modify-write logic in the channel between
them.

Floorplan
---------

The die is a wide rectangle with the slices in one row and the top's logic along
the bottom edge.

- Width: 7 + 8 x 62 + 7 x 5 + 7 = 545 um, with 5 um channels between slices
  (the limit is 10 um) and 7 um at each side.
- Height: 2.5 + 25 + 5 + 315 + 2.5 = 350 um, for the bottom margin, the top's
  strip, the channel above it, the slices and the top margin.
- The top's strip is 25 x 531 um = 13,275 um2. About 3,500 flops and 13,500 other
  cells come to 2,300 to 3,200 um2 (estimate), 17 to 24% of the strip, which
  leaves room for the clock trunk and the merge hops.
- Merge tree: leaf ``i`` under slices ``2i`` and ``2i+1``, the level-two nodes
  under the boundaries of slices 1-2 and 5-6 (x of about 139 and 407 um), the
  root at about x = 205 um, the output buffer at the lower-left corner. The
  longest hop, root to level-two node 1 or to the corner, is about 205 um, below
  the 300 um at which a hop gets an extra buffered stage.

Slices route on M1 to M5, the top on M1 to M7, and M8 and M9 carry power.

Pins
~~~~

======================================  ======  =================================
pins                                    count   place
======================================  ======  =================================
slice row interface (64 + 64 + 3 +      260     slice top edge, in the pixel die's
128 + 1)                                        order from the pin-order file
slice other pins                        166     slice bottom edge
top row buses, 8 x 260                  2,080   die top edge, above each slice
top event port, clocks, resets, ring,   140     lower-left corner
scan (98 + 4 + 18 + 20)
======================================  ======  =================================

The slice's top edge carries 260 pins in 62 um, one every 0.24 um, which is about
one pin every five M5 tracks (48 nm pitch). The slice's bottom edge carries
clocks and resets (4), ``time_now`` (16), the event port (108), the ring (18) and
scan (20).

Clock
-----

``clk`` enters at the lower-left corner. A trunk on M6 (horizontal) with a
double-width rule runs along the bottom strip to the die's center at x = 272 um,
and a balanced binary tree fans out from there, with vertical drops on M7 and M5,
to the eight slice clock pins at the middle of each slice's bottom edge. The
tree splits at x of about 139 and 407 um, then 72, 206, 340 and 474 um, then
reaches the pins at 38 + 67k um. Every slice pin is about 272 + 235 + 20 = 527
um of wire from the clock pin.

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

The stage figures are estimates for about 527 um of buffered trunk and for a
slice's 31 + 315 = 346 um from its pin to the farthest corner. The ring clock has
its own small tree along the same path. Clock gates (``ICGx1_ASAP7_75t_R`` behind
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
``row_data`` for 3 x 1,176 = 3,528 ps after the strobe transition, and the capture
edge falls 1 to 2 cycles (1,176 to 2,352 ps) after the strobe reaches the first
synchronizer flop. That is one cycle of margin at each end before path delays.
The constraints hold the data paths to the capture flops and the strobe path to
its first synchronizer flop under 300 ps each (``set_max_delay``), which leaves at
least 1,176 - 300 - setup, about 850 ps, at the front and 3,528 - 2,352 - 300 =
876 ps at the back.

The configuration and status crossings between ``ring_clk`` and ``clk`` are
four-phase handshakes with held data through two-flop synchronizers.

FIFO depth
~~~~~~~~~~

A row reserves two entries from its grant until each half is written or
discarded. At full rate a row is captured every 4 cycles and its last event lands
6 cycles after capture, so at each grant the previous row still holds two
reservations and the one before it one. Against an always-ready sink the next
grant needs ``0 + 3 + 2 = 5`` entries, or 6 with one cycle of lag in the
registered counts. We planned 16: the ten entries above that minimum hold 20
cycles of a slice's output while the merge tree serves other slices. Each entry
costs 90 scan flops, about 33 um2 (estimate), so 16 entries are about 525 um2.
The depth is a parameter and is set within 8 to 20 after trial synthesis, from
area and the storm figure.

Scan
----

Each level has eight core chains and one ring chain, and no chain mixes clocks.
At the top, core chain ``i`` runs from ``scan_in[i]`` through the top's own
segment and then chain ``i`` of slices 0 to 7 in order, to ``scan_out[i]``. The
ring chain runs the same way. With about 2,600 core flops a slice and 3,400 in the
top (estimates), a top chain holds about 425 + 8 x 325 = 3,025 flops and loads in
30 us at 100 MHz. The chains are stitched in the layout.

Power
-----

- Slice: M1 and M2 rails and M5 straps. The M5 straps are the slice's power pins.
- Top: M6 and M7 straps over the slices, landing on the slices' M5 straps, and M8
  and M9 over the whole die.
- Bumps sit at most 50 um apart on each rail, 11 x 7 = 77 per rail on 545 x 350
  um. For IR analysis each bump is a set of feed points spread over its pad on
  the M9 straps.
- Every SRAM is taken at 1.5 mW.

=========================================  ===========================================
item                                       figure
=========================================  ===========================================
slice                                      12 x 1.5 = 18 mW SRAM + about 15 mW logic
                                           = 33 mW (estimate)
slice density                              33 mW / (62 x 315 um) = 1.7 W/mm2
top                                        about 20 mW (estimate)
die                                        8 x 33 + 20 = 284 mW, 0.45 A at 0.63 V,
                                           about 6 mA a bump (estimate)
static IR drop                             0.5% slice + 2.0% top = 2.5% per rail
=========================================  ===========================================

The drops of the two levels add, so the 2.5% limit is split: 0.5% from a slice's
M5 pins down to its cells and macros, and 2.0% from the bumps down to the slice
pins and the top's own cells.

Threshold voltages
------------------

Synthesis maps to regular-threshold cells with low-threshold cells allowed.
Super-low-threshold cells come in only through timing repair and stay at no more
than 25% of the cells at each level. The expected users are the slice's
read-to-write path and the merge nodes' compare-and-pop loop.

Budgets and margins
-------------------

===================================  ==========  ==========  ============
item                                 slice       top         limit
===================================  ==========  ==========  ============
cells (estimate)                     20,000      17,000      177,000 total
SRAMs                                12          0           96 total
static IR drop                       0.5%        2.0%        2.5% per rail
SLVT share                           25% max     25% max     25%
power (estimate)                     33 mW       20 mW
clock insertion of its own stage     220 ps      300 ps      595 ps (520)
clock skew of its own stage          60 ps       30 ps       100 ps (90)
===================================  ==========  ==========  ============

The scrub keeps a margin of 5.8 at the default configuration: a refractory pass of
256 x 512 = 131,072 cycles against 7 coarse ticks of 2^7 x 850 cycles, 761,600
cycles. The bound itself is in the interface specification, section Scrub and
initialization.

Verification
------------

- A transaction-level reference model drives the scoreboards of a slice bench and
  a top bench, both written from the interface specification.
- Slice bench runs: ``smoke``, ``full_rate``, ``latency``, ``reservation``,
  ``reset_core``, ``reset_ring``, ``unsolicited``, ``scrub``, ``ring``.
- Top bench runs: ``workload`` (the storm), ``order``, ``stall``,
  ``strip_edge``, ``reset_core``, ``reset_ring``, ``ring``.
- A Murphi model of the merge protocol (``make model``) checks order, loss,
  duplication and deadlock.
- Our own scripts cover the scan flush, the four-state reset run, flat timing and
  flat clock insertion and skew across the levels, and the floorplan rules
  (utilization, channel width, pin sides, routing layers, SLVT share).
