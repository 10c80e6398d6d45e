Hand-off views and their read-back
==================================

Chip integration takes the block as a hard macro. ``make handoff`` assembles one folder for each
level, ``build/handoff/evr_slice`` and ``build/handoff/evr_top``, from the finished layouts in
``build/flow``, which it reads and does not rebuild. It was first written and tried on the
layouts of commit 4f001a9, and then run for release 1.0 in the fresh clone of commit 49caed4,
right after that clone's ``make signoff`` (run record Release 1.0). It takes about 2 minutes with
three sessions side by side, and the manifests give the commit 49caed4.

Each folder holds the merged GDS, the LEF abstract, Liberty at SS, TT and FF, the netlist of the
views step, a SPEF for each extraction corner, an SDC for each mode, the pin order, the memory
mapping note and ``MANIFEST.txt``. The manifest gives each file's size, SHA-256, the commit and
the run that made it. The target fails if a file names a path of this machine or if an SDC
sources a file or reads the environment. ``make handoff-check-fail`` shows the check passing a
clean copy and rejecting one with the checkout's path planted in it and one with the source
constraints, which source the sign-off helper and read ``SIGNOFF_MODE``.

Constraints and parasitics
--------------------------

Each SDC is written in a session of its own from the final database. The session reads the
constraints as the flow does after the clock tree, with ``SIGNOFF_MODE`` set as sign-off sets it
and ``clock_tree_built`` set, and then writes them. Every port delay is then a number against
the register nearest the mean clock arrival (``-reference_pin``), as at sign-off, and the modes'
periods, case analysis and ring budgets are resolved.

The written driving cells named the slow corner's library. A read-back at FF of the file as
first written stopped on them:

.. code-block:: text

   Error 115: slice_func.sdc line 1270, library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.

The script now takes the library off each ``set_driving_cell``, so the cell is found by name as
in the source constraints.

The extractor names a process corner by a model index of its rules file, and the kit's
``rcx_patterns.rules`` holds one model. Both SPEF files come from that model, one session each,
and are identical apart from a comment below the header line that names the corner. Sign-off
also serves both corners with this one rule set.

Read-back against sign-off
--------------------------

Each SDC is read back in a fresh timer session with the hand-off netlist, the SPEF of the corner
and the kit's Liberty of that corner with the SRAM views; the top also reads the slice's
hand-off Liberty. Sign-off's figures are those of the whole runs of the same ``make signoff``
(``report.json``, items ``setup/MODE/SS`` and ``hold/MODE/FF``).

=====  =====  ==========  ========  =========
level  mode   check       sign-off  read-back
=====  =====  ==========  ========  =========
slice  func   setup, SS   +131.5    +125.6
slice  func   hold, FF    +10.2     +11.5
slice  shift  setup, SS   +339.4    +322.7
slice  shift  hold, FF    +10.2     +15.6
top    func   setup, SS   +100.4    +90.4
top    func   hold, FF    +9.2      +9.3
top    shift  setup, SS   +365.6    +346.3
top    shift  hold, FF    +9.2      +15.6
=====  =====  ==========  ========  =========

Slacks are in ps. Setup is at SS with max RC, hold at FF with min RC. The read-back is 6 to 19 ps
more pessimistic on setup and up to 6 ps more optimistic on hold.

On the layouts of 4f001a9 we found the causes by reading the hand-off SDC by hand with sign-off's
own extraction (``parasitics/SS.spef`` and ``FF.spef`` of ``--only timing`` runs on the same
layouts), outside the make targets:

=====  =====  ==========  ========  =========  ========================
level  mode   check       sign-off  read-back  read-back, sign-off SPEF
=====  =====  ==========  ========  =========  ========================
slice  func   setup, SS   +109.9    +110.0     +110.2
slice  func   hold, FF    +13.0     +13.5      +13.0
slice  shift  setup, SS   +418.3    +413.5     +418.3
slice  shift  hold, FF    +13.0     +15.3      +15.0
top    func   setup, SS   +144.4    +132.8     +144.4
top    func   hold, FF    +7.5      +8.2       +7.5
top    shift  setup, SS   +693.2    +676.0     +693.2
top    shift  hold, FF    +7.5      +12.9      +12.2
=====  =====  ==========  ========  =========  ========================

The differences have three causes:

- Parasitics. The router's extraction, which writes the hand-off SPEF, gives 7% more wire
  capacitance than sign-off's extraction of the exported DEF with the same rules file (slice
  26.47 against 24.65 pF over 18,465 nets, top 58.73 against 54.91 pF over 20,151 nets on those
  layouts). Paths over long wires read worse in setup. With sign-off's SPEF the setup figures
  agreed to within 0.3 ps.
- Reference pins. A sign-off session holds one corner and picks the register nearest the mean
  arrival at that corner. The hand-off session holds both and picks the one nearest at both, so
  the two SDCs name different registers. That accounted for the 0.3 ps left on the slice's func
  setup, whose worst path starts at ``time_now``.
- Clock-gate views. Sign-off reads a copy of the kit's sequential Liberty without the ``when``
  conditions of the clock-gate cells. The read-back takes the kit's files as they are, and with
  ``test_mode`` held at 1 in shift the timer takes the gates' clock arcs differently. With
  sign-off's copies and SPEF the shift hold equalled sign-off's. An integrator who times the
  block with the kit's Liberty will see the shift hold a few ps better than sign-off's.

Not checked
-----------

- The memory mapping note has 80 lines and 685 words. It was not rendered to a page here, since
  no document renderer is installed.
- The hand-off SDCs were read back in the project's timer only.
- The read-back enables recovery, removal and clock gating checks as sign-off does. These are
  timer settings, which no SDC carries.
