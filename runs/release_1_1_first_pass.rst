Release 1.1 first pass
======================

Release 1.1 adds the edge mirrors and links, so that the activity filter sees across strip edges
(design review R7 and R26 to R30). This record follows the first pass of both levels from the
RTL through GDS and the whole sign-off runs. The RTL freeze is commit ``cc1c4e4``. Figures are at
SS (0.63 V, 100 C) for setup and at FF for hold unless a line says otherwise.

Synthesis
---------

==============================  ==========  ============  ==================================
netlist                         cells       registers     area
==============================  ==========  ============  ==================================
slice, release 1.0              13,951      n/a           n/a
slice, release 1.1              21,129      7,533         10,590 um2 with the SRAMs
top, release 1.1                11,811      4,233         1,984 um2
block, release 1.1              180,843     64,497        8 x 21,129 + 11,811
==============================  ==========  ============  ==================================

The block lies inside the planned range of 171,000 to 188,000 cells, 2.2% above the estimate of
177,000. The mirrors take 6,892 cells and 1,916 um2 of the slice's 4,253 um2 of cells, every
flop counted as its scan flop. The FIFO depth stays at 20 (plan, section FIFO depth).

Slice back end
--------------

Three runs of the slice flow each found one cause, which the next run removed.

======================================  =========  =========  ============  ============
run                                     setup      hold       hold buffers  utilization
======================================  =========  =========  ============  ============
link budgets 800 ps each way            +7.3       -4.5       n/a           n/a
link budgets 700 ps each way            +46.6      +11.4      4,667         54.56%
scan hops kept behind one clock gate    +30.5      +12.1      1,090         53.29%
link port register without a gate       +42.0      +12.1      1,090         53.43%
======================================  =========  =========  ============  ============

**Link budgets.** With 800 ps of the period outside the slice on each side, the receiving
register kept 376 ps, and the -54 ps hold budget at FF needed about three times that delay at
SS. The hold repair stopped at the setup limit and left 48 link inputs short
(``Unable to repair all hold checks within margin``, worst
``u_west_mirror.port_valid`` at -4.49 ps). Each side now keeps 476 ps, which leaves 224 ps for
the channel, the pin skew and the variation between two slices (plan, section Edge links).

**Scan hops between gated entries.** The routed slice stood at 54.56% against the floorplan
rule's 52.5 to 53.5%. Its 4,667 hold buffers (374 um2) came from the scan stitching, which ran
the chains across the mirrors in placement order: 3,691 of them ended on a scan input, on a hop
between two entries behind different clock gates. The stitching now keeps the flops behind one
gate together, ordered at the gate's centre, which left 1,090 hold buffers (87 um2).

**Link valid on a gate enable.** The mirror's port register was behind a clock gate enabled by
the link's valid. That gate's clock arrives 57 ps before the mean, and the valid, padded with
eight hold buffers for the register's hold, reached its enable with 30.5 ps to spare. The port
register now takes its link at every edge, without a gate, which costs 23 flops of clock load a
side. Setup rose to +42.0 ps, with the link inputs still the slice's worst paths.

Top back end
------------

**Rows in the channels.** The first top floorplan of 1.1 put rows in the seven channels under
hard placement blockages, so that the die had a row at every height for the sign-off
placement check. Nothing was placed in them, but the repair after global routing then saw long
wires everywhere:

::

  [INFO RSZ-0037] Found 7435 long wires.
  [INFO RSZ-0038] Inserted 61037 buffers in 48429 nets.

The same global route with the channel rows removed, blockages kept, gave
``Inserted 41 buffers in 41 nets``. On the routed top without channel rows, a copy with the
rows added at the end still made the sign-off placement check stop:

::

  RESULT 1 vector::_M_range_check: __n (which is 1461) >= this->size() (which is 1459)
  error legal: check_placement gave no verdict

So the rows give no verdict and cost the repairs, and they were taken out. The 'tool:' row for
the top's placement check stays, with its stand-in, the flow's own ``check_placement``.

**Band above the slices.** The route stage's hold repair put eight buffers on the ``row_grant``
paths of slices 4 to 7, between the slice pins and the row ports' buffers, in the band above
the slices. The floorplan rule counted them as top logic outside the strip
(``FAIL strip: 8 of 18906 cells outside the strip and the row-port band``). A buffer on a row
port's own path belongs in that band, so the rule now takes such buffers beside the port
buffers, and still rejects any other cell there.

The routed top keeps +69.0 ps of setup and +11.0 ps of hold, with no limit miss after its ECO.

Own checks
----------

=========================================  ==================================================
check                                      result
=========================================  ==================================================
flat timing, whole design                  +55.25 ps setup at SS, +9.72 ps hold at FF
flat timing, worst link                    setup +459.49 ps (slices 3 to 4) at SS, hold
                                           +127.32 ps (4 to 3) at FF and +328.62 ps (1 to 2)
                                           at SS
flat clock, ``clk``                        insertion 494.9 ps and skew 62.8 ps at SS, 343.8
                                           and 55.2 ps at FF
floorplan rules                            slice 53.43%, channels 5.076 um, 96 link pins
                                           placed, every rule holds at both levels
SLVT share                                 1.65% slice, 2.94% top, 1.75% flat
scan flush                                 nine chains of 1,663 to 7,857 flops, 0 of 256 bits
                                           wrong in each
four-state reset                           no unknown control in 4,505 cycles, RTL and
                                           netlists of both levels
=========================================  ==================================================

The link paths have wide margins at both corners. Their hold margin comes from the slice's own
repair against the -54 ps budget, and the real pairs, flat, keep 127 ps of it at FF.

Whole sign-off runs
-------------------

Both levels ran the whole sign-off command on these layouts. The slice's first run passed every
check but ``record``, whose figures had moved with the mirrors. Its second run, with
``--record`` and with the link-hold check of the bench (below), gives SIGNOFF OPEN, open only
on its outline goal, and its figures are in ``runs/signoff.csv``. The top's first run failed
``levels`` while the slice's report said FAIL. Its second run, with the top bench's mirror
sweep, gives SIGNOFF OPEN with 25 checks passing, open on its outline goal, its two 'tool:'
items and the slice's open goal (``levels``). The table gives the second run of each level, after the better tests below:
the slice's mutants went from 27/30 and 18/20 to 28/30 and 19/20, and the top's from 27/30 and
16/20 to 29/30 and 17/20.

===========================  =====================================  =====================================
figure                       slice                                  top
===========================  =====================================  =====================================
setup at SS                  +48.4 ps                               +91.3 ps
hold at FF                   +11.7 ps                               +10.5 ps
outline                      63.612 x 367.20 um, 23,358 um2         547.02 x 397.44 um, 217,408 um2
cells                        21,117 synthesized, 25,322 placed      11,803 synthesized, 17,664 placed
power                        54.7 mW on the full-rate run           441.3 mW, each slice at 54.7 mW
static IR drop               0.38% VDD, 0.27% VSS                   4.79% VDD, 5.66% VSS by the
                                                                    command's model ('tool:' row)
mutants, all and control     28/30, 19/20                           29/30, 17/20
coverage, lines, branches    99.6%, 99.5%                           99.7%, 99.6%
bench                        12 runs pass, 500 half-rows a          12 runs pass, 1,000 events a
                             kcycle, latency 6                      kcycle, none lost, 987 edge
                                                                    decisions judged in strip_edge
===========================  =====================================  =====================================

The sign-off command counts cells from its own reading of the netlist, so its figures differ
from the synthesis log's by a few cells a level.

The command's drop model feeds each slice's current into its M5 pins at one height, as in
release 1.0. Our analysis of the same layout spreads it along the pins and gives 1.46% on VDD
and 1.60% on VSS at the top, and 1.84% and 1.87% with the slice's share (``make check-ir-top``
and ``make check-ir-total``).

Mutant survivors
~~~~~~~~~~~~~~~~

- Slice 19 and 97: the reset term and the whole enable of a link register's clock gate. With
  either, an idle link showed its row and word in a different state than the specification
  now gives, which no check read. The interface specification now states that a link holds its
  last transfer between transfers and 0 from a core reset, and the slice bench checks it after
  every edge. Both changes fail the bench.
- Top 26, 28 and 108: the write decode of one mirror entry in one slice. The top bench's edge
  decisions did not visit every tile row of every mirror. The round ``edge_sweep``, run after
  ``edge_windows_differ``, now reads every entry of the fourteen inner mirrors idle and at the
  first edge where a fresh write must be seen, with a decoy transfer of another tile row just
  before each read (8,960 decisions judged, none free). Each of the three faults, planted in a
  copy of the mirror for its one entry and slice, fails it: for 28,
  ``unexpected event slice 2 row 229 half 0 ts 12814 on 00000000 off 00000001``.
- Top 2: slice 3's west mirror flag stuck at 1. At the top every neighbor's initialization pass
  reaches the mirror within the reader's 4,096-cycle quiet time after a core reset, before its
  first row, so the flag cannot change a decision at the top's ports. The slice bench's flag
  round, with a neighbor that holds its pass back, fails the same change.
- Slice 20 and 29, top 97, 102 and 106, slice control 99: the reset synchronizer's test
  inverter, a FIFO gate's reset term, the status snapshot's capture and the activity pointer
  bit, the survivors of release 1.0, with the reasons of run record Scrub steal, scrub bounds
  and status snapshot.
