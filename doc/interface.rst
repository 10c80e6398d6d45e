Interface specification
=======================

The event readout sits on the logic die under the 512 x 512 pixel array. Eight
identical slices (``evr_slice``) each read one 64-column strip, and slice ``k``
serves columns ``64k`` to ``64k+63``. A slice arbitrates row requests from the
pixel die, captures the granted row, filters its two 32-column halves and queues
one 90-bit vector event for every half-row that keeps at least one pixel.
Neighboring slices exchange the activity of their edge tiles over short links,
so the filter sees across strip edges. The top (``evr_top``) holds the time
base, merges the eight slice streams in timestamp order and sends them on a
96-bit valid/ready port to the chip's event formatter. A byte-wide register
ring on its own clock configures the slices and the top and reads their status.
Since release 1.2 one ring packet can write a setting into every slice.

This document gives what is seen at the ports and registers of both levels. The
slice and top testbenches check the design against it.

Clocks
------

============  ==========  ==========  =============================================
clock         ``func``    ``shift``   description
============  ==========  ==========  =============================================
``clk``       1.176 ns    10 ns       core, 850 MHz
``ring_clk``  20 ns       10 ns       register ring, asynchronous to ``clk``
============  ==========  ==========  =============================================

Every core port is sampled and driven at rising edges of ``clk``, and every ring
port at rising edges of ``ring_clk``. ``row_req`` and ``row_strobe`` are
asynchronous and pass two-flop synchronizers. In this document a cycle number
such as ``c3`` names a rising edge of ``clk``.

Slice ports
-----------

=======================  ===  =====  ============  =========================================================
port                     dir  width  timing        description
=======================  ===  =====  ============  =========================================================
``clk``                  in   1                    core clock
``rst_n``                in   1      async         core reset, active low
``ring_clk``             in   1                    ring clock
``ring_rst_n``           in   1      async         ring reset, active low
``row_req``              in   64     async         one level per row group
``row_grant``            out  64     ``clk``       one toggle per grant, from flops
``row_sel``              in   3      bundled       row within the granted group
``row_data``             in   128    bundled       bit ``2c`` column ``c`` ON, bit ``2c+1`` OFF
``row_strobe``           in   1      async         one toggle per answered grant
``time_now``             in   16     ``clk``       time base, registered at the input
``sev_valid``            out  1      ``clk``       from a flop
``sev_ready``            in   1      ``clk``
``sev_data``             out  90     ``clk``       event word, from flops
``sev_wm``               out  16     ``clk``       watermark, from flops
``edge_west_out_valid``  out  1      ``clk``       transfer to slice ``k - 1``, from a flop
``edge_west_out_row``    out  7      ``clk``       tile row of the transfer, from flops
``edge_west_out_word``   out  16     ``clk``       tile-0 word written, from flops
``edge_east_out_valid``  out  1      ``clk``       transfer to slice ``k + 1``, from a flop
``edge_east_out_row``    out  7      ``clk``       tile row of the transfer, from flops
``edge_east_out_word``   out  16     ``clk``       tile-15 word written, from flops
``edge_west_in_valid``   in   1      ``clk``       transfer from slice ``k - 1``, registered at the input
``edge_west_in_row``     in   7      ``clk``       tile row of the transfer
``edge_west_in_word``    in   16     ``clk``       tile-15 word of slice ``k - 1``, into mirror ``west``
``edge_east_in_valid``   in   1      ``clk``       transfer from slice ``k + 1``, registered at the input
``edge_east_in_row``     in   7      ``clk``       tile row of the transfer
``edge_east_in_word``    in   16     ``clk``       tile-0 word of slice ``k + 1``, into mirror ``east``
``ring_in_data``         in   8      ``ring_clk``
``ring_in_frame``        in   1      ``ring_clk``
``ring_out_data``        out  8      ``ring_clk``  from flops
``ring_out_frame``       out  1      ``ring_clk``  from flops
``scan_en``              in   1                    scan shift enable, test enable of every clock gate
``test_mode``            in   1                    bypasses the reset synchronizers, holds ``row_grant`` low
``scan_in``              in   8                    core chains
``scan_out``             out  8                    core chains
``scan_ring_in``         in   1                    ring chain
``scan_ring_out``        out  1                    ring chain
=======================  ===  =====  ============  =========================================================

The scan chains are stitched in the layout, so in the RTL ``scan_out`` and
``scan_ring_out`` are 0 and ``scan_in`` and ``scan_ring_in`` are unused.

Top ports
---------

==================  ===  =====  ============  ===============================================
port                dir  width  timing        description
==================  ===  =====  ============  ===============================================
``clk``             in   1                    core clock, lower-left corner
``rst_n``           in   1      async         core reset of the top and every slice
``ring_clk``        in   1                    ring clock
``ring_rst_n``      in   1      async         ring reset of the top and every slice
``row_req``         in   512    async         slice ``k``: ``[64k+63:64k]``
``row_grant``       out  512    ``clk``       slice ``k``: ``[64k+63:64k]``, 470 ps output delay
``row_sel``         in   24     bundled       slice ``k``: ``[3k+2:3k]``
``row_data``        in   1024   bundled       slice ``k``: ``[128k+127:128k]``
``row_strobe``      in   8      async         slice ``k``: bit ``k``
``evt_valid``       out  1      ``clk``       590 ps output delay
``evt_ready``       in   1      ``clk``       530 ps input delay, reaches only flops
``evt_data``        out  96     ``clk``       590 ps output delay
``ring_in_data``    in   8      ``ring_clk``  10 ns input delay
``ring_in_frame``   in   1      ``ring_clk``  10 ns input delay
``ring_out_data``   out  8      ``ring_clk``  10 ns output delay
``ring_out_frame``  out  1      ``ring_clk``  10 ns output delay
``scan_en``         in   1
``test_mode``       in   1
``scan_in``         in   8                    chain ``i`` runs through the top's segment, then slices 0 to 7
``scan_out``        out  8
``scan_ring_in``    in   1
``scan_ring_out``   out  1
==================  ===  =====  ============  ===============================================

The row buses go straight from the top's ports to the slice pins with no logic
of the top on them. The port budgets bind in ``func`` and count from the mean
clock arrival at the port registers. The edge links join the slices inside the
top and have no top ports (section Neighbor tiles across strip edges).

Row interface
-------------

The row handshake is two-phase. One transition of a grant line asks for one row,
and one transition of the strobe answers it, so a row costs one synchronizer
crossing.

#. The pixel die raises ``row_req[g]`` while row group ``g`` (eight rows) has a
   row to send.
#. The slice grants group ``g`` by toggling ``row_grant[g]``. At most one grant
   is outstanding in a slice.
#. The pixel die drives ``row_sel`` and ``row_data`` and then toggles
   ``row_strobe``. The row number is ``row = 8g + row_sel``.
#. The slice captures the row, and the grant is no longer outstanding.

The pixel die must keep to the following. The slice relies on every line.

=====================  =========================================================
item                   requirement on the pixel die
=====================  =========================================================
answer                 exactly one strobe transition for every grant transition,
                       including a grant line's fall to 0 in a core reset
answer time            at most 3,500 core cycles after the grant transition
data setup             ``row_sel`` and ``row_data`` stable no later than the
                       strobe transition
data hold              stable for 3 core cycles after the strobe transition
strobe spacing         at least 4 core cycles between strobe transitions
request update         ``row_req[g]`` updated no later than the strobe transition
                       that answers group ``g``
empty row              allowed (all 128 data bits 0), and the answer to a grant
                       of a group with no row to send
=====================  =========================================================

``row_req`` passes a two-flop synchronizer of its own, so a group whose request
fell with the strobe that answered it can still be granted once more, up to 5
cycles after that strobe transition. The pixel die answers such a grant like any
other, with an empty row when it has none, so the slice never waits for an answer
that does not come.

Capture timing
~~~~~~~~~~~~~~

``row_strobe`` passes a two-flop synchronizer (``s1``, ``s2``) and a third flop
``s3`` follows ``s2``. A transition is seen while ``s2`` differs from ``s3``. The
capture register loads ``row_sel`` and ``row_data`` at every edge while it is
open and no transition is seen, and it holds from the edge at which ``s2``
changes.

- Let ``e1`` be the first rising edge of ``clk`` after the strobe transition.
  ``s1`` takes the new level at ``e1`` and ``s2`` at the next edge. That next
  edge is the capture edge ``c0``, and the capture register holds the values
  that ``row_sel`` and ``row_data`` had at ``c0``.
- The capture edge is therefore 1 to 2 cycles after the strobe transition, and
  the data window runs from the transition to 3 cycles after it, which leaves
  about one cycle of margin at each end.
- A transition inside the setup or hold window of ``e1`` can be first seen one
  edge later. Benches toggle the strobe away from rising edges of ``clk``.
- The capture register opens again when the row's last non-empty half issues,
  or at once for an empty row.

Grants and arbitration
~~~~~~~~~~~~~~~~~~~~~~

A token-ring arbiter grants the first requesting group after the last granted
one, wrapping from 63 to 0, from the synchronized ``row_req``. After a core
reset the last granted group is 63, so group 0 wins first. A grant toggles
``row_grant[g]`` at the earliest at ``c0 + 2`` of the previous row, and only
when all of the following hold:

- no grant is outstanding,
- the quiet time after a core reset is over (section Resets),
- the slice has loaded its configuration and finished its initialization pass,
- ``test_mode`` is low,
- the FIFO reservation allows it (section FIFO and reservation).

With a pixel die that answers within one cycle, the next row is captured at
``c0 + 4``, so a slice takes one row every 4 cycles, which is its filter rate of
one half-row every two cycles.

Filter pipeline
---------------

The column token arbiter issues the captured row's two halves in order, first
half (columns 0 to 31 of the strip) then second half (columns 32 to 63), and
skips a half whose 64 data bits are all 0. An issued half holds its refractory
pair for a two-cycle slot, a read and then a write. The activity banks are read
and written once per row, in the slot of the row's first issued half, so the slot
of a second half leaves them free.

=========  ==================================================================
edge       step
=========  ==================================================================
``c0``     row captured, timestamp ``ts`` taken
``c1``     first half issued
``c2``     first half read
``c3``     first half written back, decision registered, second half issued
``c4``     first-half event written into the FIFO
``c4-c5``  second half read and written back
``c6``     second-half event written into the FIFO
=========  ==================================================================

- ``ts`` is the value of the ``time_now`` input sampled at ``c0``.
- A half issued alone (the other half empty) issues at ``c1`` and its event is
  written at ``c4``.
- An event written into an empty FIFO is on ``sev_valid`` and ``sev_data``
  right after that edge. The decision latency, from ``c0`` to the edge at which
  the row's last event is written, is 6 cycles against the specification's
  bound of 7. The edge mirrors are read beside the activity banks and do not
  change it.
- A half-row uses the configuration in force at its issue edge. The filter
  settings (``period``, ``coarse_shift``, ``window``) in force are those of the
  last initialization pass (section Writing the settings).

Refractory filter
~~~~~~~~~~~~~~~~~

Every pixel has a 4-bit age, the coarse time of its last event that passed this
filter. The coarse time of a half-row is ``coarse = (ts >> coarse_shift) mod 16``
and ``period`` is the refractory period. ``REFRACTORY`` keeps ``coarse_shift``
within 0 to 12 and ``period`` within 0 to 14 (section Slice registers).

- A pixel event is a pixel with its ON bit, its OFF bit or both set. Both bits
  set count as one event and both are kept if it survives.
- A pixel event fails the check when ``(coarse - age) mod 16 < period``.
- Write-back: a pixel whose event passed gets ``age = coarse``. Every other
  pixel with ``(coarse - age) mod 16 >= period`` (expired) gets
  ``coarse - period``, which is exactly expired. All other ages are kept.
- The age is updated for every event that passes this check, whatever the
  activity filter decides.
- With the filter disabled, every pixel event counts as passed and sets its age
  to ``coarse``.

Activity filter
~~~~~~~~~~~~~~~

The strip is cut into 4 x 4 tiles. A pixel at strip column ``c`` and row ``row``
is in tile column ``t = c / 4`` (0 to 15) and tile row ``row[8:2]`` (0 to 127).
Every tile keeps a 16-bit word, the ``ts`` of the last half-row that had an input
event in it. ``window`` is ``ACTIVITY_WINDOW``.

- A pixel event in tile ``t`` passes when one of the tiles ``t - 1``, ``t`` and
  ``t + 1`` has ``(ts - word) mod 2^16 < window``. The words are read before this
  half-row's own update.
- Strip edges: tile ``-1`` is tile 15 of slice ``k - 1`` and tile ``16`` is
  tile 0 of slice ``k + 1``. Their words come from the edge mirrors (section
  Neighbor tiles across strip edges). Tile ``-1`` of slice 0 and tile ``16`` of
  slice 7 lie outside the array and are always inactive.
- Write-back of the whole tile row (16 words): a tile with an input event in
  this half-row (ON or OFF, before filtering) gets ``ts``. Every other word with
  ``(ts - word) mod 2^16 >= window`` gets ``ts - window``, which is exactly
  expired. All other words are kept.
- The second half of a row sees the tiles that the first half updated. The
  first half's slot writes the write-back of the whole row (the input events of
  both halves), and the second half takes its window results from the first
  half's write-back held in registers. Its decisions equal those of a second
  read after a write-back of the first half's own events, so a second half never
  sees its own events.

Decision
~~~~~~~~

- Both filters check every captured pixel event in parallel, each against its
  own stored state, and neither waits for the other's result.
- A pixel event survives when it passes both enabled filters. A disabled
  filter (``CONTROL``) passes every event, and its write-back still runs.
- A half-row with at least one surviving pixel becomes one event. A half-row
  with none writes nothing into the FIFO, releases its reservation and counts in
  ``STATUS_DROPPED``.

While the scrub bound below holds, both filters decide as they would with
unbounded timestamps: refractory on coarse ticks, activity on ticks, starting
from a state with no earlier event after each initialization pass. A pass runs
after every core reset and after every change of the filter settings (section
Writing the settings). The reference model uses this form, with the neighbors'
edge tiles as the mirrors present them (section Link timing).

Scrub and initialization
~~~~~~~~~~~~~~~~~~~~~~~~

Both filters compare modulo their field width, so a silent entry would alias
back into its window. A scrubber rewrites expired ages and words to exactly
expired, with the rules of the write-back above, no input events and the slice's
current time. A scrub operation is a read and a write of one entry. In RUN the
scrubber takes every slot that no half-row uses (an idle slot).

- Refractory: every pair of macros has its own pointer. In a slot whose
  half-row uses pair ``p``, the other three pairs scrub their pointer's entry.
  In an idle slot all four do. The two halves of a row use different pairs
  (pair ``{row[0], half}``, as the memory mapping note gives), so every pair scrubs at least once in every row.
- Activity: one pointer and a visited flag for each of the 128 entries. A
  row's write-back marks its entry visited. The pointer skips a visited entry
  in one cycle and scrubs an unvisited one in an idle slot or in the slot of a
  row's second half, never in two slots in a row. The flags clear one cycle
  after the pointer wraps, while the pointer waits, and a row written in that
  cycle keeps its flag. A scrub slot that starts at the edge of a row's
  write-back may still scrub that row's entry, after the row's own write.
- Order: each pointer starts at entry 0 after a core reset, moves up one entry
  at a time, wraps from its last entry to 0, and keeps its place through an
  initialization pass.
- Rate: in RUN a new slot starts at every write edge. A slot takes two cycles,
  or three where a captured row abandons an idle slot in its read cycle. Rows
  are captured at least 4 cycles apart and the two halves of a row use different
  pairs, so the pointer of every pair moves at least once in every 7 cycles, and
  the activity pointer at least once in every 7 cycles apart from its wait after
  a wrap. The scrubber never takes a slot from a row and never withholds a grant.
- Initialization: the pass starts at the second edge after the first
  configuration load that follows a core reset. It writes all entries of the four pairs (ages
  ``coarse - period``) and of the activity banks (words ``ts - window``) in 256
  cycles, before the first grant. It restarts from entry 0 whenever
  ``REFRACTORY`` or ``ACTIVITY_WINDOW`` changes while it runs, so all entries
  end up expired under the settings in force. ``STATUS_STATE[1]`` rises when a
  pass completes.

The configuration must keep each entry from wrapping between two rewrites. With
``tick = PRESCALE`` core cycles, the longest times between rewrites and the
bounds are:

==========  =================================  ==================================================
filter      longest time between rewrites      bound
==========  =================================  ==================================================
refractory  256 x 7 = 1,792 cycles             ``1,792 <= (15 - period) x 2^coarse_shift x tick``
activity    2 x (128 x 7 + 1) = 1,794 cycles   ``1,794 <= (65,535 - window) x tick``
==========  =================================  ==================================================

- At the defaults (``PRESCALE`` 850, ``coarse_shift`` 7, ``period`` 8,
  ``window`` 2,000) a coarse tick is 2^7 x 850 = 108,800 cycles. The refractory
  bound is 1,792 <= 7 x 108,800 = 761,600 cycles and the activity bound is
  1,794 <= 63,535 x 850 = 54,004,750 cycles.
- An activity entry written by a row just after the pointer has passed it keeps
  its visited flag until the next wrap and is skipped once more, so it waits up
  to two passes.
- A refractory entry rewritten to exactly expired wraps when the coarse time has
  moved ``16 - period`` ticks, and the rewrite can fall just before a coarse
  tick, so the bound counts ``15 - period`` whole ticks.
- With the slice idle the times are shorter: 512 cycles between rewrites of a
  refractory entry, and about 512 for an activity entry (one scrub every other
  slot).

Neighbor tiles across strip edges
---------------------------------

Each slice keeps a copy of its neighbors' edge tile columns, so that an event in
tile 0 or 15 is checked against the tile across the strip edge as an unsliced
filter would check it. A slice sends each write of its tile-0 and tile-15 words
on two outgoing links, and writes what arrives on its two incoming links into
the copies, which we call mirrors.

Mirrors
~~~~~~~

- Mirror ``west`` holds tile 15 of slice ``k - 1`` and mirror ``east`` holds
  tile 0 of slice ``k + 1``. Each has 128 entries of 16 bits in flip-flops,
  indexed by tile row.
- A row reads the ``west`` and ``east`` entries of its tile row at the edge at
  which it reads the activity banks, ``c2`` of its first issued half. Both
  halves use the words read there, and a second half does not read again.
- A mirror word ``w`` counts as active when the flag of its side is set and
  ``(ts - w) mod 2^16 < window``, with the ``ts`` of the reading row and the
  ``window`` of the reading slice.
- Mirror writes follow the order of the neighbor's writes, so a mirror whose
  flag is set is an exact, delayed copy of the neighbor's edge tile column.

Links
~~~~~

Each slice has four links of 24 bits (valid, tile row and word), named by their
direction of travel. The top joins them across the channel with no logic on
them.

=====================  ==================================  ======================================
link                   carries                             joined to
=====================  ==================================  ======================================
``edge_west_out_*``    tile-0 writes of slice ``k``        ``edge_east_in_*`` of slice ``k - 1``
``edge_east_out_*``    tile-15 writes of slice ``k``       ``edge_west_in_*`` of slice ``k + 1``
``edge_west_in_*``     tile-15 writes of slice ``k - 1``,  ``edge_east_out_*`` of slice ``k - 1``
                       into ``west``
``edge_east_in_*``     tile-0 writes of slice ``k + 1``,   ``edge_west_out_*`` of slice ``k + 1``
                       into ``east``
=====================  ==================================  ======================================

Slice 0's ``edge_west_in_*`` and slice 7's ``edge_east_in_*`` are tied to 0 at
the top, and slice 0's ``edge_west_out_*`` and slice 7's ``edge_east_out_*`` are
left open.

- Every write of an activity entry sends one transfer on each outgoing link.
  That covers a row's write-back (``c3`` of its first issued half), a scrub
  rewrite and every write of an initialization pass.
- At that write edge ``W`` the outgoing registers load valid 1, the tile row of
  the entry and the word written (tile 0 to the west, tile 15 to the east). The
  ports carry the transfer in the cycle after ``W``, and valid is 0 after an
  edge with no activity write. Between transfers a link holds the tile row and
  word of its last transfer, and 0 from a core reset until its first one.
- A slice writes at most one activity entry a cycle, so a link carries at most
  one transfer a cycle and has no flow control. Transfers can come on
  consecutive edges, and an initialization pass sends 256 of them in a row, tile
  rows 0 to 127 and then 0 to 127 again.
- With the activity filter disabled the write-back still runs, and so do the
  links.
- The incoming register samples its link at every edge ``P``. A transfer with
  valid 1 sampled at ``P`` writes mirror entry ``row`` at ``P + 1``.

Link timing
~~~~~~~~~~~

A read registered at edge ``R`` sees the mirror writes made at ``R - 1`` and
earlier. At a slice's own ports a transfer sampled at ``P`` is therefore seen by
reads registered at ``P + 2`` or later. Between two slices the top gives
``P = W + 1``, so a neighbor's write at ``W`` is sampled at ``W + 1``, written
into the mirror at ``W + 2`` and seen as follows.

=======================  ===========================================================
read registered at       word seen
=======================  ===========================================================
``W`` or earlier         the older word
``W + 1`` or ``W + 2``   free (the design gives the older word, and the benches
                         must not rely on it)
``W + 3`` or later       the new word
=======================  ===========================================================

At the ports of a slice alone the free reads are those registered at ``P`` and
``P + 1``. Rows in adjacent strips are not ordered against each other at the
scale of a few cycles, so the specification leaves these two edges free.

Start-up and end slices
~~~~~~~~~~~~~~~~~~~~~~~

- Each mirror has one flag, which a core reset clears. It sets when a transfer
  for tile row 127 is written into that mirror, and until then the whole side
  reads as inactive. The entries themselves are not reset.
- A neighbor's initialization pass sends tile rows 0 to 127 in order, so its
  first transfer for row 127 completes a copy of every entry. Until then the
  neighbor's own words mean no earlier event, which matches a side read as
  inactive.
- Slice 0's ``west`` flag and slice 7's ``east`` flag never set, because their
  links are tied to 0. That keeps tile ``-1`` of slice 0 and tile ``16`` of
  slice 7 inactive.

Equal settings
~~~~~~~~~~~~~~

A mirrored word carries its writer's expiry rewrites (``ts - window``), which
mean inactive only under the writer's own window. An edge decision, a tile-0
event judged against ``west`` or a tile-15 event judged against ``east``, is
therefore exact only while the two slices have the same settings. An edge
decision is taken at the read edge of its row.

- Software must write the same filter settings (``REFRACTORY`` and
  ``ACTIVITY_WINDOW``) to every slice.
- An edge decision between two adjacent slices whose ``ACTIVITY_WINDOW`` values
  differ is free.
- After a change of the filter settings, the edge decisions between two
  adjacent slices are free from the earlier of their two loads of the new value
  to three edges after the last write of the later of their two initialization
  passes under it. A slice finishes the rows granted before its load under the old
  settings before its pass starts (section Writing the settings), which can
  take up to the pixel die's answer time, so the interval can last thousands of
  cycles.
- ``STATUS_STATE[1]`` of a slice is low while its pass runs, and software
  takes the end of the passes from it. The bit stays 1 from the load until the
  pass starts, so a read of 1 marks the end of the slice's pass only when it
  follows a read of 0 from that slice, or when it is made at least 4,096 core
  cycles after the slice's last load of the change. By then the pass has
  started and the status shadow (section Status crossing) shows it.

Slice event port
----------------

``sev_valid``, ``sev_ready`` and ``sev_data`` form a valid/ready port. An event
transfers at a rising edge with both high. Once ``sev_valid`` is high it stays
high, and ``sev_data`` stays unchanged, until the transfer, except in a core
reset. Events leave in the order they were written.

=============  ====================================================
bits           field
=============  ====================================================
``[89:81]``    ``row``
``[80]``       ``half``
``[79:64]``    ``ts``
``[63:32]``    ``on[31:0]``, ``on[i]`` is strip column ``32 half + i``
``[31:0]``     ``off[31:0]``, ``off[i]`` is strip column ``32 half + i``
=============  ====================================================

Only surviving pixels have their bits set. The global column of ``on[i]`` is
``64k + 32 half + i`` for slice ``k``.

FIFO and reservation
~~~~~~~~~~~~~~~~~~~~

The FIFO holds ``FIFO_DEPTH`` = 20 events behind an output register that drives
``sev_valid`` and ``sev_data``. ``stored`` counts the events in the FIFO, not the
one in the output register, so a slice holds at most ``FIFO_DEPTH + 1`` = 21
events.

- The arbiter grants only when ``stored + reserved + 2 <= FIFO_DEPTH``.
- ``reserved`` counts two for every row granted and not yet finished, less each
  of its halves already written, found empty or decided with no survivor.
- A captured row therefore never waits for FIFO space, and no event is ever
  dropped. Starting from an empty slice with ``sev_ready`` low and every half
  surviving, exactly ``FIFO_DEPTH / 2`` = 10 rows are granted before the grants
  stop, and the slice then holds 20 events.

Watermark
~~~~~~~~~

``sev_wm`` is a lower bound on the timestamp of every event that the slice has
not yet transferred. It is registered, and its value is the first of these that
exists:

#. the ``ts`` of the event in the output register,
#. the ``ts`` of the oldest half-row in the decision register, the SRAM slot or
   the capture register (the capture register alone is not enough, because it is
   released when the second half issues),
#. the slice's registered ``time_now``.

Timestamps here are compared unwrapped. The benches check these properties:

- every event transferred at or after an edge has ``ts`` not earlier than
  ``sev_wm`` at that edge,
- ``sev_wm`` never decreases outside a core reset, and it is 0 in reset,
- ``sev_wm`` is never later than the ``time_now`` input,
- when the slice has held no event and no unfinished captured row since the
  edge before, ``sev_wm`` equals a ``time_now`` value from at most three cycles
  earlier.

Top
---

Time base
~~~~~~~~~

A prescaler counts core cycles and the tick counter (16 bits) advances by one
every ``PRESCALE`` cycles and wraps. One tick is 1 us at the default of 850.

- The counter is 0 after a core reset and first advances at the active edge
  ``A + PRESCALE - 1``, where ``A`` is the first active edge, then every
  ``PRESCALE`` edges. A ``PRESCALE`` of 0 acts as 1, and a lowered ``PRESCALE``
  acts at once.
- One register stage in the top carries the count to the slices'
  ``time_now`` ports, and every user (slice, merge node, event port) registers
  it once more. All users therefore see the count two cycles late, in the same
  cycle.
- After a core reset the time base runs at the reset ``PRESCALE`` until the
  ring node's resend loads the written value, within the bound of section
  Configuration crossing.
- The slice expects ``time_now`` to move by +1 (mod 2^16) at most once a cycle.

Merge order
~~~~~~~~~~~

Seven two-input merge nodes in three levels join the slices. Leaf ``i`` takes
slices ``2i`` (input A) and ``2i+1`` (input B), level-two node ``j`` takes leaves
``2j`` and ``2j+1``, and the root takes the two level-two nodes. Each node
appends its source bit (0 for A) as the new most significant bit, so the slice
number at the port is ``{root bit, level-two bit, leaf bit}``.

A node has a two-entry buffer on each input, a compare and an output register
between its pop and the next hop. The rules are:

- Nodes compare ages, ``time_now - ts`` (mod 2^16), which are exact while no
  event is 2^16 ticks old. All nodes see the same ``time_now``.
- The bound of an input is the ``ts`` of its buffer head, or its watermark
  register when the buffer is empty. The watermark register loads the upstream
  watermark at every edge, not only with a transfer, and resets to 0.
- With both heads present the older leaves, and on equal ages input A leaves.
- A lone head leaves when its age is at least that of the other input's
  watermark, so a lone head with the same ``ts`` as that watermark leaves.
- A node pops when its output register is empty or is handing its event on at
  that edge. Its watermark to the next hop is the older of its two input bounds,
  computed before the edge and loaded at every edge.
- An input buffer's ready is registered from its count after the edge, push and
  pop included, and is high while that count is at most 1. A held output event
  waits only while the next buffer is full, so that buffer is not empty while
  the event waits and its head bounds the event.

An event that meets empty buffers takes two cycles a level. From the edge after
which it is on a slice's ``sev_valid``, it is on ``evt_valid`` 7 edges later
with ``evt_ready`` high (three levels, then the port register).

The outcome at the event port is:

- events leave in non-decreasing timestamp order, with timestamps taken
  unwrapped,
- events of one slice leave in the order that slice delivered them,
- events of different slices with equal timestamps leave in any order (the
  design happens to prefer the lower slice, and the benches must not rely on
  it),
- no event is dropped while ``evt_ready`` is low, and each event leaves once.

Event port
~~~~~~~~~~

``evt_valid``, ``evt_ready`` and ``evt_data`` follow the same valid/ready rules as
the slice port. The port has an output register and one spare entry, and its
ready to the root is the spare entry's empty flag, so ``evt_ready`` reaches only
flops. Under a storm on every slice with ``evt_ready`` high, the port sends one
event every cycle. ``EVENTS_OUT`` and ``STATUS[0]`` count a transfer 2 core
cycles after its edge.

The data word ``D[92:0]`` is ``{slice[2:0], sev_data[89:0]}``. It is sent as three
32-bit lanes, each with 31 data bits and one even-parity bit, so every lane holds
an even number of ones.

====  ================================  ==================
lane  data bits                         parity bit
====  ================================  ==================
0     ``evt_data[30:0] = D[30:0]``      ``evt_data[31]``
1     ``evt_data[62:32] = D[61:31]``    ``evt_data[63]``
2     ``evt_data[94:64] = D[92:62]``    ``evt_data[95]``
====  ================================  ==================

In ``D`` the fields sit at ``off`` ``[31:0]``, ``on`` ``[63:32]``, ``ts``
``[79:64]``, ``half`` ``[80]``, ``row`` ``[89:81]`` and ``slice`` ``[92:90]``.

Longest stall
~~~~~~~~~~~~~

The specification's longest ``evt_ready`` stall is 2^15 ticks (32.768 ms at the
default tick). Order is in fact kept until an undelivered event reaches an age of
2^16 ticks. Any event that leaves the port with an age of 2^15 ticks or more sets
``STATUS[0]`` of the top node, which only a core reset clears.

Register ring
-------------

Packets
~~~~~~~

A packet is four bytes on consecutive ``ring_clk`` cycles with the frame high on
all four, and at least one cycle with the frame low between packets.

====  ==========================================================
byte  content
====  ==========================================================
0     hop count
1     ``{write, address[6:0]}``
2     ``data[15:8]``
3     ``data[7:0]``
====  ==========================================================

- A packet starts at a frame-high byte that follows a frame-low cycle. A node
  treats the frame as low in reset, so a packet whose byte 0 arrives at the
  node's first active edge is taken.
- Every node registers every byte and forwards it one ``ring_clk`` cycle later.
  A node that receives hop count 0 takes the packet, and every node forwards the
  hop count less one (mod 256).
- On a write the addressed node updates the register and forwards the data
  unchanged. On a read it replaces bytes 2 and 3 with the register value. A
  write to a broadcast alias is taken by every slice node (section Broadcast
  writes).
- Unknown addresses read 0 and ignore writes, as do writes to read-only
  registers. Reserved bits read 0.
- Bytes after the fourth in one frame are forwarded unchanged and ignored. A
  packet of fewer than four bytes changes nothing and is forwarded with its hop
  count less one.

The ring runs from ``ring_in`` through the top's node (hop 0), then slices 0 to 7
(slice ``k`` is hop ``k + 1``), then one more register at the lower-left corner to
``ring_out``. A byte sampled from ``ring_in`` at edge ``n`` leaves a slice's
``ring_out`` after edge ``n`` and the top's ``ring_out`` after edge ``n + 9``,
with its hop count less 9 at the top.

Slice registers
~~~~~~~~~~~~~~~

========  =============================  ======  ==========  ==================================================
address   name                           access  reset       bits
========  =============================  ======  ==========  ==================================================
0x00      ``CONTROL``                    rw      0x0003      [0] refractory enable, [1] activity enable
0x01      ``REFRACTORY``                 rw      0x0078      [3:0] ``period`` (a write of 15 stores 14), [7:4] ``coarse_shift`` (a write of 13 to 15 stores 12)
0x02      ``ACTIVITY_WINDOW``            rw      0x07D0      [15:0] ``window`` in ticks (2,000)
0x10      ``STATUS_STROBES``             ro      0           unsolicited strobe transitions, saturating
0x11      ``STATUS_EVENTS``              ro      0           half-row events written into the FIFO, wrapping
0x12      ``STATUS_DROPPED``             ro      0           issued half-rows with no surviving pixel, wrapping
0x13      ``STATUS_STATE``               ro      0           [0] configuration loaded, [1] initialization done
0x40      ``BROADCAST_CONTROL``          wo      none        ``CONTROL`` of every slice
0x41      ``BROADCAST_REFRACTORY``       wo      none        ``REFRACTORY`` of every slice
0x42      ``BROADCAST_ACTIVITY_WINDOW``  wo      none        ``ACTIVITY_WINDOW`` of every slice
========  =============================  ======  ==========  ==================================================

``REFRACTORY`` limits both of its fields as it stores a write:

- A write of 15 to ``period`` stores 14. A period of 15 would let a rewritten
  expired age wrap back inside the period after one coarse tick.
- A write of 13, 14 or 15 to ``coarse_shift`` stores 12. Above 12 the coarse time
  would have fewer than four changing bits and wrap early at every wrap of
  ``time_now``, and decisions near that wrap would differ from the unbounded
  filter. Release 1.3 and earlier store 13 to 15 as written.
- Each field is limited on its own, so a write of 0xFF stores 0xCE, 0xF7 stores
  0xC7 and 0xBF stores 0xBE. A read returns the stored value.
- The limits apply to every write whose ``address[5:0]`` is 0x01, that is to
  0x01 and to the broadcast alias 0x41 alike, and to no other address. Writes to
  ``CONTROL`` and ``ACTIVITY_WINDOW`` and their aliases are not limited, so
  ``ACTIVITY_WINDOW`` stores a low byte of 0xFF as 0xFF.
- The stored value is the one that the core loads. A write that stores the value
  in force changes no setting and starts no initialization pass, even where the
  written value differs from it. A write of 15 to ``coarse_shift`` with 12 in
  force, or of 15 to ``period`` with 14 in force, is such a write.

Top registers
~~~~~~~~~~~~~

============  ===============  ======  ==========  ==================================================
address       name             access  reset       bits
============  ===============  ======  ==========  ==================================================
0x00          ``PRESCALE``     rw      0x0352      [15:0] core cycles per tick (850), 0 acts as 1
0x10          ``STATUS``       ro      0           [0] sticky, an event left with age >= 2^15 ticks
0x11          ``EVENTS_OUT``   ro      0           events sent on the event port, wrapping
0x40 to 0x42  none             none    none        unknown, because the top's node has no broadcast alias
============  ===============  ======  ==========  ==================================================

Registers read back as written, apart from the limits of ``REFRACTORY``. Status
counters and ``STATUS`` are core-side and are cleared by a core reset.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Every node keeps its registers on the ring side (the shadow, which reads return)
and a core copy, which the logic uses. They cross by a four-phase request and
acknowledge with held data.

#. A write updates the shadow and marks it dirty.
#. When the request is low, the synchronized acknowledge is low and the shadow is
   dirty, the ring side copies every shadow register into a held copy, clears
   dirty and raises the request.
#. The core side, on a synchronized high request with its acknowledge low, loads
   every register from the held copy and raises the acknowledge.
#. The ring side drops the request on the synchronized acknowledge, and the core
   side drops the acknowledge on the synchronized low request. A falling request
   never loads.

The outcomes are:

- a write acts in the core at most 10 ``ring_clk`` cycles after the addressed
  node samples its last byte, when neither side is in reset (the design takes
  2, back-to-back writes included),
- every register of a node changes at the same core edge,
- writes that arrive while a crossing is in progress go with the next one, so
  the core sees only the last value written to a register in that time,
- a write made while the core is in reset is applied after the reset ends.

The core side has a flag, low in a core reset and high from its first load
after it. The ring side starts a crossing whenever it is idle and the
synchronized flag is low, as well as when the shadow is dirty. A core reset of
any length is therefore followed by a resend of all registers, which loads in
the core within 12 ``ring_clk`` cycles of the later of the core's and the ring
side's first active edges. A ring reset alone sends nothing.

Status crossing
~~~~~~~~~~~~~~~

The core side copies its status counters into a held snapshot and raises a status
request. The ring side loads its status shadow on the synchronized request and
acknowledges, and the core side starts a new snapshot once the acknowledge has
fallen again. A status read returns the ring-side shadow, which is at most 10
``ring_clk`` cycles old (up to 9 in the top bench's ``workload`` run). A read is exact when the
counters have not changed for 10 ``ring_clk`` cycles. From a core reset until 12
``ring_clk`` cycles after its first active edge, a read returns either the last
snapshot taken before the reset or the cleared counters. A read samples the
whole 16-bit value when byte 1 passes the node.

The snapshot is taken at one core edge in each round, the edge at which the
core side raises its request, and it is held unchanged until the next round.
Every value that a read returns is therefore the set of counters as it stood at
one such edge, all status registers of one node from the same edge.

Broadcast writes
~~~~~~~~~~~~~~~~

Addresses 0x40, 0x41 and 0x42 are broadcast aliases of ``CONTROL``,
``REFRACTORY`` and ``ACTIVITY_WINDOW``. One write to an alias sets that register
in all eight slices, so the slices' three registers take three packets rather
than 24.

- Every slice node takes a write to an alias as a write to the register at
  ``address[5:0]``, whatever hop count it receives. That includes the limits of
  ``REFRACTORY``, so a broadcast of 0xF0 to 0x41 stores 0xC0 in every slice.
- Every node forwards an alias packet like any other, with the data unchanged
  and the hop count less one. The hop count of a broadcast write selects
  nothing, and any value may be sent.
- The aliases are write-only. A read of an alias is served by the node that
  receives hop count 0, which returns 0 in bytes 2 and 3 as for an unknown
  address, and every other node forwards it unchanged. Software reads a slice's
  settings at 0x00 to 0x02.
- The top's node has no alias. It ignores a broadcast write and reads 0 at
  0x40 to 0x42.
- Addresses 0x43 to 0x7F are unknown at every node.
- A packet of fewer than four bytes to an alias changes nothing in any node.

A broadcast reaches the slices one ring cycle apart. With its byte 3 sampled
from the top's ``ring_in`` at edge ``n``, slice ``k`` samples that byte at edge
``n + k + 1``, so slices 0 and 7 sample it 7 ring cycles (140 ns) apart. Each
slice then loads the write within 10 ring cycles of its own sample (section
Configuration crossing), so the eight loads of one broadcast lie within 17 ring
cycles (340 ns).

Each slice acts on a broadcast value as on a value written to its own address. A
new ``CONTROL`` acts on the half-rows that the slice issues after its own load.
A changed filter setting holds the grants, lets the granted rows finish and runs
the initialization pass in every slice (section Writing the settings). After a
broadcast that changes ``REFRACTORY`` or ``ACTIVITY_WINDOW``, the free intervals
of all seven strip edges (section Equal settings) lie between the first slice's
load of the new value and three edges after the last write of the last of the
eight initialization passes under it. Outside that span the settings leave no
edge decision free. The loads lie within 17 ring cycles, so the span is set
mainly by the longest time that a slice takes to finish its granted rows, up to
the pixel die's answer time, and by the 256-cycle pass. Software takes its end
from ``STATUS_STATE[1]`` of every slice as section Equal settings gives.

Resets
------

``rst_n`` resets the core side and ``ring_rst_n`` the ring side, each through its
own synchronizer at each level (asynchronous assertion, synchronous release). A
level leaves reset at its first active edge, the third rising edge of the clock
after the reset pin rises. Inputs before that edge are ignored, and from it on
they are taken. No port accepts a transfer while the logic behind it is in reset.

==========  =================================  ===========================================
reset       taken at the first active edge     not taken
==========  =================================  ===========================================
core        ``time_now``, ``sev_ready`` and    no grant before the quiet time, the
(slice)     the ``edge_*_in`` links in a       configuration load and the initialization
            slice, the strobe level as its     pass end. A strobe transition is dropped and
            baseline                           counted
core (top)  ``evt_ready``, and the time base   no event before the slices' first rows
            starts from 0
ring        a packet whose byte 0 arrives at   bytes that arrived before that edge
            that edge, at either level
==========  =================================  ===========================================

Core reset alone
~~~~~~~~~~~~~~~~

In a slice:

- Every row granted or captured before or during the reset is dropped, and every
  event held is discarded. ``sev_valid`` is low and ``sev_wm`` is 0.
- Every ``row_grant`` line goes to 0 at the first edge of the reset and no grant
  is made. A line that was 1 falls, which the pixel die answers like any grant,
  and the quiet time absorbs that answer.
- The core copies return to their reset values, the status counters clear and
  ``STATUS_STATE`` reads 0 once the status crossing has run.
- The valid registers of all four links clear, so no transfer is sent or taken
  in the reset, and both mirror flags clear. The mirror entries keep their
  content but read as inactive until their flag sets again.
- The ring side runs on: packets pass, and reads return the shadow.

After the reset the slice grants nothing until the strobe has been quiet for
4,096 cycles. The quiet time covers the pixel die's longest answer time of 3,500
cycles, so every answer to a grant made before or during the reset arrives inside
it. With ``A`` the first active edge:

- The baseline is the synchronized strobe level after edge ``A - 2`` (``s2``).
  A transition whose ``s2`` change falls at edge ``A - 1`` or later is dropped,
  counted in ``STATUS_STROBES`` and restarts the quiet time. At the pins, a strobe
  toggled before edge ``A - 3`` is part of the baseline and one toggled after it
  is counted. A toggle close to that edge may go either way.
- With no transition the first grant toggles at edge ``A + 4096`` at the
  earliest. After a transition whose ``s2`` changed at edge ``c``, it toggles at
  ``c + 4098`` at the earliest.
- Once the quiet time has ended it does not restart. Later transitions with no
  grant outstanding are dropped and counted.

In parallel the ring side resends the configuration and the slice runs its
initialization pass, both far shorter than the quiet time.

In the top, a core reset also resets every slice. The merge buffers and the
output buffer empty, ``evt_valid`` is low, ``time_now`` restarts at 0, and the
time base uses ``PRESCALE`` at its reset value until the resend loads the ring's
value. No event held at the reset appears after it. Every slice runs its
initialization pass again and sends every entry to its neighbors, so each
mirror is refilled and its flag set again. A slice relies on its neighbors being
reset with it, and the slice bench's neighbor model restarts with the slice.

Ring reset alone
~~~~~~~~~~~~~~~~

- The ring nodes, shadows, held copies and status shadows clear, the frame
  outputs are low, and a packet in flight is lost.
- The core side runs on with its loaded copies. Filtering, merging, the time
  base, the edge links and the mirrors are not disturbed.
- After the reset, reads of rw registers return their reset values while the core
  keeps what it last loaded. The first write after the reset sends every register
  of that node to the core, so the other registers take their reset values then.
  Software must rewrite every register, as the next section gives.
- Status shadows refill from the core within 10 ``ring_clk`` cycles, with the
  counts not cleared.

Writing the settings
~~~~~~~~~~~~~~~~~~~~

- At start-up, software releases ``ring_rst_n``, writes every register while
  ``rst_n`` is still low, then releases ``rst_n``. The resend after the core reset
  loads the values, and the initialization pass runs with them.
  ``STATUS_STATE`` of a slice reads 0x0003 when it is ready.
- ``CONTROL`` can be written at any time. A new value acts on the half-rows
  issued after it lands.
- The filter settings (``period``, ``coarse_shift`` and ``window``) in force are
  those of the last initialization pass. When a load in RUN brings a value of
  ``REFRACTORY`` or ``ACTIVITY_WINDOW`` that differs from the one in force, the
  slice withholds new grants and waits until no grant is outstanding and every
  captured row has issued. Those rows are filtered under the old settings. It
  then takes the new settings and runs the initialization pass again
  (``STATUS_STATE[1]`` low), and grants again when the pass ends. The filters then
  start with no earlier event, as after a core reset, because ages and words
  stored under the old settings would have no meaning under the new ones.
- A write that stores the value in force changes nothing (section Slice
  registers). A change that lands during the initialization pass restarts the
  pass.
- Adjacent slices share their edge tiles, so every slice gets the same filter
  settings, and a change in RUN leaves the edge decisions free for a while
  (section Equal settings). A broadcast write sets a register in every slice
  with one packet (section Broadcast writes).
- After a ring reset alone, software rewrites all registers of all nodes. The
  first write to a node sends the reset values of the registers not yet
  rewritten, and any filter setting that this changes starts a new pass.

Broadcasts and resets
~~~~~~~~~~~~~~~~~~~~~

- A broadcast write made while the core is in reset is applied after the reset
  in every slice, by the resend that follows it, and the initialization pass
  runs with it. A broadcast made as the first access after the reset is taken
  by every slice like any write.
- After a ring reset alone, three broadcast writes (0x40 to 0x42) rewrite the
  registers of every slice, and one write to the top's node rewrites
  ``PRESCALE``. The first broadcast after the reset sends the reset values of
  the two registers not yet rewritten in every slice, as any first write does.
- A ring reset can cut a broadcast. It loses the packet in flight and clears
  the ring side of every crossing, so until software rewrites every register
  each slice runs on either the new value or the old one. A slice that loaded
  the write before the reset has the new value, and a slice that had not
  sampled byte 3 before the reset keeps the old one. The 17-cycle spread of the
  loads does not hold then, and the edge decisions are free from the first
  slice's load of the cut broadcast to three edges after the last write of the
  last initialization pass that the cut broadcast or the rewrite starts.

Test mode
~~~~~~~~~

With ``test_mode`` high the reset synchronizers are bypassed and every
``row_grant`` output is held low. ``scan_en`` is the test enable of every clock
gate. Test mode is not part of functional operation. ``test_mode`` changes only
while the clocks are stopped, and they stay stopped for at least one shift period
(10 ns) after it changes. In test the core clock runs at the shift period
(100 MHz) for shift and capture alike, and ``scan_en`` changes only then. In
functional operation ``scan_en`` is low. The layout constraints rely on both rules
to bound the scan ports by the shift period. Functional operation after it starts with a core
reset that is taken at a clock edge before ``test_mode`` falls, so that every
``row_grant`` line is 0 when ``test_mode`` releases it.

Where requests meet
-------------------

=======================  ============================  ================================================
resource                 requests                      outcome
=======================  ============================  ================================================
row arbiter              several groups requesting     token-ring order, first requesting group after
                                                       the last granted one
slice FIFO               full, or reservation short    the next grant is withheld, and nothing is dropped
SRAMs of a slice         two half-rows                 never together: each half-row holds its pair, and a
                                                       row's first half the activity banks, for its
                                                       two-cycle slot, and the next reads after the
                                                       previous write
SRAMs of a slice         scrub and a captured row      the row wins and always issues at ``c1``. A scrub
                                                       slot started at the row's capture edge is
                                                       abandoned, with no write and no pointer moved
initialization pass      ``REFRACTORY`` or             the pass restarts from entry 0, and the first
                         ``ACTIVITY_WINDOW`` written   grant waits for its end
                         during it
filter settings          a changed value loaded in     grants are withheld, granted rows finish under
                         RUN                           the old settings, then the pass runs under the
                                                       new ones
capture register         strobe with no grant          dropped and counted in ``STATUS_STROBES``
                         outstanding, or in the quiet
                         time
activity tiles           tile 0 or 15 and the strip    the neighbor's edge tile is read from a mirror,
                         edge                          and beyond slices 0 and 7 it is inactive
edge mirror entry        a neighbor's write and a      by the read's edge against the write's, free
                         read of the same tile row     at two edges (section Link timing)
edge decisions           adjacent slices with          free, after a change only within its interval
                         different windows, or a       (section Equal settings)
                         settings change in RUN
merge node               two heads                     the older leaves first. Equal timestamps leave in
                                                       any order, and each slice's own order is kept
merge node               a lone head                   it leaves only when its ``ts`` is not later than
                                                       the other input's watermark, equal included
merge input buffer       push and pop at one edge      both act, and ready follows the count after the
                                                       edge
event port               ``evt_ready`` low             events wait, none is dropped, order kept up to the
                                                       stall limit
configuration crossing   write during a crossing       sent by the next crossing
configuration crossing   write during a core reset     applied after the reset ends
slice register           a broadcast and a write to    the value of the later packet holds, because
                         the slice's own address       every node takes packets in the order sent
filter settings          a ring reset during a         each slice keeps the new or the old value until
                         broadcast                     the rewrite (section Broadcasts and resets)
status crossing          counts during a snapshot      reported by the next snapshot
=======================  ============================  ================================================

Bench figures
-------------

Each bench prints its figures as ``FIGURE name N`` lines.

===============================  ======================  ========  ===========================================
figure                           run                     goal      measured as
===============================  ======================  ========  ===========================================
``decision_latency_cycles``      slice ``latency``       <= 7      worst over the run of the cycles from
                                                                   ``c0`` to the edge after which the row's
                                                                   last event is on ``sev_*``
``half_rows_per_kcycle``         slice ``full_rate``     >= 500    ``floor(1000 x transfers / 8,000)`` on
                                                                   ``sev_*`` over an 8,000-cycle window
``half_rows_per_kcycle_worst``   slice ``full_rate``     >= 500    ``floor(1000 x transfers / 20,000)`` on
                                                                   ``sev_*`` over a 20,000-cycle window with
                                                                   the worst row order
``storm_events_per_kcycle``      top ``workload``        >= 1000   ``floor(1000 x transfers / window)`` at
                                                                   the event port over a steady window
``lost_events``                  top ``workload``        0         expected events not seen at the port
                                                                   after the storm drains
===============================  ======================  ========  ===========================================

- Latency: ``sev_ready`` is held high and the FIFO is empty when each row is
  captured, both halves of each row survive, and ``c0`` is the second rising edge
  after the strobe transition. The expected figure is 6.
- Full rate: both filters disabled (``CONTROL`` = 0, the write-back still runs),
  every group requesting, both halves of every row non-empty, ``sev_ready``
  high and a pixel die that answers within one cycle. The n-th grant (group
  ``g = n mod 64``, lap ``L = n div 64``) is answered with
  ``row_sel = {L mod 2, (g + L) mod 4}``, so every tile row is visited every 512
  cycles and consecutive rows use different pairs. The window starts 1,000
  cycles after the first grant. The expected figure is 500.
- Full rate, worst order: as full rate, with every grant answered with
  ``row_sel`` = 0, so every row has ``row[0]`` = 0 and only even tile rows are
  visited. Two pairs and half the activity entries then depend on the free
  slots inside the rows. The window is 20,000 cycles and starts 1,000 cycles
  after the first grant. The figure ``half_rows_per_kcycle_worst`` is expected
  at 500.
- Storm: a sustained storm on every slice with the hit profile of
  "Virtual Prototyping Framework for Pixel Detector Electronics in High Energy
  Physics", section IV.A (hits peak at the center of the array's columns and
  toward its top rows), ``evt_ready`` high, both filters disabled, and more than
  one event per cycle offered in total. The window is at least 10,000 cycles and
  starts once every slice has events queued. Expected events are all non-empty
  half-rows that the pixel die answered. An event seen twice or not expected
  fails the bench on its own.
