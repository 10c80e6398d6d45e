Release 1.3 open items read again
=================================

Release 1.3 left two figures untraced: the clock insertion at SS grew by 27 ps (run record
Release 1.3 spares and decap), and the top's shift hold read back 0.9 ps above sign-off's (run
record Hand-off views). We traced both without changing the design. The 1.3 figures come from
the release run of ``09e8dae`` and its build folder, which we read in place and did not rebuild.
The 1.2 figures come from a rebuild of release 1.2 described below.

Clock insertion at SS
---------------------

What was run
~~~~~~~~~~~~

- Release 1.2 was rebuilt in a fresh clone of ``60dd989`` with an empty build folder, by ``make
  slice-final top-final top-views FLOW_THREADS=4 STEP_THREADS=4`` (about 5 minutes) and then
  ``make check-flat-clock``. The check repeated release 1.2's figures (496.6 and 345.3 ps
  of insertion, 63.7 and 55.5 ps of skew at SS and FF), so the rebuilt layouts stand for the
  released ones.
- On both builds we opened the flat design as the flat clock check reads it (same netlists,
  extraction and constraints, one corner, derates off). The session reported the launch clock
  path of the latest flops and the late arrival at every slice pin, clock buffer and register.
- On the placed slices of both releases we ran the router's clock tree builder alone, with the
  settings of the slice's clock tree stage. On the 1.3 placement it also ran with the 21 spare
  flops taken off ``clk``, and then 21 times with a single spare flop left on it.

The two checks name different flops:

.. code-block:: text

   PASS insertion_clk: slow clk 496.6 ps at u_slice_3/u_event_fifo.g_entry[16].entry[82]$_SDFF_PP0_/CLK, limit 595 ps
   PASS insertion_clk: slow clk 523.5 ps at u_slice_3/u_activity.newest[7]$_SDFF_PP0_/CLK, limit 595 ps

The first line is the 1.2 rebuild's, the second the 1.3 release run's. Both flops are in slice 3,
whose pin is the latest of the eight in both releases. The 1.2 flop is a FIFO entry behind its
entry's clock gate. The 1.3 flop is an ungated activity flop on two leaf buffers in series
(``clkbuf_leaf_39_clk`` with 5 loads, then ``clkbuf_leaf_99_clk`` with 41).

Path by stage
~~~~~~~~~~~~~

Delays at SS in ps, from the flat sessions of the 1.2 rebuild and the 1.3 release run. Each wire
is counted with the cell that it feeds.

==============================================  ===============  ===============  ========
part of the path                                1.2, entry[82]   1.3, newest[7]   change
==============================================  ===============  ===============  ========
clock pin to ``u_clk_node_2_3`` (top trunk)     233.34           233.37           +0.03
wire and ``u_clk_leaf_3`` to slice 3's pin      25.92            29.09            +3.17
arrival at slice 3's pin                        259.26           262.46           +3.20
slice tree, buffers on the path                 7                9                +2
slice tree, clock gates on the path             1                0                -1
slice tree, cell delay (buffers and gate)       186.61           236.20           +49.59
slice tree, wire delay                          50.74            24.79            -25.95
slice pin to flop                               237.35           261.00           +23.65
insertion                                       496.61           523.46           +26.85
==============================================  ===============  ===============  ========

The same flops across the two releases:

========================================================  ========  ========  ======
flop in slice 3                                           1.2       1.3       change
========================================================  ========  ========  ======
``u_activity.newest[7]``                                  484.6     523.5     +38.9
``u_event_fifo.g_entry[16].entry[82]``                    496.6     509.0     +12.4
========================================================  ========  ========  ======

The whole slice tree moved, not one branch. Over all eight slices the flops and SRAMs lie 211.2
to 237.4 ps after their slice's pin in 1.2 and 233.5 to 261.0 ps in 1.3, so both ends moved by
22 to 24 ps. In the final slice netlists every flop of release 1.2 sits one buffer deeper in 1.3
(7,249 flops) or two deeper (90 flops). In 1.2, 6,285 flops are reached through 7 buffers and
1,054 through 8, and in 1.3 6,195 through 8 and 1,165 through 9. The 1.3 tree uses more and smaller buffers over shorter wires (``clkbuf_3_0_0_clk`` is a
BUFx4 with 28.8 ps of delay, where 1.2 had a BUFx12f with 19.8 ps), so cell delay rose by 50 ps
and wire delay fell by 26 ps.

The top's trunk is unchanged to 0.03 ps. Its last branch to slice 3 gained 3.2 ps. The wire from
``u_clk_node_2_3`` to ``u_clk_leaf_3`` takes 2.0 ps more and the leaf buffer 1.2 ps more, with
22.4 fF on the node against 20.3 fF and 34.8 ps of slew at the leaf against 29.4 ps, with the
top's 1.3 placement and routing. The top's taps follow the slice's view by design. They hold 42 delay
buffers against 35, and the latest top flop moved from 475.2 to 494.7 ps, so the skew stayed at
61.0 ps against 63.7 ps.

At FF the insertion grew only from 345.3 to 351.8 ps, at ``u_slice_3/u_refractory.u_pair_3.address[6]``
in 1.3 (flat clock check of the release run).

Tree builder alone
~~~~~~~~~~~~~~~~~~

The builder gave the same figures as the clock tree stage of each build. Latencies are its own
estimate on placed wires, from the slice pin to the earliest and the latest sink.

=========================================  ======  ========  ======  =========  ==============  ==============
slice placement                            sinks   buffers   leaf    max level  earliest (ps)   latest (ps)
=========================================  ======  ========  ======  =========  ==============  ==============
1.2                                        7,351   114       97      8          234.2           254.4
1.3                                        7,372   166       140     10         269.4           291.5
1.3, spare flops off ``clk``               7,351   154       129     9          234.7           257.8
1.3, one spare flop on ``clk``, 21 runs    7,352   n/a       n/a     8 to 11    223.7 to 272.9  250.9 to 296.8
=========================================  ======  ========  ======  =========  ==============  ==============

Without the spare flops the 1.3 placement gives a tree within 3.4 ps of release 1.2's, so the new
placement, the spare gates and the mirror regions add little by themselves. The 21 spare flops,
which ``clk`` reaches without a gate, lead the builder to another level and 33.7 ps more latency
at the latest sink. No single group is the cause. One spare flop alone moves the latest latency anywhere from 250.9
ps (``spare_19_flop``) to 296.8 ps (``spare_09_flop``), and 17 of the 21 runs end above the
case without spares. The builder's clustering reacts that strongly to one added sink.

Two other changes of release 1.3 play no part. Decap goes in after detailed routing and has no
clock pin. The mirror's tree cells were moved to their loads after the tree was built, and that
took 3.7 ps off (527.2 ps in the development build before the move, run record Release 1.3
spares and decap).

Verdict
~~~~~~~

Of the 26.85 ps, 23.65 ps come from one more buffer level in the slice's tree, which the builder
chose for the sink set with the spare flops, and 3.20 ps from the top's last branch to slice 3.
The insertion stays 71.5 ps under the specification's 595 ps, and the skew of 61.0 ps under its
100 ps, so this is no fault of the layout.

The plan's stage budget for the slice, 260 ps from its pin to any flop or SRAM (plan, section
Clock), is now reached. The flat session reads 261.0 ps, and the slice's slow view gives 229.1
to 267.1 ps at 10 ps of slew on its pin (1.2 rebuild 202.8 to 247.3 ps). The top's 740 ps bound
on the row buses rests on that budget (1000 - 260 ps in the top's constraints). Sign-off's worst
row bus slack at SS is +824.5 ps in the top's whole run of the 1.3 release run, so the bound is
not at risk. We changed neither the plan nor the constraints. The budget table should be derived
again from the 1.3 tree, as it was for release 1.1.

Top shift hold at FF
--------------------

What was run
~~~~~~~~~~~~

We read the read-back's log of the release run and sign-off's hold report and timing facts of
the top's whole run (``timing/shift/FF``). We then ran the read-back session in ``sta`` on
copies of the hand-off files in a scratch folder, with the hand-off netlist, shift SDC, min RC
SPEF and the slice's fast view, in three forms:

- as ``flow/handoff_readback.tcl`` runs it, with the kit's Liberty,
- with sign-off's copies of the three sequential libraries, whose clock gates' conditional
  falling arc has no ``when``,
- as the second, with the 40 ring port delays referred to sign-off's reference pin.

Each reported the worst hold endpoints of both groups, the path to sign-off's worst endpoint, the
arrival at its clock gate and the number of register data pins that have a hold slack.

Paths
~~~~~

Hold slack at FF in ps. Sign-off's figures are from the top's whole run of the release run, the
others from our three timer runs.

=========================================================  ========  ===========  ===========  ================
path                                                       sign-off  read-back,   read-back,   read-back,
                                                                     kit's views  sign-off's   sign-off's views
                                                                                  views        and reference pin
=========================================================  ========  ===========  ===========  ================
``u_leaf_3.u_buffer_b.head_data[67]`` to ``[30]/SI``       +11.76    not timed    +11.76       +11.76
``ring_in_data[6]`` to ``u_link.write_high[6]/D``          +12.98    +12.68       +12.68       +12.98
``u_time_base.time_copy[76]`` to ``[77]/SI``               +13.79    +13.79       +13.79       +13.79
worst of the session                                       +11.76    +12.68       +11.76       +11.76
register data pins with a hold slack                       n/a       2,084        9,027        9,027
=========================================================  ========  ===========  ===========  ================

Sign-off's worst path runs behind the clock gate ``u_merge_tree.u_leaf_3.u_buffer_b.u_head_gate``.
With the kit's views the read-back passes only the falling clock edge through that gate in shift,
where ``test_mode`` holds its test enable at 1, and the path is not timed at all:

.. code-block:: text

   report_arrival u_merge_tree.u_leaf_3.u_buffer_b.u_head_gate.u_icg/GCLK
   kit's views       (clk v) r ---:--- f 5302.25:5346.79
   sign-off's views  (clk ^) r 288.18:329.47

With sign-off's views the same session reads the worst hold as +11.76 ps on sign-off's own path.

Verdict
~~~~~~~

The two figures come from different endpoints. The read-back's +12.7 ps is the ring input path,
the best path that it times, while sign-off's +11.8 ps lies behind a clock gate that the kit's
views leave untimed in shift. That is the cause of release 1.2's +1.5 ps as well. The ring path
itself reads 0.3 ps lower in the read-back because the hand-off SDC refers the ring ports to
``u_ring_node.u_link.ring_out_data[0]/CLK``, where sign-off's session takes
``u_ring_node.u_link.g_shadow[0].shadow_word[14]/CLK``. That flop is behind a clock gate too, so
the session that writes the SDC with the kit's views cannot choose it. With that pin put back
the path reads +12.98 ps, as at sign-off. On the paths that both sessions time, parasitics,
slews, clock latency and CRPR agree to 0.01 ps.

This is no fault of the design. It is the known gap of the hand-off, which carries the kit's
clock-gate views, and the integration notes already tell an integrator who times shift to remove
the condition.

Not checked
-----------

- The 1.2 rebuild was not signed off, and its hand-off was not rebuilt. Only its flat clock
  check and our timer runs read it.
- The builder's runs stopped after the tree, before timing repair, routing and the mirror move,
  so their latencies are the builder's estimates and not routed figures.
- We did not look inside the builder's clustering to say why one added sink changes the number
  of levels.
