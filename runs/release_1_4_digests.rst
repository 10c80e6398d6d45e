Release 1.4 base digests
========================

Release 1.4 is a metal-only fix on the release 1.3 slice, and its ECO stage starts from the 1.3
layouts as make rebuilds them. A rebuild that drifts with a tool or a setting would pass every
frozen item against itself, so the stage first compares the rebuilt final layouts of both levels
with digests of the released ones and stops on any difference (plan, section Release 1.4, and
design review R39).

Digests
-------

``eco/layout_digest.py`` reads a level's final DEF and GDS and prints one SHA-256 per item. Every
item is sorted before it is hashed, so the order of the files does not count, and no header,
date, banner or library name enters it.

========================  ===================================================================
item                      content
========================  ===================================================================
``def.components``        name, master, location, orientation and status of every component
``def.pins``              every pin statement
``def.routing.LAYER``     wires of every net and special net by layer, vias by cut layer
``gds.L/D``               the top cell's own shapes on each layer and datatype
``gds.instances``         cell name and transformation of every placement in the top cell
``gds.cell.NAME``         each cell below the top (kit cells, vias, the slice in the top)
========================  ===================================================================

We do not flatten the top. Its own shapes and placements, with each cell below it digested once
as drawn, fix the flat layout, and the top's GDS holds its own copy of the slice, which the
``gds.cell.evr_slice`` item covers. The net names that the DEF reader attaches to GDS shapes are
left out, since the routing items carry them.

``eco/base_digests.txt`` was made by ``make eco-base-digests`` from the final layouts in the
release run's own build folder, the release run of ``09e8dae`` (run record Release 1.3
spares and decap). It holds 467 items, 209 of the slice and 258 of the top. Two runs on the same
files gave identical output.

Base check
----------

``make eco-base-check`` digests ``build/flow/evr_slice`` and ``build/flow/evr_top`` and compares
them with the committed digests. It reads the layouts as they stand and never starts the flow,
so the base must be built first and a missing layout fails the check. A passing run leaves its
line in ``build/eco/base_check.txt`` as the stamp for the ECO stage.

.. code-block:: text

   PASS base_check: all 467 items of evr_slice and evr_top equal eco/base_digests.txt

The development build is a copy of the release run's build, and its four final files are equal
to the released ones byte for byte, so this pass shows that the check reads what it should. The
release run of 1.4 then made the comparison on a fresh rebuild, in a clone with an empty build
folder, and it passed with the same line (run record Release 1.4 metal-only fix).

With the top's folder pointed at an empty path, the check failed on the missing files:

.. code-block:: text

   FAIL base_check: build/eco/no_such_folder/6_final.def is missing
   FAIL base_check: build/eco/no_such_folder/6_final.gds is missing

Bad base
--------

``make eco-base-check-fail`` copies the slice's final DEF and GDS to ``build/eco/bad_base`` with
its first logic cell moved one site (54 nm) to the right in both files
(``tests/cases/base_cell_moved.py``), then runs the same check on the copy and the build's top.
It passes only if the check fails and names both placement items.

.. code-block:: text

   moved _21652_ (INVx1_ASAP7_75t_R) from (42228, 7020) to (42282, 7020) in the DEF and the GDS
   FAIL evr_slice.def.components: release ba366e0ae2ff5b6c, build 6081cc085c956c1c
   FAIL evr_slice.gds.instances: release 59306f61454b6178, build cb595e867812a986
   FAIL base_check: 2 of 467 items of evr_slice and evr_top differ from eco/base_digests.txt
   eco-base-check rejected its bad input

Only the two items of the moved cell differ, so rewriting the GDS changed nothing else.

Run times
---------

=================================  ==========
run                                wall time
=================================  ==========
digests of the slice               10.5 s
digests of the top                 14.4 s
``make eco-base-digests``          24.7 s
``make eco-base-check``            27.8 s
``make eco-base-check-fail``       26.9 s
=================================  ==========

Each run is one Python process with the KLayout module. The ECO stage depends on the check's
stamp. CI builds no routed layout, so it does not run the check.
