Runs
====

One row for each run that decided something, with the record that explains it. Timing is at SS
(0.63 V, 100 C) with the constraints' 5% derate and 35 ps of setup uncertainty. Placement runs
have ideal clocks, so hold is not measured there. Overflow is from a trial global route where one
was made. Area is the cells' and macros' area from the Liberty files, or the utilization of the
core.

==================================  =========  ==============  ========  ==========  ======  ========  ===  ===============  ===============================
run                                 level      stage reached   WNS ps    TNS ps      hold    overflow  DRC  area             record
==================================  =========  ==============  ========  ==========  ======  ========  ===  ===============  ===============================
first synthesis, FIFO depth 16      slice      synthesis       +164      0           n/a     n/a       n/a  8,803 um2        synthesis.rst
first synthesis                     top        synthesis       +144      0           n/a     n/a       n/a  2,076 um2        synthesis.rst
synthesis, FIFO depth 20            slice      synthesis       met       0           n/a     n/a       n/a  8,957 um2        synthesis.rst
placement without timing repair     slice      global place    -75.5     -98.2       n/a     n/a       n/a  53.10%           flow_slice_placement.rst
placement with timing repair        slice      global place    +149.6    0           n/a     n/a       n/a  53.10%           flow_slice_placement.rst
placement, 14,083-cell netlist      slice      global place    +116.8    0           n/a     0         n/a  53.06%           flow_slice_placement.rst
placement, first top constraints    top        global place    -279.6    -17,214     n/a     n/a       n/a  547.0 x 324.0 um flow_top_placement.rst
placement, test ports bounded       top        global place    +99.0     0           n/a     0         n/a  547.0 x 324.0 um top_flow_constraints.rst
==================================  =========  ==============  ========  ==========  ======  ========  ===  ===============  ===============================

The synthesis rows come from the synthesis tool's own timing with ideal clocks and no wires. The
reset synchronizer's bypass was rebuilt after a crossings run on the placed slice
(reset_crossing.rst); that run decided an RTL change and has no timing figures.
