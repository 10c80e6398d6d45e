Integration notes
=================

The event readout is one hard block of the logic die, about 547 x 324 um, under
the pixel array. Eight slices stand in one row, each under its 64-column strip,
with its row interface pins on the block's top edge. The top's logic runs in a
strip along the bottom edge. Every other pin sits at the lower-left corner, where
the PLL is. The block needs two clocks, two resets, the pixel die's row
interface, the chip's event formatter and a register ring master.

The port behaviour is given in full in the interface specification. These notes
give what the chip must provide and what it receives. Figures named as placed
come from the run records Slice through global placement and Top through global
placement. The block is not signed off, and its outline can still move by a few
micrometres with the first full pass.

Outline and pins
----------------

=================  ===========================================================
item               as placed
=================  ===========================================================
outline            547.02 x 324.0 um, slices 63.612 x 295.92 um at a pitch of
                   68.688 um, channels 5.076 um
row pins           on the top edge above each slice, on M3, 260 a slice
corner pins        140 on the bottom edge from x = 1.9 to 42.2 um, on M5,
                   ``clk`` first
signal layers      M2 to M7, M2 to M5 inside the slices
power              M8 and M9 over the whole block, M9 straps as the pins
=================  ===========================================================

The row pins follow the pin-order file ``flow/evr_slice_pins.txt``, which is the
pixel die's order and is the same for every slice. Within a slice, column ``c``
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

- The block builds its own trees. Insertion delay from the ``clk`` pin is at
  most 595 ps to any flop, with at most 100 ps of skew.
- The block's constraints count 35 ps of setup and 10 ps of hold uncertainty
  on both clocks.
- The event port and grant budgets count from the mean clock arrival at the
  block's port registers, not from the ``clk`` pin.

Resets
------

- ``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. They may assert and
  release at any time, because each level synchronizes its own release.
- Every register takes its reset at a clock edge, so the clock of each reset
  must run while it is low. The benches hold ``rst_n`` low for at least five
  core cycles and ``ring_rst_n`` for at least three ring cycles, and no shorter
  reset is tested.
- A level leaves reset at the third rising edge of its clock after the pin
  rises. After a core reset the block grants no row for 4,096 cycles and sends
  no event before the slices' first rows.
- A core reset discards every event held in the block. A ring reset alone leaves
  filtering and merging running.

Test
----

- ``test_mode`` bypasses every reset synchronizer, so the raw resets reach the
  registers, and holds every ``row_grant`` line low. It changes only while the
  clocks are stopped.
- ``scan_en`` is the shift enable and the test enable of every clock gate. It is
  low in functional operation and has a 200 ps input budget, as have
  ``scan_in`` and ``scan_out``.
- Eight core chains run from ``scan_in[i]`` through the top's own segment and
  then slices 0 to 7 to ``scan_out[i]``, 3,632 to 3,641 flops each (up to 36.4
  us at 100 MHz). One ring chain runs the same way on ``ring_clk``, 1,919 flops
  (19.2 us).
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
- After a ring reset alone: assert ``rst_n``, write all registers of all nodes,
  release ``rst_n``.
- A change of ``REFRACTORY`` or ``ACTIVITY_WINDOW``: write it inside a core reset
  in the same way. Written while filtering, it leaves the filters inexact for up
  to 16 coarse ticks, or for as many ticks as a window grows.
- ``coarse_shift`` must be 12 or less.

Hand-off views
--------------

Every view is built from the sources by ``make``. Timing views are written one
corner per session, from the SDC without driving cells.

==========================  ===========================================  ===========================================
view                        slice                                        top
==========================  ===========================================  ===========================================
GDS                         ``6_final.gds`` (``make slice-final``)       ``6_final.gds``, slices merged
                                                                         (``make top-final``)
LEF                         ``evr_slice.lef`` (``make slice-final``)     ``evr_top.lef`` (``make top-views``)
Liberty, slow, typical,     ``evr_slice_{slow,typical,fast}.lib``        ``evr_top_{slow,typical,fast}.lib``
fast
netlist                     ``evr_slice.v``, scan stitched               ``evr_top.v``, scan stitched
SPEF                        ``evr_slice.spef``                           ``evr_top.spef``
SDC                         ``constraints/evr_slice.sdc``, by mode       ``constraints/evr_top.sdc``, by mode
                            (``func``, ``shift``)                        (``func``, ``shift``)
==========================  ===========================================  ===========================================

The views lie in ``build/flow/evr_slice`` and ``build/flow/evr_top``. Paths
through the SRAMs rest on their typical-only model, so those figures are
estimates.

Power
-----

- The block's pins are its M9 straps, 2 um wide at a 12.5 um pitch on each
  rail, VSS 4 um right of each VDD. Bumps sit at the M9 and M8 crossings, 50 um
  apart on each rail, 66 a rail.
- The static IR drop budget is 2.5% on each rail from the bumps to the cells,
  shared as 2.0% for the top's grid and 0.5% inside a slice. The drop above the
  bumps is the chip's.
- The block draws 407 mW in the sign-off runs' workload, 50.4 mW a slice, at the
  typical corner, with the SRAMs' typical-only views, so the figure is an
  estimate.
- The drop is 0.27% inside a slice and 1.89% on VDD and 1.76% on VSS in the
  top's grid, with each slice's current drawn along its supply pins, 2.16% and
  2.02% in all (run record Top grid and static drop). The sign-off command's
  own model, which feeds a slice's current in at one point, gives 5.16% and
  5.50% for the top, and that item stays open.

Known deviations
----------------

- Strip-edge activity rule: a slice holds only its own strip's tile words, so
  an event in a tile at a strip edge does not see activity in the neighboring
  slice's tiles. At 14 of the 128 tile columns the block can drop events that an
  unsliced activity filter would pass (design review, R7).
- Cell count: the block has 130,578 cells at synthesis against the estimate of
  about 177,000. The FIFO depth was set to the largest accepted value, 20, and no
  logic was added to reach a size.
- Not signed off: the slice passes its whole sign-off run, and the top passes
  all but two checks, static IR drop and placement legality, which stay open as
  faults of the sign-off command.