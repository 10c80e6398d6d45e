Runs
====

One row for each run that decided something, with the record that explains it. Timing is at SS
(0.63 V, 100 C) with the constraints' 5% derate and 35 ps of setup uncertainty. Placement runs
have ideal clocks, so hold is not measured there. Overflow is from a trial global route where one
was made. Area is the cells' and macros' area from the Liberty files, or the utilization of the
core.

==================================  =====  ==============  ======  =======  =====  ========  ====  ================  ========================
run                                 level  stage reached   WNS ps  TNS ps   hold   overflow  DRC   area              record
==================================  =====  ==============  ======  =======  =====  ========  ====  ================  ========================
first synthesis, FIFO depth 16      slice  synthesis       +164    0        n/a    n/a       n/a   8,803 um2         synthesis.rst
first synthesis                     top    synthesis       +144    0        n/a    n/a       n/a   2,076 um2         synthesis.rst
synthesis, FIFO depth 20            slice  synthesis       met     0        n/a    n/a       n/a   8,957 um2         synthesis.rst
placement without timing repair     slice  global place    -75.5   -98.2    n/a    n/a       n/a   53.10%            flow_slice_placement.rst
placement with timing repair        slice  global place    +149.6  0        n/a    n/a       n/a   53.10%            flow_slice_placement.rst
placement, 14,083-cell netlist      slice  global place    +116.8  0        n/a    0         n/a   53.06%            flow_slice_placement.rst
placement, first top constraints    top    global place    -279.6  -17,214  n/a    n/a       n/a   547.0 x 324.0 um  flow_top_placement.rst
placement, test ports bounded       top    global place    +99.0   0        n/a    0         n/a   547.0 x 324.0 um  top_flow_constraints.rst
clock tree, SLVT tree, gate copies  slice  clock tree      +84.9   0        +9.8   n/a       n/a   54.1%             flow_slice_backend.rst
route, abutting activity SRAMs      slice  detailed route  +135.6  0        +10.6  0         4     53.9%             flow_slice_backend.rst
route, 1 um under every SRAM        slice  detailed route  +116.5  0        +8.1   0         0     53.9%             flow_slice_backend.rst
sign-off, abutting activity SRAMs   slice  sign-off        +136.9  0        +9.4   0         4     53.9%             flow_slice_backend.rst
sign-off, SRAM gaps, hold 15 ps     slice  sign-off        +141.8  0        +7.3   0         0     54.0%             flow_slice_backend.rst
sign-off, routed outline, ECO       slice  sign-off        +110.8  0        +14.1  0         0     53.37%            flow_slice_backend.rst
clock tree, one builder call        top    clock tree      +47.9   0        +10.0  n/a       n/a   547.0 x 324.0 um  top_clock_and_route.rst
clock tree, gated nets first        top    global route    +120.8  0        +11.2  0         n/a   547.0 x 324.0 um  top_clock_and_route.rst
route, taps matched on routes       top    GDS             +131.4  0        +10.8  0         0     547.0 x 324.0 um  top_clock_and_route.rst
sign-off, no row port buffers       top    sign-off        +145.1  0        +10.4  0         0     547.0 x 324.0 um  top_clock_and_route.rst
route, row and ring port buffers    top    GDS             +124.6  0        +10.9  0         0     547.0 x 330.5 um  top_clock_and_route.rst
whole sign-off, DRC unfinished      top    sign-off        +142.0  0        +9.7   0         open  547.0 x 330.5 um  top_clock_and_route.rst
whole sign-off, review-case RTL     slice  sign-off        +109.9  0        +13.0  0         0     53.07%            review_cases.rst
whole sign-off, slices at 0 mW      top    sign-off        +144.4  0        +7.5   0         0     547.0 x 332.6 um  top_grid_and_drop.rst
whole sign-off, 2 um M8 and M9      top    sign-off        +144.4  0        +7.5   0         0     547.0 x 332.6 um  top_grid_and_drop.rst
make signoff, fresh clone           both   sign-off        +109.9  0        +13.0  0         0     53.07%            top_grid_and_drop.rst
whole sign-off, no scrub steal      slice  sign-off        +131.5  0        +10.2  0         0     52.90%            scrub_and_status.rst
drop analysis, shorter slices       top    sign-off        +99.3   0        +9.7   0         n/a   547.0 x 330.5 um  top_grid_and_drop.rst
make signoff, release 1.0           both   sign-off        +100.4  0        +9.2   0         0     547.0 x 330.5 um  release.rst
1.1, link budgets 800 ps            slice  GDS             +7.3    0        -4.5   0         0     n/a               release_1_1_first_pass.rst
1.1, link budgets 700 ps            slice  GDS             +46.6   0        +11.4  0         0     54.56%            release_1_1_first_pass.rst
1.1, channel rows                   top    global route    -54.6   n/a      +3.8   0         n/a   547.0 x 397.4 um  release_1_1_first_pass.rst
1.1, scan kept behind one gate      slice  GDS             +30.5   0        +12.1  0         0     53.29%            release_1_1_first_pass.rst
1.1, link port register ungated     slice  GDS             +42.0   0        +12.1  0         0     53.43%            release_1_1_first_pass.rst
1.1, no channel rows                top    GDS             +69.0   0        +11.0  0         0     547.0 x 397.4 um  release_1_1_first_pass.rst
1.1, whole sign-off, --record       slice  sign-off        +48.4   0        +11.7  0         0     53.43%            release_1_1_first_pass.rst
1.1, whole sign-off, mirror sweep   top    sign-off        +91.3   0        +10.5  0         0     547.0 x 397.4 um  release_1_1_first_pass.rst
1.1 closure, new limits             slice  sign-off        +48.4   0        +11.7  0         0     53.43%            release_1_1_closure.rst
1.1 closure, rows and 740 ps bound  top    sign-off        +119.2  0        +12.7  0         0     547.0 x 397.4 um  release_1_1_closure.rst
make signoff, release 1.1           both   sign-off        +119.2  0        +12.7  0         0     547.0 x 397.4 um  release_1_1_closure.rst
1.2 ECO, alias term in each enable  slice  GDS             +49.7   0        +12.1  0         0     53.43%            release_1_2_eco.rst
1.2 ECO, whole sign-off             slice  sign-off        +48.4   0        +11.7  0         0     53.43%            release_1_2_eco.rst
1.2 ECO, whole sign-off             top    sign-off        +119.2  0        +12.7  0         0     547.0 x 397.4 um  release_1_2_eco.rst
make signoff, release 1.2           both   sign-off        +119.2  0        +12.7  0         0     547.0 x 397.4 um  release_1_2.rst
tests for surviving mutants         both   bench           n/a     n/a      n/a    n/a       n/a   n/a               mutant_survivors.rst
1.3, first whole run                slice  sign-off        +85.0   0        +13.8  0         0     53.19%            release_1_3.rst
make signoff, release 1.3           both   sign-off        +116.9  0        +11.8  0         0     547.0 x 397.4 um  release_1_3.rst
1.4 benches, shift bound            both   bench           n/a     n/a      n/a    n/a       n/a   n/a               release_1_4_bench.rst
1.4 fix, development                slice  sign-off        +64.7   0        +12.3  0         0     53.50%            release_1_4.rst
make signoff, release 1.4, first    both   sign-off        +116.9  0        +11.8  0         0     547.0 x 397.4 um  release_1_4.rst
make signoff, release 1.4           both   sign-off        +116.9  0        +11.8  0         0     547.0 x 397.4 um  release_1_4.rst
1.5 init pass, first form           slice  bench           n/a     n/a      n/a    n/a       n/a   n/a               release_1_5.rst
1.5 development, whole run          slice  sign-off        +48.5   0        +13.5  0         0     53.43%            release_1_5.rst
1.5 development, stale placement    top    sign-off        +134.3  0        +6.8   0         0     547.0 x 397.4 um  release_1_5.rst
make signoff, release 1.5           both   sign-off        +138.3  0        +11.4  0         0     547.0 x 397.4 um  release_1_5.rst
==================================  =====  ==============  ======  =======  =====  ========  ====  ================  ========================

The synthesis rows come from the synthesis tool's own timing with ideal clocks and no wires. The
reset synchronizer's bypass was rebuilt after a crossings run on the placed slice
(reset_crossing.rst); that run decided an RTL change and has no timing figures.

From the clock tree on, clocks are propagated and hold is taken at FF. The clock tree row is
timed on placement estimates, the route rows on extracted wires. Their DRC column counts the
router's markers, and sign-off's KLayout deck found none in the slice.

The first whole run of the top (DRC unfinished) is described in its record. The last four rows
come from a rebuild of both levels from a clean checkout. Their DRC column is the sign-off deck's
count outside the rule classes that stock blocks break too. The top's run with the slices at
0 mW had no slice run to read its power from, so its power and drop figures do not count. The
``make signoff`` row gives the slice's timing; the top's in the same run is +144.4 ps and +7.5 ps,
and its figures equal those of the runs above it.

The last three rows come from the RTL without the scrub steal. The slice's whole run there
failed only its record check, as its figures had moved from the recorded ones. The top's row is a
run of every check but DRC, bench, mutants and coverage, and the drop analyses that followed it
led to the new M6 offset. The release row gives the top's timing; the slice's in the same run is
+131.5 ps and +10.2 ps.

The three closure rows are described in their record. The top's closure run took the slice's
run from another build, which did not match the slice's rewritten GDS, so its power, drop and
levels figures do not count there. The release row gives the top's timing; the slice's in the
same run is +48.4 ps and +11.7 ps.

The release 1.2 rows are the ECO of the 1.1 layouts. Its first row is the ECO stage with the
first form of the RTL patch (46 cells added), timed in the slice's one-corner views; the whole
runs that follow it are of the final form (38 cells), made in the development build before the
release run, and failed only their record checks, the top also its levels check (the slice run
it found had failed its record check) and its 'tool:' drop item. The release row gives the top's
timing; the slice's ECO in the same run is +48.4 ps and +11.7 ps.

The row of tests for the surviving mutants records bench work on the folded RTL and has no
layout figures. The release 1.3 rows are the rebuild of both levels with spare groups and decap.
The first whole run of the rebuilt slice, in the development build, failed its static drop
(0.68%) and its record check alone. The release row gives the top's timing; the slice's in the
same run is +64.7 ps and +12.3 ps.

The release 1.4 rows are the metal-only fix of the 1.3 slice. The bench row records the shift
rounds on the patched and the 1.3 RTL and has no layout figures. The development row is the
fixed slice's run of every check but the function group, which failed the frozen check's M1
item alone once the patch's comment was mended. The first release run's own checks on the 1.4
layouts failed on two settings of their own (the top's floorplan rules read the slice's list of
spare gates in use, and the top's drop was judged against the DEF instead of the database that
its run read), and the top's levels item failed with the slice's open row. The release row
gives the top's timing; the fixed slice's in the same run is +64.7 ps and +12.3 ps, with 0 cells
added, removed, resized or moved and 17 nets rerouted.
