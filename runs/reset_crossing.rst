Raw reset past the test-mode bypass
===================================

The crossings check was run on the placed slice in ``func`` mode, where ``test_mode`` is held at 0
by case analysis. It failed the reset entry:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
         fail reset/rst_n: ring_rst_n reaches u_ring_node.u_node.u_config_crossing.u_held_gate.u_icg.ENA,
         which is no flip-flop, ... and 2574 more

The other seven entries passed: the row request and strobe synchronizers, the bundled row data,
and the ring and core handshakes with their held words.

Cause
-----

Each reset synchronizer ends in the test-mode bypass, ``test_mode ? rst_in_n : stage_second``.
Synthesis takes the raw reset for an asynchronous input and builds that mux free of glitches, with
the consensus term ``rst_in_n | stage_second`` in one OA222 cell. A held ``test_mode`` does not cut
that term, so in ``func`` the raw reset still reaches the synchronous reset of every register.
Writing the mux as gates gave the same cell.

Fix
---

The bypass becomes two kit cells in the reset synchronizer's wrapper, an inverter and an OA22
with ``(rst_in_n | !test_mode) & (stage_second | test_mode)``, which synthesis keeps as written. In
``func`` the timer then finds the raw reset only at the two synchronizer flops and at the bypass
input that the held ``test_mode`` cuts.

==============================  ========================  ======================
netlist                         raw reset reaches         crossings, ``reset``
==============================  ========================  ======================
mux in RTL                      2,577 pins                fail
OA22 and inverter instantiated  3 pins (2 flops, 1 cut)   not yet run on layout
==============================  ========================  ======================
