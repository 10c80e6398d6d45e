Integration notes
=================

The event readout is one hard block of the logic die, 547.02 x 397.44 um, under
the pixel array. Eight slices stand in one row, each under its 64-column strip,
with its row interface pins on the block's top edge. The top's logic runs in a
strip along the bottom edge. Every other pin sits at the lower-left corner, where
the PLL is. The block needs two clocks, two resets, the pixel die's row
interface, the chip's event formatter and a register ring master.

The port behaviour is given in full in the interface specification. These notes
give what the chip must provide and what it receives. Figures come from the
release run of 1.5, one ``make signoff`` in a fresh clone of commit ``656476e``
(run record Release 1.5 initialization pass), unless another run is named. The views
that ``make handoff`` builds are listed at the end. Release 1.1 adds links and
mirrors between neighboring slices, which make the slices and the block taller
than in release 1.0 (547.02 x 330.48 um). Release 1.3 adds groups of spare
cells and decap inside both levels, which add no pin and change nothing that the
chip connects.

Instancing and placement
------------------------

- The block is one macro, ``evr_top``, with its own abstract (``evr_top.lef``)
  and Liberty views. It is placed unrotated (R0), with its top edge facing the
  pixel die's bond field, so that slice ``k`` lies under columns ``64k`` to
  ``64k + 63``.
- Inside, the slices are instances ``u_slice_0`` to ``u_slice_7`` of the
  hardened ``evr_slice``, 63.612 x 367.20 um at a pitch of 68.688 um with
  5.076 um channels. The chip sees only the top's pins.
- Neighboring slices are joined by four links across each channel, wired
  inside the top (interface specification, section Neighbor tiles across strip
  edges). They add no pins to the block, and the chip connects nothing for
  them.
- Signals route inside the block up to M7. The block's power pins are its M9
  straps, and M8 and M9 are the block's own over its whole outline. The chip
  routes no signal over the block.
- ``clk`` enters at x = 1.884 um on the bottom edge, the first pin of the
  corner group, and ``ring_clk`` at x = 2.172 um, both on M5. The block builds
  its own trees from there.

Links between neighboring slices
--------------------------------

The slices talk to each other only through the edge links (interface
specification, section Neighbor tiles across strip edges). The top wires them,
so the chip connects nothing for them, but an integrator who places the slice
macro in a design of its own must join them as the top does.

- Slice ``k``'s ``edge_east_out_*`` drives slice ``k + 1``'s ``edge_west_in_*``,
  and slice ``k + 1``'s ``edge_west_out_*`` drives slice ``k``'s
  ``edge_east_in_*``, 24 bits each way (valid, tile row and word).
- The link pins are on M4 at the slice's side edges, 49.36 to 56.12 um above
  the slice's bottom edge, on every third M4 track. Each west pin stands level
  with its east partner, so two slices placed side by side at the 68.688 um
  pitch join across the 5.076 um channel with straight M4 wires and no cells.
  The slice's LEF and the pin-order file (``evr_slice_pins.txt``, left and
  right edges) give every pin.
- Each link is a register-to-register path in one cycle of ``clk``. The
  slice's constraints give it 700 ps of output delay and 700 ps of input delay,
  which leaves 224 ps for the wire, the skew between the two slices' clock pins
  and on-chip variation, and a minimum input delay of -54 ps for hold at the
  receiving register. The clock pins of two neighbors must therefore lie within
  30 ps of each other. The top's flat timing checks every pair and direction.
- Slice 0's ``edge_west_in_*`` and slice 7's ``edge_east_in_*`` are tied to 0
  (valid low), and slice 0's ``edge_west_out_*`` and slice 7's
  ``edge_east_out_*`` are left open. The tiles beyond the array's ends then
  count as inactive.
- Every slice must get the same ``REFRACTORY`` and ``ACTIVITY_WINDOW``. After a
  change, edge decisions between two neighbors are free from the earlier of
  their two loads to three edges after the last write of the later of their two
  initialization passes, which software takes from ``STATUS_STATE[1]`` (section
  Register ring below, and the interface specification, section Equal
  settings).

Outline and pins
----------------

=================  ===========================================================
item               final layout
=================  ===========================================================
outline            547.02 x 397.44 um, slices 63.612 x 367.20 um at a pitch of
                   68.688 um, channels 5.076 um
row pins           on the top edge above each slice, on M3, 260 a slice
corner pins        140 on the bottom edge from x = 1.9 to 42.2 um, on M5,
                   ``clk`` first
signal layers      M2 to M7, M2 to M5 inside the slices
power              M8 and M9 over the whole block, M9 straps as the pins
=================  ===========================================================

The row pins follow the pin-order file ``flow/evr_slice_pins.txt``, which is the
pixel die's order and is the same for every slice. The hand-off set holds that
file and the top's 2,080 row pins with their edge, layer and position, written
from the final layout. Within a slice, column ``c``
and row group ``c`` share a site of four pins: ``row_req[c]``, ``row_grant[c]``,
``row_data[2c]`` and ``row_data[2c+1]``. ``row_sel`` and ``row_strobe`` sit
together at the middle of the edge, between sites 31 and 32. Slice ``k`` takes bits ``64k`` to
``64k+63`` of the top's row buses (``128k`` onward for ``row_data``, ``3k`` for
``row_sel``, bit ``k`` of ``row_strobe``).

Clocks
------

==============  ============  ===========  ===================================
clock           ``func``      ``shift``    notes
==============  ============  ===========  ===================================
``clk``         850 MHz       100 MHz      from the PLL, pin at the lower-left
                                           corner, also 100 MHz for capture in
                                           test
``ring_clk``    50 MHz        100 MHz      asynchronous to ``clk``
==============  ============  ===========  ===================================

- The block builds its own trees. Insertion delay from the ``clk`` pin to any
  flop is 534.6 ps at SS and 358.9 ps at FF, against at most 595 ps, with
  70.1 ps and 48.5 ps of skew over the top and all slices, against at most
  100 ps (own flat clock check, ``make check-flat-clock``).
- The block's constraints count 35 ps of setup and 10 ps of hold uncertainty
  on both clocks.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own port
registers, not from the ``clk`` pin. The chip's path to or from a port must fit
in the rest of the cycle, measured from the same reference, which the SDC of
each mode gives with ``-reference_pin``. The registers of each port lie close to
their mean at every corner, within the sign-off clock check's limit.

===========================  ==========  ==========  =====================================
port                         direction   budget      clock
===========================  ==========  ==========  =====================================
``evt_valid``, ``evt_data``  out         590 ps      ``clk``
``evt_ready``                in          530 ps      ``clk``
``row_grant``                out         470 ps      ``clk``
``ring_in_*``                in          10 ns       ``ring_clk`` (``func``), 2 ns (``shift``)
``ring_out_*``               out         10 ns       ``ring_clk`` (``func``), 2 ns (``shift``)
``scan_*``                   in and out  200 ps      the clock of each chain
``test_mode``                in          static      changes with the clocks stopped
===========================  ==========  ==========  =====================================

``row_req``, ``row_strobe``, ``rst_n`` and ``ring_rst_n`` are asynchronous, and
``row_sel`` and ``row_data`` are bundled data behind the strobe. The budgets are
met with the layout's own timing: in the top's whole run the top has
+138.3 ps of setup at SS and +11.4 ps of hold at FF over every path, and flat
timing of both levels together (``make check-flat-timing``) has +76.59 ps and
+10.99 ps.

Resets
------

Each reset is active low and may assert and release at any time, because each
level synchronizes its own release. Every register takes its reset at a clock
edge, so the clock of a reset must run while it is low. The benches hold
``rst_n`` low for at least five core cycles and ``ring_rst_n`` for at least three
ring cycles. A level leaves reset at the third rising edge of its clock after the
pin rises. The slice bench's ``reset_alone`` round tests each reset alone in
mid-traffic with an access at the first active edge after it.

- Core reset alone (``rst_n``): every event held in the block is discarded, the
  status counters and ``STATUS[0]`` clear, and every grant line returns to 0. The
  ring nodes resend their registers by themselves, each slice runs its
  initialization pass (256 cycles) at once, and the block grants no row for
  4,096 cycles. A ring access in flight completes, and a write made during the
  reset acts after it. Software writes nothing.
- Ring reset alone (``ring_rst_n``): the ring nodes' registers return to their
  reset values on the ring side, and a packet cut by the reset is lost.
  Filtering and merging run on with the settings last loaded into the core.
  Software then asserts ``rst_n``, writes all registers of all nodes and
  releases ``rst_n``, so that core and ring agree again.
- Both together, at start-up: hold both, release ``ring_rst_n``, write every
  register of every node, then release ``rst_n``.

Test
----

- ``test_mode`` bypasses every reset synchronizer, so the raw resets reach the
  registers, and holds every ``row_grant`` line low. It changes only while the
  clocks are stopped, as do ``scan_en`` changes into and out of shift (own scan
  flush check).
- ``scan_en`` is the shift enable and the test enable of every clock gate. It is
  low in functional operation, which both benches assert in every functional
  run, and has a 200 ps input budget, as have ``scan_in`` and ``scan_out``.
- Eight core chains run from ``scan_in[i]`` through the top's own segment and
  then slices 0 to 7 to ``scan_out[i]``, 7,867 to 7,876 flops
  each with the spare groups' flops (up to 78.8 us
  at 100 MHz). One ring chain runs the same way on ``ring_clk``, 1,663 flops
  (16.6 us). Chains of SDFH flops invert at every flop with QN, so a chain's
  polarity depends on its length (own scan flush check, ``make
  check-scan-flush``).
- Functional operation after test starts with ``rst_n`` low and clocked while
  ``test_mode`` is still high, so that every grant register is 0 when
  ``test_mode`` releases the lines and the pixel die sees no grant transition.

Pixel die
---------

The pixel die keeps the contract in the interface specification, section Row
interface, at the block's pins:

- a two-phase handshake, one ``row_strobe`` transition for every ``row_grant``
  transition, including a grant line's fall in a core reset,
- the answer within 3,500 core cycles of the grant transition,
- ``row_sel`` and ``row_data`` stable no later than the strobe transition and
  held for three core cycles after it,
- ``row_req[g]`` updated no later than the strobe transition that answers group
  ``g``, and at least 4 core cycles between strobe transitions.

``row_grant`` leaves the block with a 470 ps output budget. ``row_req`` and
``row_strobe`` are asynchronous, and the row data is a bundled-data crossing
inside the block. The contract holds at the block's pins, so the wires from the
pixel die's bonds to those pins count on the pixel die's side.

Event formatter
---------------

- ``evt_valid``, ``evt_ready`` and ``evt_data[95:0]`` form a valid/ready port on
  ``clk``. An event transfers at a rising edge with both high. ``evt_valid`` and
  ``evt_data`` hold until the transfer.
- Budgets: ``evt_valid`` and ``evt_data`` 590 ps output, ``evt_ready`` 530 ps
  input. ``evt_ready`` reaches only flops.
- The word is three 32-bit lanes. Bit 31 of each lane makes its 32 bits hold an
  even number of ones. The data fields are given in the interface
  specification, section Event port.
- With ``evt_ready`` high the block sends up to one event a cycle and loses none
  under any stall. Order by timestamp holds while ``evt_ready`` stalls for at
  most 2^15 ticks, 32.768 ms at the default tick. ``STATUS[0]`` of the top node
  flags an event that left older than that.

Register ring
-------------

The ring master drives ``ring_in_data[7:0]`` and ``ring_in_frame`` and reads
``ring_out_data`` and ``ring_out_frame`` on ``ring_clk``, each with a 10 ns
budget. A packet is four bytes with the frame high: the hop count, then
``{write, address[6:0]}``, then the data's high and low bytes. At least one
cycle with the frame low separates packets.

================  ===
node              hop
================  ===
top               0
slice ``k``       ``k + 1``
================  ===

Every node forwards the hop count less one. A byte sampled from ``ring_in`` at
ring edge ``n`` leaves ``ring_out`` after edge ``n + 9``, with its hop count less
9. The registers are given in the interface specification, sections Slice
registers and Top registers. Software follows these sequences:

- Start-up: hold both resets, release ``ring_rst_n``, write all registers of all
  nodes, then release ``rst_n``. Each slice is ready when its
  ``STATUS_STATE`` reads 0x0003.
- After a core reset alone: nothing to write, because each node resends its
  registers. Status counters and ``STATUS[0]`` are cleared.
- After a ring reset alone: assert ``rst_n``, write all registers of all nodes
  (three broadcasts and ``PRESCALE``), release ``rst_n``. A ring reset in the
  middle of a broadcast can leave some slices on the new value and the rest on
  the old one until that rewrite.
- Filter settings: every slice must get the same ``REFRACTORY`` and
  ``ACTIVITY_WINDOW``. A tile at a strip edge is judged against the neighbor
  slice's tile words, and an edge decision between two slices whose windows
  differ is free. Since release 1.2 the broadcast aliases 0x40 to 0x42 set a
  register in all eight slices with one packet, whatever its hop count, so the
  slices' three registers take three packets. The aliases are write-only and
  read 0. The top's node has none.
- A change of ``REFRACTORY`` or ``ACTIVITY_WINDOW``: broadcast the new value,
  or write it to every slice, either inside a core reset as at start-up or
  while filtering. The loads of one broadcast lie within 17 ring cycles.
  Written while filtering, each slice finishes the rows it has granted under the old settings
  and then runs its initialization pass under the new ones. Edge decisions stay
  free until every slice's pass has ended, which ``STATUS_STATE[1]`` shows as
  the interface specification, section Equal settings, gives.
- ``coarse_shift`` (``REFRACTORY[7:4]``) holds 0 to 12. Since release 1.4 a
  write of 13, 14 or 15 stores 12 and reads back 12, through 0x01 and the alias
  0x41 alike, as a write of 15 to the period stores 14, so a write of 0xFF
  stores 0xCE. A write that stores the value in force starts no initialization
  pass. Releases 1.3 and earlier store 13 to 15 as written, and software for
  those must keep the shift at 12 or less itself.

Power
-----

- The block's power pins are its M9 straps, 2 um wide at a 12.5 um pitch on
  each rail, VSS 4 um right of each VDD. The plan puts the bumps at the M9 and
  M8 crossings, 50 um apart on each rail, with the VSS bumps halfway between
  the VDD bumps: 88 VDD and 77 VSS bumps on release 1.1's outline. The drop
  analyses feed each bump at three points along the M9 strap under its pad.
- The static IR drop budget is 2.5% on each rail from the bumps to the cells,
  shared as 2.0% for the top's grid and 0.5% inside a slice. The drop above the
  bumps, in the bumps, package and board, is the chip's.
- The block draws 439.4 mW in the sign-off power checks at the typical corner
  and 0.7 V: the top's own cells on its storm workload, and each slice at the
  54.5 mW of its own full-rate run.
- The drop inside a slice is 0.36% on VDD and 0.29% on VSS (slice whole run).
  The top's grid drops 1.45% on VDD and 1.60% on VSS with each slice's current
  drawn along its supply pins (``make check-ir-top``), 1.81% and 1.89% in all
  (``make check-ir-total``). The sign-off command's own model, which feeds a
  slice's current in at one point, gives more for the top, and that item stays
  open (see Open items). The run record Top grid and static drop says what the
  own analysis models and leaves out.
- The SRAMs have typical-only views, so every power and drop figure is an
  estimate. A 25% rise in the die's current would use up the top's margin on
  VSS.

Spare cells and decap
---------------------

Both levels carry groups of spare cells, so that a small logic fix can be made
in metal alone, and decap in their free sites (plan, section Release 1.3).

- A group holds two INVx1, BUFx2, NAND2xp5, NOR2xp33, AND2x2, OR2x2, XOR2xp5,
  AOI21xp5, OAI21xp5, AO22x1 and OA22x2, one SDFHx1 scan flop, a TIEHIx1 and a
  TIELOx1, all regular-threshold, named ``spare_NN_ROLE``. The inputs of the
  NAND2 and the OAI21 are tied to the group's high net ``spare_NN_high``, every
  other gate input to its low net ``spare_NN_low``, and every gate output is
  open.
- The flop is clocked by ``clk``, takes ``scan_en`` and stands on a core chain
  like any other flop. Its data input is tied low, so it loads 0 in functional
  operation, and its output drives only the chain.
- Every site where a level's logic may stand lies within 25 um of a group. The
  slice has 21 groups, which stand in every slice instance
  (``u_slice_k/spare_NN_ROLE``), and the top 19 of its own in
  the strip.
- The hand-off set lists the groups of each level in ``evr_slice_spares.txt``
  and ``evr_top_spares.txt``, with every cell's name, master and place. The
  slice's places are in the slice's own coordinates.
- Decap fills the free sites of both levels, with fillers in the gaps that are
  left. The kit gives decap no Liberty, so no timing, power or drop figure
  counts it, and the netlists leave it out as they leave out fill. In the
  hand-off set it appears in the GDS alone.

A metal-only fix uses a group's gates as follows:

- Cut the tie of each input that the fix needs: the input's V1 landing and wire
  to ``spare_NN_low``, or to ``spare_NN_high`` for the NAND2 and the OAI21.
  Route the new net to the pin, and take the gate's open output to its new
  loads, cutting their old wires.
- The spare flop takes a new data input by cutting its low tie. It is already
  clocked and on a scan chain, and its output must keep its chain connection.
- The fix may change signal routing and its vias only: M2 to M5 in the slice
  and M2 to M7 at the top, with the vias from V1 up. It must not change the base
  layers (diffusion, poly, implants, the cells' own M1 shapes) nor any cell's
  place.
- A functional ECO that needs new sites removes decap there, as release 1.2
  removed fill.

Every spare gate and flop of the delivered layouts is free, with its inputs on
their ties.

Hand-off views
--------------

``make handoff`` builds one folder for each level under ``build/handoff`` from
the finished layouts of release 1.5, with the run record Hand-off views and
their read-back. The hand-off set of release 1.2 is built in a clone of its
commit, ``60dd989``:

=======================  =============================================  =============================================
view                     slice (``evr_slice``)                          top (``evr_top``)
=======================  =============================================  =============================================
layout                   ``6_final.gds``                                ``6_final.gds``, slices merged
abstract                 ``evr_slice.lef``                              ``evr_top.lef``
timing, SS, TT, FF       ``evr_slice_{slow,typical,fast}.lib``          ``evr_top_{slow,typical,fast}.lib``
netlist                  ``evr_slice.v``, scan stitched                 ``evr_top.v``, scan stitched
parasitics               ``evr_slice_{max,min}_rc.spef``                ``evr_top_{max,min}_rc.spef``
constraints by mode      ``evr_slice_{func,shift}.sdc``                 ``evr_top_{func,shift}.sdc``
pin order                ``evr_slice_pins.txt``                         ``evr_top_row_pins.txt``
spare groups             ``evr_slice_spares.txt``                       ``evr_top_spares.txt``
notes                    ``memory_map.rst``, ``MANIFEST.txt``           ``memory_map.rst``, ``MANIFEST.txt``
=======================  =============================================  =============================================

- Each Liberty view is written in a session that holds its corner alone, from
  constraints without driving cells, so that a fast view never carries slow
  delays.
  Without driving cells a port's input edge is ideal in those sessions, so the
  top's FF session of the release 1.3 run reads its worst hold as +2.3 ps, on
  ``scan_in[1]`` through five hold buffers to ``u_time_base.time_copy[9]/SI``,
  a path that reads +22.0 ps in the same session with the constraints' driving
  cells (whose worst hold is then +11.9 ps); sign-off reads the top's FF hold as
  +11.8 ps. A chip times that port with its own scan driver.
- The SDC of each mode stands alone: every port delay is a number against its
  ``-reference_pin``, and nothing is sourced or read from the environment. The
  SDCs in ``constraints/`` remain their source. The reference pins come from a
  session that holds the slow corner alone with sign-off's parasitics, as
  sign-off's session does.
- The hand-off check tests the slice's link pins and, since release 1.2, the
  top's row pins in its abstract against the pin order.
- The SPEF files come from the extraction that sign-off times with: the same
  extractor, the exported DEF and the kit's rules and via resistances. ASAP7 has
  one set of extraction rules, so the max-RC and min-RC files hold the same
  values. ``make handoff`` fails if either differs from sign-off's.
- Shift mode needs clock-gate views without conditions. The kit's Liberty puts a
  ``when`` condition on the clock gates' (``ICGx*``) falling arc. With
  ``test_mode`` holding their test enable at 1, a timer then passes only the
  falling clock edge through the gates and leaves the flops behind them untimed:
  the top's shift session timed 2,626 hold endpoints with the kit's files against
  9,677 without the condition. Sign-off times with the condition removed from
  those cells, and an integrator who times ``shift`` must do the same in a copy
  of the kit's views.
- Every timing path through an SRAM, and with it the slice's Liberty views and
  every slack of the block, rests on the SRAMs' typical-only models, derated by
  10% at the slow and fast corners. Those figures are estimates.

Known deviations
----------------

- Strip-edge activity: since release 1.1 an event in a tile at a strip edge is
  checked against the neighboring slice's edge tile, as an unsliced filter
  checks it (design review, R7). Its decision differs from an unsliced filter's
  only where the interface specification leaves it free: for two edges after
  the neighbor's write, between slices with different windows, and after a
  change of the filter settings until every pass has ended. The tiles beyond
  slices 0 and 7 lie outside the array and count as inactive.
- Cell count: the block has
  180,811 (8 x 21,123 + 11,827) cells at synthesis,
  2.2% above the estimate of about 177,000 and
  inside the planned range, and 2,805 (8 x 315 + 285) spare
  cells besides. The FIFO depth stays at 20.

Open items
----------

The slice is signed off (SIGNOFF PASS). The top passes every check of its whole
run but one, which stays open in ``signoff/pending`` under a reason that starts
with 'tool:', because the sign-off command itself fails on it.

- ``evr_top:ir``: the command feeds each slice's whole current into its 0.12 um
  M5 supply pins at one point, mid-slice, and reads 4.77% on VDD and 5.64% on
  VSS. The stand-in is the spread analysis of the same layout, bumps and powers
  above (1.45% on VDD and 1.60% on VSS).

Placement legality, open in release 1.0, passes since the top has a row at
every height (run record Top placement check: rows at every height).
