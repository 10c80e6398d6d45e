Event readout plan
==================

The event readout takes row events from the 512 x 512 pixel die stacked above
it, filters them and sends them to the chip's event formatter in timestamp order.
We build it in ASAP7 at 850 MHz as eight identical hardened slices
(``evr_slice``, instances ``u_slice_0`` to ``u_slice_7``) under one top
(``evr_top``). Each slice serves one 64-column strip. The top holds the time
base, the merge tree and the register ring. Since release 1.1 every slice also
keeps a copy of its neighbors' edge tile columns, so that the activity filter
sees across strip edges, and since release 1.2 one ring packet can write a
setting into every slice. Release 1.3 rebuilds both levels with that function as
a production base, with groups of spare cells for fixes in metal alone and decap
in the free sites. Release 1.4 bounds ``coarse_shift`` in hardware, as a fix in
metal alone on the spare gates of the 1.3 slice. Release 1.5 holds back the
first write of every initialization pass by one cycle and lays both levels out
again. What is seen at the ports and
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
- two edge mirrors of 128 x 16 bits in flip-flops, which hold the neighbors'
  edge tile words and are read beside the activity banks, and two link
  registers that send every write of the slice's own edge tile words to its
  neighbors,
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
``c2``      filters                read edge of all twelve SRAMs and of both
                                   edge mirrors
``c3``      filters                write edge (ages, tile words), decision
                                   registered, second half issued, link
                                   registers loaded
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
256x128 shape. The edge mirrors of release 1.1 are flip-flops, 2 x 128 x 16 =
4,096 a slice, each entry behind its own clock gate. A single-port SRAM would not
serve, because a mirror can be written from its link in the same cycle as a row
reads it.

Slice outline
-------------

The slice's area is its macros plus its standard cells at 53% utilization,
counted as cells, taps and macros over the core of the routed slice. The plan
started from estimated cells and a 62 x 315 um outline. The outline is sized
from the measured cells of the synthesized slice and the growth that the layout
adds to them (run records Slice through global placement and Slice back end).
The figures below are those of release 1.1's netlist, 21,129 cells with the edge
mirrors (run record Release 1.1 first pass).

=============================================  ============================
item                                           area
=============================================  ============================
8 x ``fakeram_256x64``, 8 x 16.72 x 42.0 um    5,618 um2
4 x ``fakeram7_128x64``, 4 x 16.72 x 21.6 um   1,445 um2
macros                                         7,063 um2
cells, every flop counted as its scan flop     4,253 um2 (measured), of them
                                               1,916 um2 in the edge mirrors
layout allowance, 11%                          468 um2
taps and end caps                              about 95 um2
core at 53%                                    22,432 um2
=============================================  ============================

The layout allowance is the growth from the scanned netlist to the routed slice:
placement buffers, port buffers, the clock tree with its copied gates and hold
buffers. Placement adds 5% with the edge mirrors (4,259 to 4,457 um2), and the
stages after it added 6% in release 1.0 (2,409 to 2,554 um2), so the outline
carries 1.05 x 1.06 = 1.11. Release 1.0 carried 12%, which would leave the placed
1.1 slice below the utilization rule's range. The taps grow with the height, so
the floorplan measures them on a first outline and sizes the final one from
them.

- Width: two macro columns on the left and right edges, the left one mirrored so
  that every macro pin faces the channel. The core is 2 x 16.72 + 28.012 =
  61.452 um wide, so the channel is 28.012 um.
- Height: (7,063 + 4,721 + 95) / 0.53 over 61.452 um is 364.7 um, which rounds
  to 365.04 um on the 2.16 um macro grid.
- Outline: core 61.452 x 365.04 um = 22,432 um2 (52.95% used) with a 1.08 um
  margin, so the slice is 63.612 x 367.20 um, 23,358 um2, within the
  specification's goal of at most 23,359 um2. The goal is derived from this
  netlist by the same rule as release 1.0's 19,237 um2 was from that release's.
- Edge mirrors: a band under the activity banks, clear of their 1.08 um halo,
  holds both mirrors, each in a fenced region on its own side with its link pins
  below it. A free column of 4.32 um between the two regions, under the middle
  of the SRAM channel, takes the buffers on the read select lines and the scan
  enable, which serve both mirrors. The band is filled to the core's utilization
  as well: 1.11 x 1,916 um2 at 53% over 61.452 - 4.32 um, less its taps, needs
  71.28 um (33 steps of 2.16 um).

=====================================================  ===========
column, from the top edge                              height, um
=====================================================  ===========
row interface band (synchronizers, arbiter, capture)   17.28
four refractory pairs, 4 x (42.0 + 1.2)                172.8
two activity pairs, 2 x (21.6 + 2.16)                  47.52
halo under the activity banks                          1.08
edge mirror band                                       71.28
decision, FIFO, ring node and event port band          55.08
total                                                  365.04
=====================================================  ===========

Every SRAM keeps at least 1 um to the next one below it, because a pin 0.048 um
above an abutting macro's edge cannot be reached without a spacing fault. The two
bands share the 72.36 um left by the macros and the mirror band. The row band
gets 25% of it, rounded down to the macro grid (17.28 um), a floor that the row interface's share of the
registers stays below. Macro halos are 2.0 um on the pin side and 1.08 um above and below. Each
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
  2,080 row ports: 25.92 + 367.20 + 4.32 = 397.44 um. The die is 547.02 x
  397.44 um, 217,408 um2, the specification's goal of at most 217,408 um2,
  derived from release 1.1's netlist by the same rule as release 1.0's
  181,961 um2 (a die 330.48 um tall). The strip's rows are 24.84 um tall above
  the 1.08 um margin.
- Rows: the top has rows in the strip and in the port band only. The finish
  stage adds a row at every height between them, in the channels and beside the
  slices under hard placement blockages, after the fill, so that a placement
  check that maps rows by height finds every height (run record Top placement
  check: rows at every height).
- Edge links: each link crosses its channel as a straight M4 wire between two
  slice pins at the same height, 75.28 to 82.04 um above the die's bottom edge,
  5.076 um long. No cell stands in a channel.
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

The channels have no rows, so the die has no row at the slices' heights. Rows in
the channels under hard placement blockages were tried in release 1.1's first
pass, because the sign-off placement check gives no verdict on a die without a
row at every height. The check still gave none with them, and the repairs after
global routing inserted 61,037 buffers instead of 41, so the rows were taken out
again (run record Release 1.1 first pass).

Pins
~~~~

======================================  ======  =================================
pins                                    count   place
======================================  ======  =================================
slice row interface (64 + 64 + 3 +      260     slice top edge, in the pixel die's
128 + 1)                                        order from the pin-order file
slice other pins                        166     slice bottom edge
slice edge links (4 x 24)               96      slice left and right edges, on
                                                M4 at 49.36 to 56.12 um, each
                                                west pin level with its east
                                                partner
top row buses, 8 x 260                  2,080   die top edge, above each slice
top event port, clocks, resets, ring,   140     lower-left corner, along the bottom
scan (98 + 4 + 18 + 20)                         edge from x = 1.9 to 42.2 um
======================================  ======  =================================

The slice's top edge carries 260 pins on M3 in 61.5 um, one every 0.24 um, which
is about one pin every six M3 tracks (36 nm pitch). The slice's bottom edge
carries clocks and resets (4), ``time_now`` (16), the event port (108), the ring
(18) and scan (20). ``clk`` sits at the middle of it. At the top the corner pins
are on M5 with ``clk`` first.

At the activity banks' height both side edges of a slice are SRAM, which blocks
M1 to M4, and M5 carries the supply, so no pin can stand there. The link pins
therefore sit at the top of the bottom band, just under the mirror regions, on
every third M4 track (0.144 um). The two free tracks between pins let each wire
step down to M3 beside its neighbor's. The side edges hold the link pins alone,
and the floorplan rule check holds every other pin to the top and bottom edges.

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

============================================  =========  =========  =========
stage                                         1.0        1.1        skew
============================================  =========  =========  =========
clock pin to slice pins and top taps          300 ps     300 ps     30 ps
slice pin to any flop or SRAM, top tap to     220 ps     260 ps     60 ps
any top flop
whole core domain                             520 ps     560 ps     90 ps
limit                                         595 ps     595 ps     100 ps
margin                                        75 ps      35 ps      10 ps
============================================  =========  =========  =========

The insertion budgets of release 1.1 are derived again from the measured tree.
The slices grew from 302.4 to 367.2 um, and the slice's own tree reaches its
registers 223 to 251 ps after its pin at SS (the slice's whole sign-off run of
release 1.1), over the 220 ps that release 1.0's slice gave. The slice stage
therefore takes 260 ps and the whole domain 300 + 260 = 560 ps, 35 ps inside
the limit. The top's constraints bound the row buses from its ports at
1000 - 260 = 740 ps against the slices' views, which count a pin up to its
first flop less the slice's own clock insertion (section Ports and crossings).

The trunk keeps the minimum width. M6 takes no width between 0.032 and 0.16 um, a
0.064 um rule was written at the minimum width by the router, and a 0.16 um rule
gained only 3 to 5 ps while the global route's estimate misjudged it by about
50 ps (run record "Top clock tree and routing").

The stage figures above were estimates for about 540 um of buffered trunk and for a
slice's 32 + 296 = 328 um from its pin to the farthest corner. The built tree
gives the following at SS and FF with extracted wires. The slices' registers are
taken from the slice's timing view, so the whole-domain figures at the top are
estimates. The flat check across both levels measures the real figures on the
final layouts: 458 ps and 58 ps at SS, and 312 ps and 45 ps at FF, for insertion
and skew in release 1.0 (run record "Own checks"), and 494.9 ps and 62.8 ps at
SS, and 343.8 ps and 55.2 ps at FF, in release 1.1, 37 ps more insertion at SS
with the taller slices (run record Release 1.1 first pass).

===========================================  ===========  ===========  ===========  ===========  ============
figure (run records "Top clock tree and      1.0, SS      1.0, FF      1.1, SS      1.1, FF      budget, 1.1
routing" and Release 1.1 closure)
===========================================  ===========  ===========  ===========  ===========  ============
clock pin to slice pins and taps             259 to 286   160 to 179   267 to 289   166 to 183   300 ps
spread over slice pins and taps              27           19           22           16           30 ps
core domain insertion                        484          311          533          354          560 ps
core domain skew                             55           56           66           79           90 ps
===========================================  ===========  ===========  ===========  ===========  ============

Both columns are the route stage's figures, on extracted wires. The clock tree
stage's own estimate of release 1.1, on placed wires before routing, read
293 to 325 ps at the slice pins, 32 ps of spread and 569 ps of insertion at SS,
and the first pass quoted those against the routed figures of 1.0. The flat
check, which times the real slice trees, stays within the block's limits of
595 ps and 100 ps with 100 ps and 37 ps to spare at SS.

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

Edge links
~~~~~~~~~~

A link runs from a register of one slice to a register of its neighbor in one
cycle, through 5.076 um of M4 across the channel. Both ends are copies of one
macro, so the budget is split evenly and the flat check times the real paths.

==============================  ==============================================
item                            figure
==============================  ==============================================
``edge_*_out_*``                700 ps output delay, so 1,176 - 700 = 476 ps
                                for clock-to-output and the wire to the pin
``edge_*_in_*``                 700 ps input delay, so 476 ps, less setup and
                                uncertainty, from the pin to the register
left for the channel            1,176 - 2 x 476 = 224 ps for the wire, the
                                skew between slice clock pins and on-chip
                                variation
hold at the receiving register  -54 ps minimum input delay, with the 10 ps
                                hold uncertainty of the constraints
==============================  ==============================================

The hold budget at the receiving register is the skew between the two slices'
clock pins (30 ps), the hold uncertainty (10 ps) and the on-chip variation on the
part of their clock paths that they do not share. Slices 3 and 4 split at the
tree's root, with about 135 ps of top tree and 200 ps of slice tree a side at SS,
so 5% on both sides is about 34 ps, of which the slice's own run already derates
about 10 ps. The minimum input delay is therefore -(30 + 24) = -54 ps. Meeting
it at FF takes about three times as much delay at SS, so the receiving side gets
476 ps rather than the 376 ps that an 800 ps input delay would leave. The worst
pair is checked flat at SS and FF.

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
setup, hold and settling. From the top's ports the bound is 740 ps (780 ps in
release 1.0), against the slice's timing view, which counts a pin up to its
first flop less the slice's own clock insertion of at most 260 ps. The wire from a top port down to the slice pin is 2.16 um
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

Release 1.1's synthesis at the RTL freeze gives 21,129 cells a slice and 11,811 in the top,
8 x 21,129 + 11,811 = 180,843 for the block, inside the planned range of 171,000
to 188,000 and 2.2% above the estimate of 177,000. The depth stays at 20. The
count no longer calls for a change, since it lies inside the range, and a depth
of 17 would come nearer the estimate only by taking away entries that the storm
and reservation runs were measured with. The depth serves the merge tree's
service pattern, not a cell count.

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
core, each of eight    917 to 918 flops          512 to 513 flops
ring                   192 flops                 127 flops
=====================  ========================  ===================

The slice's core chains hold 388 to 389 flops in release 1.0 and 917 to 918 with
the edge mirrors of release 1.1. A full top core chain is then at most 513 + 8 x
918 = 7,857 flops and loads in 78.6 us at 100 MHz (3,625 flops and 36.3 us in
release 1.0). The ring chain is 127 + 8 x 192 = 1,663 flops, 16.6 us. The
stitching keeps the flops behind one clock gate together, because a hop between
two differently gated clocks needs hold buffers for their skew (run record
Release 1.1 first pass). No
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
- Bumps sit at the M9 and M8 crossings, 50 um apart on each rail, with the VSS
  bumps halfway between the VDD bumps. On release 1.1's 547 x 397 um that is 11 x
  8 = 88 VDD and 11 x 7 = 77 VSS bumps (66 a rail on release 1.0's 330 um), as
  ``scripts/bump_sources.py`` writes them into the top's sign-off configuration.
  For IR analysis each bump is three feed points along the M9 strap under its
  pad.

The grid was first sized for an estimate of 33 mW a slice. The power checks of
the whole sign-off runs measure more, and the table derives the grid's load from
those figures. Since release 1.1 a slice's power is taken on its bench's
full-rate run, which keeps every row slot busy, rather than on the first run
(``smoke``), and the top counts each slice with that figure. The top's cells are
measured on the storm workload. Power is at the typical corner and 0.7 V, as the
sign-off power check reads it.

=========================================  ===========================================
item                                       release 1.1 (1.0 in brackets)
=========================================  ===========================================
slice                                      54.7 mW, 78 mA (50.3 mW on ``smoke``), most
                                           of it in the twelve SRAMs
slice density                              54.7 mW / (63.612 x 367.20 um) = 2.3 W/mm2
top's own cells                            3.4 mW (3.5 mW), storm workload
die                                        8 x 54.7 + 3.4 = 441.3 mW, 0.63 A, 2.0 W/mm2
                                           over 547.02 x 397.44 um (405.8 mW)
bump                                       0.63 A / 88 = 7.2 mA a VDD bump, / 77 =
                                           8.2 mA a VSS bump (8.8 mA)
static IR drop                             0.5% slice + 2.0% top = 2.5% per rail
=========================================  ===========================================

The drops of the two levels add, so the 2.5% limit is split: 0.5% (3.5 mV) from a
slice's M5 pins down to its cells and macros, and 2.0% (14 mV) from the bumps down
to the slice pins and the top's own cells.

- Slice: almost all of its current goes to the SRAMs, which take it from every M5
  strap that crosses their M4 pins. The cells' share along the rails is small.
  The straps sized for 33 mW hold the slice at 0.38% on VDD and 0.27% on VSS
  of its 0.5% share in its 1.1 whole run (0.43% in 1.0), so they stay.
- Top: 8.8 mA a bump spread along 1.6 um straps every 25 um gave most of the
  drop, so the M8 and M9 straps are 2 um wide every 12.5 um. The M6 offset
  puts a pair of straps 1.08 um below the slices' top edge, so that no stretch
  of a slice strap is fed from one end only. The top's own analysis of that
  grid gives 1.46% on VDD and 1.60% on VSS in release 1.1 with each slice's
  current drawn along its pins, and 1.84% and 1.87% with the slice's share
  (1.80%, 1.52%, 2.23% and 1.93% in release 1.0; run records Top grid and
  static drop and Release 1.1 first pass). The taller die has more bumps for
  each milliwatt.
- The SRAMs have typical views only, so the slice's power and both drops are
  estimates. The top keeps 0.40% of its 2.0% on VSS, which a 25% rise in the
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

=======  ==========================  ==========================  ===============================
level    worst slack, release 1.0    worst slack, release 1.1    run record
=======  ==========================  ==========================  ===============================
slice    +116.8 ps                   +99.8 ps                    Slice through global placement,
                                                                 Release 1.1 first pass
top      +83.6 ps                    +81.5 ps                    Top through global placement,
                                                                 Release 1.1 first pass
=======  ==========================  ==========================  ===============================

Both 1.1 figures are taken with the scan flops swapped in, the clock gates, the
5% derate and the uncertainty, so both levels met the period at placement before
routing started.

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

==================  =============  ===========  =============  ===========  ========================
level               1.0 setup      1.0 hold     1.1 setup      1.1 hold     run
==================  =============  ===========  =============  ===========  ========================
slice               +109.9 ps      +13.0 ps     +48.4 ps       +11.7 ps     slice whole run
top                 +144.4 ps      +7.5 ps      +91.3 ps       +10.5 ps     top whole run
both, flat          +126.1 ps      +11.2 ps     +55.3 ps       +9.7 ps      own flat timing
==================  =============  ===========  =============  ===========  ========================

Setup is at SS and hold at FF. In release 1.1 the slice's worst setup paths are
its link inputs, whose hold delay at FF costs setup at SS (section Edge links),
and the flat check's worst link paths keep +459.5 ps of setup at SS and
+127.3 ps of hold at FF (slices 3 to 4 and 4 to 3).

Budgets and margins
-------------------

===================================  ==========  ==========  ============
item                                 slice       top         limit
===================================  ==========  ==========  ============
cells (estimate)                     20,000      17,000      177,000 total
cells at synthesis, release 1.0      13,951      11,810      123,418 total
cells at synthesis, release 1.1      21,129      11,811      180,843 total
SRAMs                                12          0           96 total
static IR drop                       0.5%        2.0%        2.5% per rail
SLVT share                           25% max     25% max     25%
power (estimate)                     33 mW       20 mW
power (whole runs, 1.0)              50.3 mW     3.5 mW      405.8 mW total
power (whole runs, 1.1)              54.7 mW     3.4 mW      441.3 mW total
clock insertion of its own stage     260 ps      300 ps      595 ps (560)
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
  ``filters``, ``test_mode``, ``window``. In every run the bench drives both
  incoming links as a neighbor would and checks both outgoing links against the
  model's writes. ``window`` goes on with the edge-link round (writes spread
  over all tile rows, bursts, writes around each row's visibility edge, and the
  mirror flags across a core reset), since the sign-off bench check takes at
  most twelve runs.
- Top bench runs: ``workload`` (the storm), ``order``, ``stall``,
  ``strip_edge`` (followed by ``edge_window``, the visibility after a
  neighbor's write), ``filters``, ``scrub``, ``reset_core``, ``reset_ring``,
  ``ring``, ``backpressure``, ``edge_settings`` and ``edge_windows_differ``
  (followed by ``edge_sweep``, which reads every entry of the fourteen inner
  mirrors idle and at the first edge where a fresh write must be seen). Edge
  decisions are judged only outside their free intervals, and each run prints
  how many it judged and how many it left free.
- Bench time: the twelve top runs take about 65 s together, over the sign-off
  command's guide of 40 s (run record Top bench run time). The simulator runs
  about 3,500 core cycles a second, set by the design's 2,360 clock triggers,
  2,048 of them the mirror entries' gated clocks. The stall run must reach the
  wrap of ``time_now`` at a tick a cycle (68,358 cycles, about 18 s), and every
  other run starts with the 4,096-cycle quiet time after a core reset, which
  leaves no room for 40 s without dropping a round. With the release 1.2
  rounds the ECO's top bench takes 80 s (74 s before them in the same check).
- Every run of both benches passes in the sign-off command's bench check on the
  RTL. The figures are ``decision_latency_cycles`` 6, ``half_rows_per_kcycle``
  500, ``storm_events_per_kcycle`` 1000 and ``lost_events`` 0.
- Two Murphi models of the merge protocol (``make model``) check order, loss,
  duplication and drain. Both pass, and each of their ten faulty variants fails
  with its named error.
- Our own floorplan and scan rule check passes on both placed and routed
  levels, and the scan flush, the four-state reset run, flat timing with every
  link path by slice pair, and flat clock insertion and skew pass on the routed
  layouts of release 1.1 (run record Release 1.1 first pass).

Release 1.2: broadcast writes as a functional ECO
-------------------------------------------------

The neighbor rule of release 1.1 holds only while every slice has the same
filter settings (design review R26). Software sets them with one ring packet per
register and slice, 24 packets sent one slice after the other, so the slices run
on different settings for as long as software takes. Release 1.2 adds broadcast
aliases, with which one packet sets a register in every slice. The 1.1 slice is
signed off and the top is open on its 'tool:' drop row alone, so we make the
change as a functional ECO on those layouts rather than as a new build.

What changes
~~~~~~~~~~~~

- Addresses 0x40 to 0x42 are write-only aliases of ``CONTROL``, ``REFRACTORY``
  and ``ACTIVITY_WINDOW``. Every slice node takes a write to an alias whatever
  hop count it receives, and a read of an alias returns 0 as an unknown address
  does. The interface specification gives the rules, the spread of the loads and
  the free interval after a change (sections Broadcast writes, and Broadcasts
  and resets).
- The ring link (``evr_ring_link``), which the top's node and the slice node
  share, gets the alias decode and the write select behind a parameter
  (``BROADCAST``). With it set, the link keeps the command byte of every packet
  and lets an alias write enable the high byte and the shadow register at
  ``address[5:0]``. The slice node sets the parameter and the top's node leaves
  it off, so the top's netlist does not change.
- The slice node's period rule matches ``address[5:0]``, so a write of 15
  through 0x41 stores 14 as a write to 0x01 does.
- No flop, clock gate, port or pin is added. Scan chains, clock trees, pins
  and outlines stay as in release 1.1.

Aliases that read back their register were planned first. A read of 0x40 at hop
count 0 would then return ``CONTROL`` instead of 0, so every data bit of the
ring output would change its function. The ECO copies the changed registers'
cones by name, and for each output bit that cone is its whole fan-in: the
forward path, the hop count decrement and the select over the readable
registers. That comes to about 48 to 58 cells a slice against the 40 planned
(design review R31). With write-only aliases the read path stays as it is, and
the changed logic is the three write enables, the alias decode and the period
rule, which we estimate at 15 to 20 gates.

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

Release 1.1's RTL and benches stay as they are, so that make still rebuilds the
1.1 databases, and a checksum lock holds them. The changes are two patches,
``eco/rtl.patch`` for the RTL and ``eco/bench.patch`` for the reference model
and the new bench rounds, which make applies to a copy under ``build/eco``
(``make eco-sources``). ``make eco-synth`` synthesizes the patched slice into
``build/eco/synth/evr_slice/evr_slice.v``.

The slice's ECO stage works on the 1.1 layout:

#. It reads the 1.1 final database with sign-off's parasitics.
#. It finds the changed endpoints, the register data pins and clock gate
   enables whose function differs between the 1.1 netlist and the patched
   netlist (``eco/cones.py``). Registers are matched by name, and each
   endpoint's function is compared over every assignment of its inputs.
#. It copies the cones of those endpoints from the patched netlist into the
   database. A gate of the new cone whose function a net of the 1.1 netlist
   already has, again compared over every input assignment, is taken from the
   1.1 netlist rather than copied. The gates of the old cones that no longer
   drive anything are removed.
#. The 1.1 slice is filled, so the fill cells around each new cell's starting
   place (the mean of the cells it connects to) are removed to free sites.
#. The new cells are placed in those sites with every start cell locked.
#. The wires of the nets whose pins changed are stripped, and the router
   completes them incrementally.
#. The stage fills the slice again and writes its GDS and views (LEF, netlist,
   SPEF and Liberty at the slow, typical and fast corners) into
   ``build/flow/evr_slice_eco``.

The top keeps its 1.1 netlist and layout. It takes the new slice's LEF, Liberty
and GDS, is timed again with them, and its GDS is merged with the new slice's
into ``build/flow/evr_top_eco``.

What is frozen
~~~~~~~~~~~~~~

Each level has its own sign-off configuration for the ECO
(``signoff/evr_slice_eco.toml`` and ``signoff/evr_top_eco.toml``), with the
limits of release 1.1 and a ``[frozen]`` table against its 1.1 final database.

=====  ================================================  ===========================
level  kept                                              excepted
=====  ================================================  ===========================
slice  placement, clock tree, pins, pin order, outline,  the 32 gates of the replaced
       ports                                             cone
top    netlist, placement, clock tree, pins, pin order,  none
       outline, ports, the wires of every layer, base
       layers
=====  ================================================  ===========================

- The slice stands eight times in a top whose routing and timing are closed, and
  the top sees only its outline, pins, pin order and ports, so none of them may
  change. Placement and the clock tree stay so that only the nets around the
  ring node can change the slice's timing.
- The new cells need sites that fill cells hold (design review R32). The
  frozen check leaves fill cells out of its placement comparison, so the slice
  lists only the removed gates of the replaced cone, by name and with their
  reason. The ECO stage writes the names of the removed fill cells into
  ``eco_cells.txt`` beside its database.
- The top's node leaves the parameter off, so nothing of the top's own logic or
  layout changes, its wires included. Its base layers are kept as long as the
  check counts the top's own cells only. The slice instances stand where they
  stood, but their insides change, and a comparison that reached into them
  would differ in up to 320 places (design review R32).

Targets
~~~~~~~

We counted the cone in the 1.1 netlist before the ECO ran (``eco/cones.py``,
report ``cones.json``). 23 endpoints change: ``packet_write``, the seven bits of
``packet_address`` and the eight of ``write_high``, the three shadow clock gate
enables, bit 0 of the three shadow registers and the crossing's dirty flag.
Their whole fan-in in the 1.1 netlist holds 79 cells, 16 of them buffers, and
the copy replaces 32 of them, the gates that no unchanged register shares. The
count of the replaced cone, 32, is under 40, so the slice's target stays at 40
cells added.
The targets below are judged by the ECO's whole sign-off runs.

===================  =================================================  ==========================
target               bound                                              figure or check
===================  =================================================  ==========================
cells added, slice   at most 40, or the replaced cone's count where     ``cells_added``
                     that is larger
cells added, top     0                                                  ``cells_added``
start cells moved    0 at both levels                                   ``cells_moved``
slice sign-off       SIGNOFF PASS                                       verdict
top sign-off         SIGNOFF PASS, or OPEN on its 'tool:' drop row      verdict
                     alone
bench rounds         every round of release 1.1 and every new round     bench check
                     pass
mutants caught       no fewer than release 1.1's (slice 28/30 and       mutant check
                     19/20, top 29/30 and 17/20)
===================  =================================================  ==========================

The whole runs write ``build/signoff/evr_slice_eco/`` and
``build/signoff/evr_top_eco/``, whose ``report.json`` holds the figures.

Tests
~~~~~

The bench patch gives the reference model the broadcast rule and adds the
rounds below. ``alias_read`` runs in both benches and ``broadcast_ring_cut`` in
the top bench.

========================  ============================================================
round                     case
========================  ============================================================
``broadcast_traffic``     a broadcast of each register under traffic, with the
                          decisions of every slice judged on the new settings outside
                          the free interval
``broadcast_unicast``     a broadcast followed by a write to one slice's own address,
                          whose value that slice keeps
``alias_read``            a read of each alias, which returns 0 (in the top bench at
                          slices 0 and 7 and at the top's node)
``broadcast_core_reset``  a broadcast during a core reset and as the first access
                          after it
``broadcast_ring_reset``  a broadcast as the first access after a ring reset
``broadcast_ring_cut``    a ring reset in the middle of a broadcast, with edge
                          decisions judged only after the last pass of the rewrite
``alias_short_packet``    a three-byte packet to an alias, which changes nothing
========================  ============================================================

Release 1.3: a production base with spare cells and decap
---------------------------------------------------------

The 1.1 layouts, and the 1.2 ECO on them, have no spare cells and no decap. Release 1.2's fix
therefore had to free fill sites and add cells, so every mask changed. Release 1.3 rebuilds both
levels with release 1.2's function as a base for the next tape-out, on which a small logic fix
can be made in metal alone, and fills the free sites with decap rather than bare fill. The
outline, channels, pins, grid, clock plan, budgets and locked limits are those of releases 1.1
and 1.2.

Sources
~~~~~~~

- ``rtl/`` is release 1.2's patched RTL and ``tb/`` its patched benches, with every round of
  release 1.2 kept. The lock holds both by checksum.
- The benches add tests for the mutants that survived release 1.1's benches (run record Tests
  for the surviving mutants).
- ``eco/``, the ECO stages and the configurations ``evr_slice_eco`` and ``evr_top_eco`` are
  retired, and ``evr_slice`` and ``evr_top`` are signed off again. The section Release 1.2 above
  describes the ECO as commit ``60dd989`` holds it, and that commit's ``make signoff`` rebuilds
  it.

Spare groups
~~~~~~~~~~~~

A group holds the cells that a small fix needs, all regular-threshold, named
``spare_NN_ROLE``:

=================  ==============  ============================================
role               cell            connections
=================  ==============  ============================================
``inv_0, inv_1``   INVx1           inputs on ``spare_NN_low``
``buf``            BUFx2           input on ``spare_NN_low``
``nand2``          NAND2xp5        inputs on ``spare_NN_high``
``nor2``           NOR2xp33        inputs on ``spare_NN_low``
``and2``           AND2x2          inputs on ``spare_NN_low``
``or2``            OR2x2           inputs on ``spare_NN_low``
``xor2``           XOR2xp5         inputs on ``spare_NN_low``
``aoi21``          AOI21xp5        inputs on ``spare_NN_low``
``oai21``          OAI21xp5        inputs on ``spare_NN_high``
``ao22``           AO22x1          inputs on ``spare_NN_low``
``oa22``           OA22x2          inputs on ``spare_NN_low``
``flop``           SDFHx1          ``D`` on ``spare_NN_low``, ``CLK`` on ``clk``,
                                   ``SE`` on ``scan_en``, scan in and out on a
                                   core chain
``tiehi``          TIEHIx1         drives ``spare_NN_high``
``tielo``          TIELOx1         drives ``spare_NN_low``
=================  ==============  ============================================

- Every gate output is left open, and every gate input is tied to the group's own tie cells, so
  that a fix cuts a tie in metal alone. NAND2 and OAI21 take the high tie so that both tie cells
  carry loads.
- The flop is a working scan flop: it is a sink of the ``clk`` tree, and the stitching chains
  it like any other flop (design review R34). Only its data input is tied.
- The 15 cells take 5.4 um of sites in two rows, 1.46 um2, at the group's point, clear of the
  taps. Every cell is locked in place. The gates, the tie cells and both tie nets are
  dont_touch, so that no repair sizes or removes them. The flop is not, since the tree builder
  stops at a dont_touch flop.
- ``flow/spares.tcl`` makes the groups in the placement stage between the two global
  placements, before the scan stitching, so the incremental placement and the stitching see
  them.

Grid and spread
~~~~~~~~~~~~~~~

Every site where the level's logic may stand must lie within 25 um of a group. Those sites are
the rows less the SRAM halos, the top's row-port band and the rows that the finish stage adds
beside the slices. The row-port band holds only the row ports' buffers, and the added rows stand
under placement blockages, so no logic stands in either (design review R36).

- The stage samples those sites every 1.08 um along every fourth row. Half the diagonal of that
  grid is 0.76 um, so it covers each sample within 24.2 um, and every site then lies within
  25 um.
- Each mirror region of the slice first gets two groups on its middle line, at a quarter and
  at three quarters of its height, and both join the region's group.
- Candidate points lie on a 2.16 um grid and must hold a whole group on rows, clear of the SRAM
  halos, the fences and a 2.16 um band along each core edge, where the pins and their buffers
  stand. A greedy cover then takes the candidate that reaches the most uncovered samples, until
  every sample is covered.
- A group whose every sample another group also reaches is dropped, the latest first. The stage
  fails if a sample that no candidate reached lies more than 24.5 um from a group.

In the slice the groups stand in the channel between the macro columns, the mirror regions and
the row and decision bands. At the top the merge-node fences cover most of the strip, so the
groups stand in the free parts of the middle and root bands.

.. list-table::
   :header-rows: 1
   :widths: 8 22 18 22 30

   * - level
     - groups, cells
     - share of the level's cells
     - spread, largest distance to a group
     - expected
   * - slice
     - 21, 315
     - 1.5% of 21,089 synthesized, 1.1% of 28,531 routed
     - 24.46 um
     - 21 groups, 315 cells, 1.5% of about 21,100
   * - top
     - 19, 285
     - 2.4% of 11,827 synthesized, 1.5% of 19,423 routed
     - 24.85 um
     - 19 to 22 groups, 285 to 330 cells, 2.4 to 2.8% of about 11,800

The top's share is higher because its cells fill about 15% of its strip, so the spread, and not
the cell count, sets the number of groups. The spare flops join the core chains in placement
order, so a slice's core chains hold 919 to 920 flops and the top's full
core chains 7,867 to 7,876.

The floorplan rule check holds the groups to this plan, on the placed slice in CI and on the
routed layouts of both levels in the own checks:

- ``spares``: every group has its fifteen cells with their masters, and the line gives the
  count and the share of the level's cells.
- ``spare_spread``: the largest distance from a sampled site to a group is at most 25 um.
- ``spare_ties``: each tie net holds its own tie cell and the group's gate inputs and flop data
  input alone, and every gate output is open.
- ``spare_regions`` (slice): each mirror region holds two groups, every cell of them a member of
  the region's group.

Each rule has a bad input, a copy of the slice broken by a script in ``tests/cases/``, which
``make own-checks-fail`` expects it to reject.

Decap
~~~~~

- The finish stage fills after detailed routing. It offers the kit's decap cells of every
  threshold flavor, widest first (DECAPx10, x6, x4, x2, x1), and then the fillers for what is
  left of each gap, in one call, since a call must fill each gap whole. Each gap takes the
  flavor of its neighbors.
- Decap has M1 of its own. Signals start on M2, and the only M1 of a route is a via's landing
  inside its own cell's pin, so decap meets no routed shape. Sign-off's DRC and LVS pass on
  both levels with the decap in (run record Release 1.3 spares and decap).
- The kit gives decap no Liberty, so no timing, power or drop figure counts it, and no dynamic
  drop analysis is run. The netlists of the hand-off leave decap out, as they leave out fill.
- The stage prints the count and area: 37,220 cells of 8,844.8 um2, 96.2% of the free sites,
  in the slice and 40,696 cells of 10,915.8 um2, 97.8%, at the top.
- A later functional ECO that needs sites removes decap, as release 1.2 removed fill.

Utilization
~~~~~~~~~~~

The floorplan rule judges the function's cells, taps and SRAMs over the core and leaves the
spare groups out by name, as at the freeze that set the outline. It prints the figure with the
spare groups beside it (design review R35). Decap and fill are spacer cells and count in
neither figure. The rule's bad input is a copy of the slice with buffers added outside the
spare groups up to 54% of the core.

The routed slice of release 1.2 stood at 53.43% of its 22,432 um2 core against the rule's 52.5
to 53.5%, 15.7 um2 below the top of the range. 21 groups of 1.46 um2 add 30.6 um2, 0.14 points,
which would put the slice at about 53.57%. The outline cannot grow to make room, since the
slice's 23,358 um2 stands 1 um2 under its goal of at most 23,359 um2, and one 2.16 um step
adds 137 um2.

=================  ===================================  ===================================
slice              without the spare groups (judged)    with them
=================  ===================================  ===================================
placed             51.75%                               51.88%
routed             53.36%                               53.50%
=================  ===================================  ===================================

The cell counts give the spares apart as well: the function's cells were 180,891 in release
1.2, and in release 1.3 they are 180,539 (8 x 21,089 + 11,827) with
2,805 (8 x 315 + 285) spare cells beside them.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix on this base changes signal routing and its vias alone: M2 to M5 in the slice and M2 to
M7 at the top, with the vias from V1 up. It never changes a base layer (diffusion, poly,
implants, the cells' own M1 shapes) or any cell's place.

- To use a gate, the fix cuts the tie of each input it needs, which is the input's V1 landing
  and wire to ``spare_NN_low`` or ``spare_NN_high``, and routes the new net to that pin. The
  gate's output is open and takes the new loads, whose old wires are cut.
- The spare flop takes a new data input by cutting its low tie. It is already clocked and on a
  scan chain, so its output must keep its scan connection to the next flop.
- The group nearest the changed logic is at most 25 um away. The hand-off set lists every
  group with its cells and places (integration notes, section Spare cells and decap).

Targets
~~~~~~~

The slice must reach SIGNOFF PASS, and the top SIGNOFF PASS or open on its 'tool:' drop row
alone. Every own check must pass: flat timing, insertion at most 595 ps, skew at most 100 ps, the summed
drop at most 2.5%, the SLVT share, the scan flush, the four-state reset and the floorplan rules.
Mutant scores must be no lower than release 1.2's. The run record Release 1.3 spares and decap
gives the spares' count, share and spread and the decap's count and area at each level.

Release 1.4: a metal-only fix of the shift setting
--------------------------------------------------

Release 1.3 left spare groups in both levels so that a small logic fix can be made in metal
alone. Release 1.4 is the first such fix. It bounds ``coarse_shift`` in hardware and is made on
the released 1.3 slice, so that the spares, their ties and the flow that uses them are proven
before a tape-out depends on them. The top's own logic and layout do not change.

Function
~~~~~~~~

Up to release 1.3 the bound on ``coarse_shift`` (``REFRACTORY[7:4]``) was a rule for software. A
slice stored a write of 13 to 15 as written, and with such a shift the coarse time wraps early at
every wrap of ``time_now``, so decisions near that wrap differ from the unbounded filter. In
release 1.4 the slice node keeps the bound itself, as it already keeps ``period`` below 15.

- A write of 13, 14 or 15 to ``coarse_shift`` stores 12, and a read returns 12. A unicast write
  to 0x01 and a broadcast to 0x41 behave alike.
- The period rule is kept, so a write of 0xFF stores 0xCE.
- The new rule stands beside the period rule in the node's store word
  (``evr_slice_ring_node``), in the ``ring_clk`` domain. It acts only on a write whose
  ``address[5:0]`` is 0x01, so the same low byte written to ``CONTROL`` or ``ACTIVITY_WINDOW``
  is stored unchanged.
- A write that stores the value in force changes no setting and starts no initialization pass,
  in the way a write of 15 to ``period`` already does with 14 in force.
- Nothing in the ``clk`` domain changes, and no flop, clock gate, port or pin is added.

The interface specification gives the rule in section Slice registers.

Logic
~~~~~

The patched RTL adds one condition on the stored low byte, whose bits we call d7 to d0. The
node takes that byte from ``ring_in_data``.

- Address. The rule acts when the registered ``write_address[5:0]`` is 0x01. The period rule
  decodes the same address, so the fix taps its net where the netlist holds one, and rebuilds
  the decode from the address bits otherwise.
- Value. ``d7 & d6 & (d5 | d4)`` marks a shift of 13 to 15.
- Store. Two gates clear bits 5 and 4 of the stored value when both terms hold. Bits 7 and 6
  are already 1 then, so the field stores 12 with no other change.

We expect 6 to 12 gates, which one to three spare groups near the slice node can give. Where the
chosen groups have no free gate of the exact type, a gate of another type is used with one input
tied: an AOI21 serves as a NAND2 or a NOR2, and an AO22 as an AND2 or an OR2. The spare flop is
not needed.

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

``rtl/`` and ``tb/`` stay as release 1.3 released them, and the lock's checksums hold them, so
that make rebuilds the 1.3 databases. ``eco/`` and the configurations ``evr_slice_eco`` and
``evr_top_eco``, retired in release 1.3, return with new content. The RTL change and the bench
change are ``eco/rtl.patch`` and ``eco/bench.patch``, which ``make eco-sources`` applies to a
copy under ``build/eco``, and ``make eco-synth`` synthesizes the patched slice. The fix itself is
a gate-level patch, written from the RTL difference, that a script applies to the routed 1.3
slice.

The slice's ECO stage works as follows:

#. It compares the rebuilt 1.3 slice and top with digests of the released 1.3 layouts (the
   placement and each layer's shapes, without dates) and stops on any difference. The digests
   are committed with the script that writes them, and the comparison is seen to fail once on a
   rebuilt base with one cell moved. A rebuild that a tool update or a setting
   has moved would still pass every frozen item, yet the fix on it would need new base masks
   against the released part (design review R39).
#. It finds the changed registers and nets by query.
#. It reads the layers of the tie connection at each candidate gate input, and of the wiring at
   each point where the new logic taps an existing net. A tie cell that stands beside its gate
   can reach it by an M1 jog with no V1, and the router may have added M1 patches at pins, so
   some ties cannot be cut on V1 to M3 (design review R38). The stage keeps only the gates and
   taps that V1 to M3 can reach, takes the nearest such groups by distance from the cone's pins,
   and stops if fewer gates qualify than the fix needs. It reports the candidate and usable
   gates of each group.
#. It cuts the ties of the gates it uses and connects them. No cell is added, removed, resized
   or moved, and fill and decap stay in place, so the base layers are those of release 1.3.
#. The router completes the changed nets under the layer rules below, and the stage counts the
   nets it rerouted.
#. The stage writes the slice's GDS and views (LEF, netlist, SPEF and Liberty at the slow,
   typical and fast corners) into ``build/flow/evr_slice_eco``.

The slice's pins and abstract do not change, so the top's layout does not change either. The top
takes the new slice's GDS and views, is timed again with them, and its GDS is merged with the
slice's into ``build/flow/evr_top_eco``.

Layers
~~~~~~

We hold M1, M4, V4 and M5 as a fix on few masks would, so the patch may change V1 to V3 and M2
to M3 alone.

=====================  ==========================================
layers                 in release 1.4
=====================  ==========================================
base layers            held
M1                     held
V1, M2, V2, M3, V3     may change
M4, V4, M5             held
=====================  ==========================================

The fix adds a load to the write data bit d7, a net that already reaches the three shadow registers,
the forward register and the read multiplexer, and it moves the D pins of ``REFRACTORY`` bits 5
and 4. Stripping such nets whole would delete whatever they carry on M1 or M4 (design review
R37). The routing therefore keeps to these rules:

- No shape on a held layer is removed.
- A changed net whose 1.3 wiring lies on M2 and M3 alone may be rerouted whole on those layers.
- A changed net with shapes on a held layer keeps them, and its new pins join it as branches. A
  V3 that lands on the net's own M4 is allowed.
- Every other net is fixed wiring from the start, so the nets that the router reroutes are the
  changed nets alone.

What is frozen
~~~~~~~~~~~~~~

``signoff/evr_slice_eco.toml`` and ``signoff/evr_top_eco.toml`` include the same locked limits
as ``evr_slice`` and ``evr_top``. Each has a ``[frozen]`` table against its level's 1.3 final
database, with a written reason.

=====  ======================================================  ============================
level  kept                                                    held layers
=====  ======================================================  ============================
slice  base layers, placement, clock tree, pins, pin order,    M1, M4, V4, M5
       outline, ports
top    netlist, base layers, placement, clock tree, pins, pin  every layer, M1 to M9 and V1
       order, outline, ports                                   to V8
=====  ======================================================  ============================

- The sign-off command's own equivalence check proves the patched slice equal to the patched
  RTL.
- The top's final layout is its 1.3 layout, and its DEF equals the frozen start byte for byte,
  which the frozen check refuses as a misnamed start. The configuration reads the same layout as
  a database written from that DEF, as in release 1.2.

Targets
~~~~~~~

===========================  =================================================  ==========================
target                       bound                                              figure or check
===========================  =================================================  ==========================
released base                the rebuilt 1.3 slice and top equal their          the ECO stage's comparison
                             committed digests
cells changed                0 added, removed, resized and moved at both        ``cells_added``,
                             levels                                             ``cells_removed``,
                                                                                ``cells_resized``,
                                                                                ``cells_moved``
held layers                  unchanged                                          frozen check
rerouted nets                the changed nets alone                             the ECO stage's count
slice sign-off               SIGNOFF PASS                                       verdict
top sign-off                 SIGNOFF PASS, or OPEN on its 'tool:' drop row      verdict
                             alone
bench rounds                 all rounds of release 1.3 and the new rounds       bench check
                             pass
own checks                   pass on the ECO's layouts                          own checks
mutants caught               no fewer than release 1.3's (slice 28/30 and       mutant check
                             20/20, top 29/30 and 19/20)
release 1.3 levels           keep their verdicts in the same ``make signoff``   whole runs
===========================  =================================================  ==========================

The hand-off set of release 1.4 marks the spare cells that the fix uses in each level's spare
list.

Tests
~~~~~

The bench patch gives the reference model the new rule and adds the cases below. The broadcast
case runs in the top bench, which reads slices 0 and 7. Each case on the bound is seen to fail on
a bench run of the unpatched 1.3 RTL. The other two pass on both and guard the decode against a
rule that catches too much (design review R40).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - case
     - on the 1.3 RTL
   * - unicast writes of 13, 14 and 15 to ``coarse_shift`` read back 12, and the decisions
       follow a shift of 12
     - fails
   * - writes of 0 to 12 to ``coarse_shift`` store as written
     - passes
   * - a write of 0xFF to ``REFRACTORY`` stores 0xCE
     - fails
   * - the same low byte written to ``ACTIVITY_WINDOW`` and ``CONTROL`` is stored as in
       release 1.3
     - passes
   * - a broadcast of 0xF0 to 0x41 reads back 0xC0 at slices 0 and 7
     - fails
   * - a write of 15 to ``coarse_shift`` during a core reset stores 12, and the pass after the
       reset runs with it
     - fails
   * - the same write as the first access after a core reset, and after a ring reset, stores 12
     - fails
   * - a write of 15 to ``coarse_shift`` with 12 in force starts no initialization pass
     - fails

Release 1.5: the first write of the initialization pass
-------------------------------------------------------

Release 1.5 changes when the initialization pass issues its first write. The pass's writes take
the slot constants of the refractory and activity filters (``coarse``, ``expired_age`` and
``expired_word``), which are registered a cycle ahead from the slot time and the settings in
force. In the first cycle of a pass those registers can still hold the slot time from before the
first configuration load after a core reset, or the settings in force before a change in RUN.

Function
~~~~~~~~

- The pass issues no write in its first cycle. Its first write comes a cycle later, so it starts
  at the second edge after the first configuration load that follows a core reset (interface
  specification, section Scrub and initialization), and a pass in RUN starts a cycle after the
  rows in flight have left the filters.
- Every write of a pass, and every link word that it sends, takes the slice's time and the
  settings of that pass. A pass still sends 256 link words on consecutive edges.
- A pass that restarts under a settings change goes on at the next edge, as before, since the
  settings in force take the loaded ones at the same edge.
- Nothing else changes: a flop (``init_started`` in ``evr_scrub``) and one gate are added in
  the ``clk`` domain, and no port, pin or register changes.

How it is built
~~~~~~~~~~~~~~~

The release lays both levels out again from the patched sources rather than wiring spare cells.
The fix needs a register with its reset besides gates, and a new layout goes through the flow
and every sign-off item as the earlier full releases did, where a fix on spare gates leaves the
frozen check's M1 item open under its 'tool:' row (release 1.4). ``rtl/`` and ``tb/`` stay as
release 1.3 released them. ``eco/init_pass_rtl.patch`` and ``eco/init_pass_bench.patch`` follow
release 1.4's patches in the copy under ``build/eco``, and synthesis, layout, equivalence and
sign-off read that copy. ``signoff/evr_slice.toml`` and ``signoff/evr_top.toml`` judge the new
layouts, with no frozen table. The release 1.4 stages, its configurations ``evr_slice_eco`` and
``evr_top_eco`` and its digests stay in ``eco/`` and ``signoff/`` outside the build and CI, and
run at commit ``78215fb``.

Targets
~~~~~~~

====================  =====================================================  ==================
target                bound                                                  figure or check
====================  =====================================================  ==================
slice sign-off        SIGNOFF PASS                                           verdict
top sign-off          SIGNOFF PASS, or OPEN on its 'tool:' drop row alone    verdict
bench rounds          all rounds of release 1.4 and the new rounds pass      bench check
new rounds            each fails on the release 1.4 RTL                      bench run on 1.4
own checks            pass on the new layouts                                own checks
mutants caught        no fewer than release 1.4's (slice 28/30 and 20/20,    mutant check
                      top 29/30 and 19/20)
====================  =====================================================  ==================


Tests
~~~~~

The bench patch adds four rounds to the slice bench, at the end of its ``ring`` run. Each checks
that a pass sends 256 link words on consecutive edges, tile rows 0 to 127 twice, each with the
slice's time less the pass's window, and each is seen to fail on a bench run of the release 1.4
RTL (``make init-pass-bench-base``).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - round
     - case
   * - ``init_core_reset``
     - a core reset with the refractory filter alone at the default settings, a tick of 850
       cycles and ``time_now`` at 0x068C (coarse 13) at the first active edge; rows 0 and 1,
       every pixel ON in both halves, give four events with every pixel after the quiet time
   * - ``init_core_reset_traffic``
     - the same after a core reset of 300 cycles in mid-traffic, during which the coarse time
       moves from 7 to 8
   * - ``init_settings_run``
     - an idle slice in RUN takes one write of ``ACTIVITY_WINDOW`` (0x07D0 to 0x1234), then one of
       ``REFRACTORY`` (0x0085 to 0x0086); no link word carries the old window
   * - ``init_settings_restart``
     - a second window write lands during the pass; the pass restarts from tile row 0 under the
       new window
