Design review
=============

The plan was reviewed before any design work, from the requirements and the plan
alone, by working concrete cases through it. Every finding below came with a
failing case, and the plan was fixed before the RTL was written. Findings made
later, while the design was built, that changed the architecture or its rules
follow as R14 to R16, the cases of a second reading of the plan as R17 to R22,
and the findings of the closure work on the scrubber and the status crossing as
R23 to R25. Release 1.1 adds neighbor tiles across strip edges, which is the fix
that R7 lacked, and R26 to R30 are the findings of the review of its plan.
Release 1.2 adds broadcast writes of the slices' settings as a functional ECO on
the 1.1 layouts, and R31 to R33 are the findings of the review of its plan.
Release 1.3 rebuilds both levels as a production base with spare cell groups and
decap, and R34 to R36 are the findings of the review of its plan. Release 1.4 bounds
the coarse shift as a metal-only fix with the 1.3 spare gates, and R37 to R40 are
the findings of the review of its plan. The table keeps the result.

Bench runs are named by level and run (for example slice ``reset_core``) and
were run in the sign-off command's bench check on the RTL. The scrub and status
monitors run in every round of both benches in the own check
``make check-monitors``. The merge models run with ``make model``, in which each
named faulty variant must fail with its own error. For R31 to R33 the results
come from the release 1.2 run of ``make signoff`` (run record Release 1.2), and
for R34 to R36 from the release 1.3 run (run record Release 1.3 spares and
decap), and for R37 to R40 from the release 1.4 run (run record Release 1.4
metal-only fix) and the bench runs of run record Release 1.4 benches.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Four-phase row handshake: grant at edge 0, capture at 2, grant low at 3,
       strobe seen low at 5, next grant at 6 or 7. Two half-rows per seven
       cycles (0.29 a cycle) against one every two.
     - serious
     - Two-phase grant and strobe with one synchronizer crossing per row. Next
       grant two cycles after capture, capture register released when the
       second half issues, so a row every 4 cycles.
     - slice ``full_rate``: ``half_rows_per_kcycle`` 500 against at least 500,
       passes
   * - R2
     - FIFO of 16 with 13 held and ``sev_ready`` low. A row is granted at
       13 + 2, and while its second half sits in the decision register the rule
       sees 14 + 2 and grants again, which needs entries 16 and 17. The same gap
       lets ``sev_wm`` jump to ``time_now`` before a half-row with an older
       timestamp, which then overtakes at the leaf.
     - serious
     - A row keeps its two-entry reservation, and its timestamp stays the
       watermark floor, until its last half is written or discarded.
     - slice ``reservation`` (a stalled port takes exactly 10 rows and holds 20
       events), top ``backpressure`` (a decided half against a later event from
       another slice), top ``order``, all passing. In the merge models the
       faulty variants ``RESERVE_DECISION``, ``FLOOR_HOLDS_PIPELINE``,
       ``FLOOR_HOLDS_DECISION`` and ``FLOOR_HOLDS_OUTPUT`` fail as expected
   * - R3
     - The event-port buffer sits 20 um from the clock pin and is clocked in
       under 100 ps while slice flops see 460 to 520 ps. Skew exceeds 400 ps
       against 100.
     - serious
     - The top's flops are clocked at slice depth from taps at the slice-pin
       level with matched local trees, and the corner buffer gets a matched
       branch. The clock budget has a row for them.
     - own flat clock check on the final layouts: 458 ps insertion and 58 ps
       skew at SS, 312 ps and 45 ps at FF. Own flat timing: top-to-slice hold
       +64.2 ps at FF. Passing (run record Own checks)
   * - R4
     - Toggle crossing for configuration. After one ring write the toggle is 1,
       a ring reset clears it and the core reloads defaults. After two writes,
       or a write during a core reset, the core misses the value.
     - serious
     - Four-phase request and acknowledge with held data. Each reset clears
       only its own side, a falling request never loads, and every register is
       resent after a core reset before the initialization pass and the first
       grant.
     - slice ``reset_core`` and ``reset_ring`` (odd and even number of writes,
       a write during a core reset), top ``reset_core`` and ``reset_ring`` (ring
       writes during a core reset), all passing
   * - R5
     - Grant toggled at cycle n, core reset at n + 1, strobe 30 ns later. The
       capture rule takes the row with the wrong group into banks that are
       being initialized.
     - serious
     - Capture only with a grant outstanding, drop and count any other strobe.
       After a core reset the synchronized strobe is the baseline and no grant
       goes out until it has been quiet for 4,096 cycles, against the pixel
       die's longest answer of 3,500. ``row_grant`` low in ``test_mode``.
     - slice ``reset_core`` (reset one cycle after a grant, die answering 20,
       100 and 3,000 cycles later), slice ``unsolicited``, top ``reset_core``
       (a grant outstanding on every slice across the reset), all passing
   * - R6
     - Slice 3 holds ts 1,000, ``evt_ready`` is low for 40 ms and ``time_now``
       reaches 41,000. Compared modulo 2^16 the stale head looks later, and a
       new event from an idle slice leaves first.
     - serious
     - Nodes compare ages against ``time_now``, exact below 2^16 ticks. A sticky
       status bit flags an event older than 2^15 ticks, and the interface
       specification states the longest stall.
     - top ``stall`` (short tick, ``evt_ready`` low for 2^15 + 8,000 ticks, then
       traffic on an idle slice), passes. The faulty variant ``COMPARE_AGES``
       of the cycle model fails as expected
   * - R7
     - Column 64 (slice 1, tile 0) active, then an event at column 63 (slice 0,
       tile 15) with its own tiles idle. An unsliced filter passes it and the
       slices drop it. This affects 14 of 128 tile columns.
     - serious
     - Release 1.0 had none, because a copy of both neighbors' edge columns
       seemed outside the planned cell count, and listed the strip-edge rule as
       a known deviation. The built slice has about 14,000 cells against 20,000
       planned, so release 1.1 keeps two mirrors of the neighbors' edge tile
       columns in flip-flops (128 words of 16 bits each), written over four
       links from every write of tile 0 and tile 15. Tiles beyond slices 0 and
       7 stay inactive.
     - top ``strip_edge`` (activity across each of the seven strip edges lets
       the event pass, and activity beyond slices 0 and 7 is never seen; 987
       edge decisions judged), and the slice run ``window``, whose second part
       drives both incoming links as a neighbor and checks both outgoing links
       against the model's writes. Both pass on the 1.1 RTL
   * - R8
     - A gated register's enable is 0 in reset, so its synchronous reset never
       acts and the first decision is X in a four-state run. With the gates'
       test enable held at 1, timing in ``shift`` clocks none of the gated flops
       and their scan hops get no hold repair.
     - serious
     - Reset ORed into every gate's enable, test enable on ``scan_en`` alone.
       The flow's constraints leave ``scan_en`` and ``test_mode`` free, and only
       the sign-off modes fix them.
     - own four-state reset run with no ring write, passing on RTL and
       netlists of both levels. Sign-off hold in ``shift`` at the fast corner
       passes in the slice's whole run and in the top's timing run
   * - R9
     - At full rate the activity banks are busy every edge, so the scrubber
       never gets a slot. An entry rewritten to exactly expired wraps after
       ``16 - period`` coarse ticks, one tick at period 15.
     - serious
     - Period capped at 14. Refractory scrub on the three pairs a row leaves
       free, activity write-back rewrites expired words, and the configuration
       bounds the pass against the coarse tick. Initialization writes every
       entry. The first fix also stole one slot in 256 after an interval
       without progress, which R19 made unnecessary and R23 removed.
     - slice ``scrub`` (period 14 and a write of 15 under traffic on other
       rows, one pixel at t and t + 17 ticks, a tile row silent for over 2^16
       ticks with a short tick), top ``scrub`` (two slices at full rate), and
       the scrub monitor in every round, passing
   * - R10
     - 33 mW a slice over 62 x 315 um is 1.7 W/mm2. With one feed point a bump
       the top alone drops about 2.7%, against 2.5% for both levels.
     - minor
     - Static IR split as 0.5% slice and 2.0% top. Each bump is modelled as
       feed points spread over its pad, bumps at most 50 um apart on each rail.
     - top static IR per rail with pad-area feed points, M8 and M9 straps
       2 um wide every 12.5 um and an M6 pair below the slices' top edge: own
       analysis with the slice current spread along its pins 1.80% VDD and
       1.52% VSS, 2.23% and 1.93% with the slice's share, passing; the sign-off
       check stays open, as the command injects each slice's power at one
       point of its supply pins (run record Top grid and static drop, and the
       pending list)
   * - R11
     - M7 is vertical in the technology LEF, so a horizontal trunk there runs
       the wrong way.
     - minor
     - Trunk on M6, vertical drops on M7 and M5.
     - routed trunk on M6 with drops on M5 and M7, passing (run record Top
       clock tree and routing)
   * - R12
     - Claim: insertion delay consumes the 590 ps and 470 ps port budgets.
     - rejected
     - Sign-off counts port budgets from the mean clock arrival at the port
       registers, which must sit within 5% of the period of their mean.
     - top sign-off timing of ``evt_*`` and ``row_grant*`` at SS from the mean
       clock arrival, passing in the top's timing run
   * - R13
     - Claim: the 10 ns ring budget fails in ``shift``.
     - rejected
     - The ring budget binds in ``func``. In ``shift`` the ring data ports reach
       only scan muxes held by case analysis, and the team sets those delays.
     - sign-off timing in ``shift`` at both levels, passing (slice whole run,
       top timing run)
   * - R14
     - Crossings check on the placed slice in ``func``, ``test_mode`` held at 0.
       The raw ``ring_rst_n`` reaches a clock gate's enable in the ring node
       and 2,574 more pins. Synthesis built the bypass mux
       ``test_mode ? rst_in_n : stage_second`` free of glitches, with the
       consensus term ``rst_in_n | stage_second`` that a held ``test_mode``
       does not cut, so a raw reset release reaches every register unsynchronized.
     - serious
     - The bypass is built from an inverter and an OA22 of the kit in the
       synchronizer's wrapper, which synthesis keeps. The timer then finds the
       raw reset only at the two synchronizer flops and at the cut bypass input.
     - sign-off crossings check, passing in the slice's whole run (run record
       Raw reset past the test-mode bypass)
   * - R15
     - ``REFRACTORY`` 0x009E (period 14, shift 9) written during a core reset.
       The first load after the reset carries the values held from before it,
       and the write lands about 100 cycles later, inside the 256-cycle
       initialization pass. Part of the map is left expired under period 8 and
       shift 7, and the first rows after the quiet time lose pixels that never
       fired (row 77, half 1, column 34 OFF).
     - serious
     - The initialization pass restarts from entry 0 whenever ``REFRACTORY`` or
       ``ACTIVITY_WINDOW`` changes while it runs, and the first grant waits for
       its end.
     - slice ``scrub``, slice ``reset_ring`` (a write during a core reset), top
       ``scrub``, all passing
   * - R16
     - Ring reset in mid-traffic, then the registers rewritten one by one with
       the core running. The first write sends the reset values of the
       registers not yet rewritten, the scrubber rewrites ages and tile words
       under them until the later writes land, and afterwards a pixel at
       column 43 passes that the reference model drops. A change of
       ``REFRACTORY`` or a larger window in RUN leaves the maps in the old units
       in the same way.
     - minor
     - None in the design, because the wrong decisions last at most 16 coarse
       ticks (or the difference of the windows) and software has an exact
       sequence. The interface specification has software write the filter
       settings inside a core reset, after a ring reset and for every filter
       change, and states the transient of a change made in RUN.
     - slice ``reset_ring`` (rewrites inside a core reset), passing. The
       change in RUN is now handled by R21
   * - R17
     - Core reset pulsed for 10 ns, shorter than a ring clock period, with every
       ready level high. If the ring node resent only on seeing a level fall, it
       could miss the pulse and the core would wait for its registers forever.
     - serious
     - None needed. The core side's loaded flag is low from the reset until the
       first load after it, and the ring side starts a crossing whenever that
       flag is low, so a reset of any length is followed by a resend. A ring
       reset alone leaves the flag high and sends nothing.
     - slice ``reset_core`` (three 10 ns pulses at different ring clock phases)
       and slice ``reset_ring`` (loaded settings kept), passing
   * - R18
     - One group with one row. The die lowers ``row_req`` with the strobe, the
       request is still seen high two edges later, and the group is granted
       again with no row to send. Without an answer every group stops.
     - serious
     - The die answers every grant transition, including the falls in a core
       reset, with an empty row when it has none. The interface specification
       now states how long after a request falls a grant can still come.
     - slice ``unsolicited`` (48 lone-row rounds with the request dropped at
       the answer, then a row of another group), passing
   * - R19
     - Every group requesting at full rate with every ``row_sel`` 0. Both halves
       of a row used one refractory pair and every half-row held the activity
       banks, so the scrubber had no free slot and its steal took one slot in
       256.
     - serious
     - The halves of a row use pairs ``{row[0], half}`` at ``row[8:1]``, and a
       row reads and writes the activity banks once, its second half taking
       forwarded window flags. Every row leaves each bank a free slot, so the
       steal never fires.
     - slice ``full_rate``: ``half_rows_per_kcycle_worst`` 494 on the RTL
       before the fix, 500 after it over a 20,000-cycle window
   * - R20
     - Refractory period 14 with a coarse tick that lets a scrub pass take 1.2
       ticks. A rewrite just before a tick boundary lets the age wrap before the
       next rewrite, and a valid event is dropped.
     - serious
     - Already in the interface specification: the bound counts ``15 - period``
       whole ticks (see the note on R9 below).
     - slice ``scrub``: period 4 at the bound's smallest tick, the busy pair's
       pixels silent for 16 to 19 coarse ticks, then period 14 at the smallest
       tick of the bound after R23 (1,792 cycles, coarse shift 0; 1,791 is
       refused), rows at full rate on the probe's pair and the probe silent
       for 16 coarse ticks (34,724 cycles), passing
   * - R21
     - ``REFRACTORY`` raised from 4 to 10 in RUN. Ages kept at exactly expired
       under 4 now look recent, and valid events of silent pixels are dropped
       for up to six coarse ticks. A larger window and a new coarse shift fail
       in the same way.
     - serious
     - A changed filter setting holds the grants, lets the granted rows finish
       under the old settings, and runs the initialization pass under the new
       ones. The filters then start with no earlier event.
     - slice ``filters`` (period, window and shift changed in RUN, and the same
       values written again), failing on the RTL before the fix and passing
       after it
   * - R22
     - Period 10 and an isolated pixel that passes the refractory check and
       fails the activity check, then fires again one coarse tick later. The
       RTL, the model and the specification could each decide whether its age
       was updated.
     - minor
     - None in the design. The specification states that both filters check in
       parallel and that an age is updated when its event passes the
       refractory check alone.
     - slice ``filters`` (the second event is dropped by the refractory
       filter), passing

   * - R23
     - Since R19 every row leaves each refractory pair and the activity banks a
       write slot, and rows are captured at least 4 cycles apart. No legal
       traffic then leaves a scrub pointer still for 512 cycles, so the slot
       steal never fires, and its mutants survive every bench.
     - minor
     - The steal and the ``SCRUB_INTERVAL`` register that set it were removed
       as dead logic (0x03 is now an unknown address). The interface
       specification states the pointers' order and their step bound of 7
       cycles in RUN, and the bounds on the tick follow from 256 x 7 = 1,792
       and 2 x (128 x 7 + 1) = 1,794 cycles.
     - scrub monitor in every round of both benches (``make check-monitors``):
       worst steps 7 and 7 cycles, passes within the bound; slice ``smoke``,
       ``ring`` and top ``ring`` read 0x03 as 0, passing
   * - R24
     - A mutant that loads the status snapshot for as long as the request is
       high survives at both levels. The specification bounded only the age of
       a read, so a fresher snapshot is as legal as the planned one.
     - minor
     - None in the design. The interface specification now states that the
       snapshot is taken at the core edge at which the request rises and held
       for the round, so that all status registers of a node come from one
       edge. That edge is not visible at the ports.
     - status monitor in every round of both benches (``make
       check-monitors``), passing, and rejecting a crossing whose snapshot
       loads while requested; top ``workload`` reads ``EVENTS_OUT`` ten times
       while it counts, each within the 10-cycle age bound
   * - R25
     - No check measured a scrub pass, so a slowed scrubber would pass every
       bench until an entry aliased, which needs a long run at the bound.
     - minor
     - The scrub monitor checks in RUN every pointer step against its bound,
       the order of the pointers, the skip of visited entries, and every full
       pass against the bound for the settings in force.
     - ``make check-monitors`` passing, and ``make check-scrub-monitor-fail``
       rejecting pair pointers that move at every other write, an activity
       pointer that steps by five and visited flags that clear in RUN
   * - R26
     - Slice 2 runs ``ACTIVITY_WINDOW`` 100 beside slice 3 at 2,000. Slice 2
       scrubs its silent tile-15 words to ``ts - 100`` at least every 1,794
       cycles, so slice 3 sees them about 103 ticks old or less, inside its own
       window, and passes every isolated tile-0 event. With a window of 0 in
       slice 2 its whole edge column looks active to both neighbors.
     - serious
     - The interface specification requires the same filter settings in every
       slice and leaves an edge decision between slices with different windows
       free. The integration notes tell software so.
     - top ``edge_windows_differ`` (slices 0 to 2 at 120 and 3 to 7 at 300,
       whose edge 2-3 decisions are not judged, then the same rows with equal
       windows judged exactly), passes with 273 decisions judged and 28 free.
       A copy of the bench that judges the unequal edge fails in slice 3
   * - R27
     - A window raised from 1,000 to 2,000 in RUN. The last slice to load it
       can finish granted rows under the old settings for up to 3,500 cycles
       before its 256-cycle pass, while its neighbor on the new window reads
       the old words. Silent tiles then read active for about 3,760 cycles
       after the ring write has landed, and a bench that judges edge decisions
       from that point fails.
     - minor
     - The free interval runs from the earlier of the two slices' loads to
       three edges after the later of their passes has ended, and
       ``STATUS_STATE[1]`` shows software when every pass has ended.
     - top ``edge_settings`` (a window raised from 150 to 400 under edge
       traffic while slice 4 holds a grant for 1,200 cycles, judged outside
       the free interval only, its end read from ``STATUS_STATE[1]``), passes
       with 291 decisions judged and 295 free. A copy of the bench that ends
       the interval when the ring write returns fails in slices 3 and 5
   * - R28
     - The mirrors' flops, 256 clock gates, the read multiplexers and their
       decode add about 2,050 um2 of cells to the slice's 2,303 um2. At 53%
       the slice needs about 23,600 um2 and the die about 220,000 um2, against
       outline goals of 19,237 and 181,961 um2 derived from release 1.0's
       netlist. The 28 um channel between the activity banks holds 1,331 um2
       against about 3,900 um2 needed. The plan also gave the block 175,000 to
       190,000 cells, where its own figures add up to 171,000 to 188,000.
     - serious
     - Utilization (53%) and channels (at most 10 um) stay. The outline goals
       are derived again by the same rule from the 1.1 netlist at its RTL
       freeze and replace those of 1.0. The mirrors get a floorplan region of
       their own next to the bottom logic band, and one flag a side stands in
       for a valid bit an entry.
     - own floorplan check on 1.1: slice 53.43% used, channels 5.076 um,
       passes. The goals derived again from the 1.1 netlist are 23,359 um2
       and 217,408 um2, and the whole runs of release 1.1 pass them with
       ``die_area_um2`` of 23,358 um2 (63.612 x 367.20 um) and 217,408 um2
       (547.02 x 397.44 um) (run record Release 1.1 closure)
   * - R29
     - Slices 3 and 4 split at the clock tree's root, with about 135 ps of top
       tree and 200 ps of slice tree a side at SS. The 5% OCV on both is about
       34 ps, of which the slice's own run derates about 10 ps. A hold fix
       against the 30 ps pin skew alone leaves about -24 ps flat at SS and
       -15 ps at FF on the link.
     - minor
     - The hold budget at a link's input register is the pin skew, the hold
       uncertainty and the OCV on the unshared clock paths, less what the
       slice's own run already derates. The worst pair is checked flat at FF
       and SS.
     - own flat timing, each pair and direction on its own: worst link hold
       +127.32 ps at FF (slices 4 to 3) and +328.62 ps at SS (1 to 2), worst
       link setup +459.49 ps at SS (3 to 4), all 28 pass
   * - R30
     - At the activity banks' height both slice edges are SRAM (x 1.08 to
       17.80 um and 45.81 to 62.53 um), which blocks M1 to M4, and M5 carries
       vertical power. The pin script placed M3 pins on the top and bottom
       edges only, and the pin-side check in CI rejected any other side.
     - minor
     - The link pins sit on the left and right edges at the ends of the bottom
       logic band, on M4, each level with its partner across the channel. The
       pin script and the floorplan rule check take those edges for the link
       ports alone.
     - floorplan rule check on 1.1, passes with 96 link pins placed. Its bad
       input, a link pin moved off its side (``make
       check-floorplan-links-fail``), fails with ``FAIL link_pins: 96 link
       pins, 1 misplaced``
   * - R31
     - Aliases that read back their register. A read of 0x40 at hop count 0
       returns ``CONTROL`` instead of 0, so every data bit of the ring output
       changes its function. Copying the changed cones by register name then
       replaces each output bit's whole fan-in (the forward path, the hop count
       decrement and the read select), about 48 to 58 cells a slice against
       the 40 planned.
     - serious
     - The aliases are write-only and read 0 like an unknown address, so the
       read path does not change. The changed logic is the three write
       enables, the alias decode and the period rule. The replaced cone is
       counted in the 1.1 netlist before the ECO runs, and the target is at
       most 40 cells added a slice, or that count if it is larger.
     - slice ECO whole run: ``cells_added`` 38 against the target of 40
       (the copy replaces 32 gates of the 1.1 netlist). The ``alias_read``
       rounds of both benches pass (each alias reads 0, in the top bench at
       slices 0 and 7 and at the top's node)
   * - R32
     - The 1.1 slice is filled, so the new cells need the sites of removed
       fill cells, which a ``[frozen]`` placement item counts as removed start
       cells. At the top the slice instances change inside, so a base-layer
       comparison that reaches into them differs in up to 320 places.
     - minor
     - The frozen check leaves fill cells out of its placement comparison, so
       the slice lists only the 32 removed gates of the replaced cone as
       exceptions, with their reason. The top keeps its netlist, placement,
       clock tree, pins, pin order, outline, ports and wires, and its base
       layers as long as the check counts the top's own cells only.
     - ``frozen`` of both ECO whole runs: the slice passes 7 items with the
       32 gates excepted and fill left out, the top 25 items with no change,
       base layers and the wires of M1 to M9 and V1 to V8 included. The
       check counts the top's own cells only.
   * - R33
     - A broadcast of ``ACTIVITY_WINDOW`` from 1,000 to 2,000, with
       ``ring_rst_n`` falling after slices 0 and 1 have loaded it and before
       slice 2 raises its request. Slices 2 to 7 keep 1,000 until software
       rewrites the registers after the reset, so neither the 17-cycle spread
       of the loads nor the end of the free interval holds.
     - minor
     - None in the design. The interface specification states that a ring
       reset can split a broadcast's loads, and that the free interval then
       ends three edges after the last pass that the rewrite starts.
     - top ``reset_ring``, round ``broadcast_ring_cut``, passes: the reset
       falls between slice 1's and slice 2's load, and edge decisions are
       judged only after the rewrite's last pass. The interface
       specification, section Broadcasts and resets, states the rule.
   * - R34
     - A spare flop with its clock tied low is a register that no clock
       reaches. With 14 groups in a slice, timing's register clock check
       reports 14 unclocked register pins, so the whole run's constraint
       check and CI's early run on the placed slice fail, and the top fails
       on its own groups. The floorplan rule's chain cover reads N of N + 14
       scan flops on the chains, the scan flush bench fails its chain count,
       and the flat clock check finds about 125 registers that neither clock
       reaches. A group made after the stitching has its flop on no chain.
     - serious
     - The spare flop is clocked by ``clk`` and takes ``scan_en``, so it is a
       sink of the clock tree and the stitching chains it. Only its data
       input is tied low. The groups are made between the two global
       placements, before the stitching.
     - CI's floorplan and scan rule check on the placed slice
       (PASS chain_cover: 7550 of 7550 scan flops on the chains, each once) and its early run
       (SIGNOFF PARTIAL, all five checks that it runs passing, the constraint checks among them) pass with the groups in. The top's
       early run reads its synthesized netlist, which has no groups, so the
       top's groups are judged by its whole run
       (0 register clock pins have no clock). The scan flush count
       equals the netlist's scan flop count at both levels (``make
       check-scan-flush`` in the own checks: the chains hold all 7,550 scan flops of the slice and all 64,648 of the top with its slices)
   * - R35
     - The floorplan rule counts every cell but the spacers, against 52.5 to
       53.5% for the routed slice, which stood at 53.43% of its 22,432 um2
       core in release 1.2, 15.7 um2 below the top. A group takes about
       1.46 um2, so 14 to 27 groups a slice add 0.09 to 0.18 points (53.52 to
       53.61%), and the outline cannot grow on the 2.16 um grid.
     - minor
     - The rule judges the function's cells, taps and SRAMs, leaving the
       spare groups out by name as at the freeze that set the outline, and
       prints the figure with the spare groups beside it.
     - floorplan rule on the placed slice (``make flow-check``:
       51.75% without the groups, 51.88% with them) and on the routed slice
       (``make check-floorplan-final``:
       53.36% and 53.50%), both figures in its
       report. Its bad input, a copy with buffers added outside the groups
       up to 54% of the core (``make check-floorplan-utilization-fail``):
       rejected, 54.00% without the groups
   * - R36
     - Groups kept out of the mirror regions leave a site at a region's outer
       edge, halfway up, 28.6 um from the nearest group. The top's row-port
       band and the rows in the channels lie 184 to 369 um from any group in
       the strip, where the strip rule admits no other cell.
     - minor
     - Each mirror region takes two groups, which join the region's group.
       The 25 um spread holds over the sites where the level's logic may
       stand, so the top's row-port band and the rows that the finish stage
       adds beside the slices are left out and listed.
     - spread figure, the largest distance from a site to a group, in each
       level's run record (run record Release 1.3 spares and decap): slice
       24.46 um, top 24.85 um. The floorplan rule's
       ``spare_spread`` item holds both routed levels to 25 um, and its bad
       input, every group stacked on group 00 (``make
       check-floorplan-spare-spread-fail``):
       rejected, 295.50 um
   * - R37
     - The fix adds a spare-gate input to ring data bit 7, a net that already
       reaches the three registers, the forward register and the read
       multiplexer, and it moves the D pins of ``REFRACTORY`` bits 5 and 4.
       Stripping the whole wiring of every net whose pins changed deletes what
       those nets carry on M1 or M4, so the held layers change, and holding
       other nets only where the router moved them contradicts a count of
       rerouted nets.
     - serious
     - No shape on a held layer is stripped. A changed net whose 1.3 wiring
       lies on M2 and M3 alone is routed again whole there. A changed net with
       wiring on a held layer keeps all of it, and its new pins are routed on M2
       and M3 to its nearest old pin as a branch, with the old wiring held, and
       spliced into its 1.3 entry. Every other net is held as fixed wiring from
       the start, and the stage counts the rerouted nets.
     - ECO stage: 17 changed nets, five of them (ring data bits 4 to 7 and the
       ring reset term) joined as branches with their M4 and M5 wiring kept,
       and the shape comparison of each changed net before and after reads 0
       held-layer changes. The frozen check of ``evr_slice_eco`` reads 0
       changes on M4, V4 and M5 and ``nets_rerouted`` = 17, the changed nets
       alone. Its M1 item counts each new or removed V1 as an M1 change and
       stays open under a 'tool:' row; the flat merged M1 of the 1.4 GDS equals
       1.3's (``make eco-masks``)
   * - R38
     - A tie cell beside the gate that it ties can reach it by an M1 jog with
       no V1, and the router may add M1 patches at pins. Cutting such a tie
       needs an M1 change, so the number of gates near the slice node that V1
       to M3 can free is not known from the plan.
     - serious
     - Before choosing gates, the stage reads by query the layers of the tie
       net at every candidate input and whether a V1 of the tie reaches the
       pin, and the layers of each tapped net. It takes only gates and taps
       that V1 to M3 can reach, and stops if fewer qualify than the fix needs.
     - ECO stage report: groups ``spare_10``, ``spare_17`` and ``spare_16`` at
       8.4, 13.0 and 28.6 um from the cone, each with 12 gates, all 12 with
       every tie on V1 to M3 and reached by a V1. Seven gates of ``spare_10``
       are used. The frozen check's M1 item: see R37
   * - R39
     - The ECO's start is the 1.3 base as ``make signoff`` rebuilds it, and the
       frozen check compares the patched slice with that rebuild. If a tool
       update or an unrepeatable step changes the rebuild, every frozen item
       still passes and the 1.4 GDS needs new base masks against the released
       part.
     - serious
     - Digests of the released 1.3 layouts of both levels (placement, pins,
       routing by layer, GDS shapes by layer and cell placements, without
       dates) are committed with the script that makes them. The ECO stage
       compares the rebuilt base with them first and stops on any difference.
     - ``make eco-base-check`` in the release run of 1.4: all 467 items equal.
       A slice copy with one cell moved a site (``make eco-base-check-fail``):
       rejected on its placement and GDS instance items (run record Release 1.4
       base digests)
   * - R40
     - A rule that every new round fails on the unpatched 1.3 RTL cannot hold:
       writes of 0 to 12, and the same low byte written to
       ``ACTIVITY_WINDOW`` and ``CONTROL``, store as written on both.
     - minor
     - The rounds on the bound are each seen to fail on 1.3, and the other two
       pass on both and guard the decode against a clamp that is too wide.
     - ``make eco-bench-base``: slice and top ``shift_clamp``,
       ``shift_period_clamp``, ``shift_broadcast``, ``shift_no_pass``,
       ``shift_core_reset``, ``shift_core_release`` and
       ``shift_ring_release`` fail on the 1.3 RTL, ``shift_below_bound`` and
       ``shift_other_registers`` pass; all nine pass on the patched RTL. Mutant
       scores of the patched RTL: slice 28/30 and 20/20, top 29/30 and 19/20,
       as in 1.3

Writing the interface specification refined three of the fixes without changing
the architecture:

- R9: the rewrite of an entry can fall just before a coarse tick, so the scrub
  bound counts ``15 - period`` whole ticks rather than ``16 - period``.
- R5: a core reset returns every grant line to 0, and a line that was 1 falls.
  The pixel die answers that fall like any grant, and the quiet time drops the
  answer and counts it.
- R27: ``STATUS_STATE[1]`` falls when a slice's pass starts, not when the new
  value loads, so the specification states when a read of 1 marks the end of
  the free interval.
