Own checks on the first routed levels
=====================================

We ran the project's own checks on the first routed slice and the first routed top. The slice
was the one after the 1 um gap under every SRAM (16,805 cells with taps), the top the first one
to reach GDS in the flow's folder (14,406 cells with taps). Both were copied aside before the run,
because the back end was still writing the slice's folder.

.. code-block:: sh

   make own-checks SLICE_FINAL=build/own-checks/snapshot/evr_slice TOP_FINAL=build/own-checks/snapshot/evr_top
   make own-checks-fail SLICE_FINAL=build/own-checks/snapshot/evr_slice TOP_FINAL=build/own-checks/snapshot/evr_top

Each check runs on the final files (``6_final.def``, ``6_final.v``) of both levels. Flat timing
and the flat clock check link the top's netlist with the slice's under all eight instances, and
read each level's own extraction, the slice's under every instance. The constraints are the
top's, with the slices' 10% derate on the SRAMs added.

Results
-------

=====================================  =================================================  =======
check                                  figure                                             verdict
=====================================  =================================================  =======
flat setup, func, SS                   +73.2 ps whole design, +199.1 ps top to slice      pass
flat hold, func, FF                    +10.8 ps whole design, +56.0 ps top to slice,      pass
                                       +51.6 ps slice to top, +82.4 ps slice to slice
flat setup and hold, shift             +467.5 ps setup at SS, +10.8 ps hold at FF         pass
insertion, clk, SS                     453.1 ps at the latest flop (limit 595)            pass
skew, clk, top and slices, SS          49.1 ps, 393.3 to 442.4 ps (limit 100)             pass
skew, clk, top and slices, FF          37.5 ps, 262.1 to 299.6 ps                         pass
insertion, ring_clk, SS                388.6 ps                                           pass
SLVT share                             0.90% slice, 3.52% top, 1.16% of 148,846 flat      pass
top row pins                           2,080 pins over their slices in the die's order    pass
channels between slices                5.08 um at the widest (limit 10)                   pass
slice utilization, routed              53.98% (rule 52.5 to 53.5%)                        fail
scan flush, slice                      8 chains of 390 to 391 flops, ring 224, 3,351 in   pass
scan flush, top                        8 chains of 3,632 to 3,641 flops, ring 1,919,      pass
                                       31,037 in all
reset with no ring write               controls known for 4,505 cycles after release,     pass
                                       first event fully known, RTL and netlists
static drop, slice and top added       slice 0.348% VDD, no report of the top yet         fail
=====================================  =================================================  =======

The flat clock check judges each sink by the middle of its early and late arrival, with the 5%
derates taken off, since sign-off times the derates on every path. With them left on, the earliest
early and latest late arrival at SS lie 110.6 ps apart (365.2 and 475.8 ps). The earliest flops
are the top's merge buffers, the latest are slice 3's FIFO entries.

Every chain inverts once for each flop, as the kit's scan flop has only QN. The flush finds the
parity of each chain's length at its output: the 390-flop and 224-flop chains come out upright and
the others inverted. The top's chains hold the top's segment (512 or 513 flops) and then eight
slices' chains, so their lengths add up to every scan flop of the top and the eight slices.

Misses
------

- The slice's routed utilization is over the floorplan rule's window, which was set for the
  placed slice. Clock tree, hold buffers and repair add about 0.9 points after placement
  (53.06% placed). The rule check is reused as it is, so the final layout fails it until the
  window or the outline is settled.
- The static drop sum needs both levels' sign-off reports of these layouts. The slice's whole
  sign-off run of the same layout gave 0.348% on VDD and 0.333% on VSS, which the script read
  from its report. The top had no report yet, so the check failed on the missing file. The top
  may drop 2.15% on VDD before the sum reaches 2.5%.

Bad inputs
----------

Each check was run once on a bad input and rejected it:

==============================  ================================================  ============================================
check                           bad input                                         verdict line
==============================  ================================================  ============================================
floorplan rules, final slice    pin order with two row pins swapped               FAIL pin_order
top row pins                    the same pin order                                FAIL top_pin_order, 8 misplaced
SLVT share                      copy of the slice with every RVT cell as SLVT     FAIL slvt_evr_slice, 98.35%
flat timing                     top constraints with 300 ps of hold uncertainty   FAIL hold_top_to_slice, -234.0 ps at FF
flat clock                      top extraction with ten times the capacitance     FAIL insertion_clk 1,494.9 ps, skew 465.0 ps
static drop sum                 reports of 0.45% and 2.10% on VDD                 FAIL ir_VDD, 2.55%
scan flush                      copy of the slice with one scan input tied low    FAIL chain scan_in[0], 133 of 256 bits wrong
reset                           copy of the row arbiter without its grant reset   FAIL controls, unknown in every cycle
==============================  ================================================  ============================================

A first try of the reset's bad input removed the reset of the event port's valid flop. The
bench passed it, because the flop loads a known value in the first cycle after the release
while ``sev_ready`` is high. The grant lines toggle on their own state, so without a reset they
stay unknown.

The flat session refuses a design in which any loaded net lacks parasitics. In one run the
slice's database was rewritten between the extraction and the shift run, and the check stopped
on 4,126 nets without parasitics instead of timing them as ideal wires.

Rebuild after the review cases
------------------------------

Both levels were rebuilt from a clean checkout (slice RTL of ``6b1523c``, the top's grid with
2 um M8 and M9 straps), and ``make own-checks`` and ``make own-checks-fail`` ran on the final
layouts after both whole sign-off runs. Every check passed, and each rejected its bad input.

=====================================  =================================================  =======
check                                  figure                                             verdict
=====================================  =================================================  =======
flat setup, func, SS                   +126.1 ps whole design, +152.3 ps top to slice     pass
flat hold, func, FF                    +11.2 ps whole design, +55.7 ps top to slice,      pass
                                       +57.9 ps slice to top, +92.8 ps slice to slice
flat setup and hold, shift             +514.0 ps setup at SS, +11.2 ps hold at FF         pass
insertion, clk, SS / FF                464.0 ps / 317.1 ps (limit 595)                    pass
skew, clk, top and slices, SS / FF     45.1 ps / 40.5 ps (limit 100)                      pass
insertion, ring_clk, SS                423.4 ps                                           pass
SLVT share                             0.69% slice, 3.04% top, 0.94% of 156,542 flat      pass
slice utilization, routed              53.07% (rule 52.5 to 53.5%)                        pass
channels between slices                5.076 um (limit 10)                                pass
scan flush, slice and top              8 chains of 393 to 394 flops and ring 224 in the   pass
                                       slice, all 31,189 flops at the top
reset with no ring write               controls known for 4,505 cycles after release      pass
static drop, top, spread model         1.89% VDD, 1.76% VSS (limit 2.0)                   pass
static drop, slice and top added       2.16% VDD, 2.02% VSS (limit 2.5)                   pass
=====================================  =================================================  =======

The bad input of the top's spread analysis is the same grid fed from one bump a rail, which
gives 174% on VDD. That figure is far past any real drop, because the analysis is linear and
does not limit a node at 0 V. It serves only to show that the check fails.

The scan flush now enters test mode as the interface's test rules give it: the clocks stand
still while ``test_mode`` and ``scan_en`` rise and start 15 ns later. A rule check in the bench
fails any clock edge within a shift period of a change of either, which is what the layout
constraints' bounds on them assume. With ``+switch_running`` the bench switches with the clocks
running, and the check fails (``FAIL test_rule: a clock edge 5.0 ns after test_mode or scan_en
changed``). Both levels' flushes pass with the rule check.

Release run
-----------

``make signoff`` in the fresh clone of release 1.0 ran ``make own-checks`` on its final layouts
after both whole runs, and every check passed. ``make own-checks-fail`` then ran on the same
layouts on the development machine, whose rebuild gave identical DEF files.

=====================================  =================================================  =======
check                                  figure                                             verdict
=====================================  =================================================  =======
flat setup, func, SS                   +87.8 ps whole design, +163.3 ps top to slice      pass
flat hold, func, FF                    +10.4 ps whole design, +65.4 ps top to slice,      pass
                                       +44.8 ps slice to top, +89.6 ps slice to slice
flat setup and hold, shift             +199.1 ps setup at SS, +10.4 ps hold at FF         pass
insertion, clk, SS / FF                470.3 ps / 322.1 ps (limit 595)                    pass
skew, clk, top and slices, SS / FF     51.9 ps / 43.9 ps (limit 100)                      pass
insertion, ring_clk, SS                421.1 ps                                           pass
SLVT share                             0.96% slice, 2.95% top, 1.20% of 149,616 flat      pass
slice utilization, routed              52.90% (rule 52.5 to 53.5%)                        pass
channels between slices                5.076 um (limit 10)                                pass
scan flush, slice and top              8 chains of 388 to 389 flops and ring 192 in the   pass
                                       slice, all 30,629 flops at the top
reset with no ring write               controls known for 4,505 cycles after release      pass
static drop, top, spread model         1.80% VDD, 1.52% VSS (limit 2.0)                   pass
static drop, slice and top added       2.23% VDD, 1.93% VSS (limit 2.5)                   pass
scrub and status monitors              22 rounds of both benches (``make ci``)            pass
=====================================  =================================================  =======

The flat setup in func fell from +126.1 ps to +87.8 ps. The paths between the levels keep
163 ps or more, so the worst path lies inside one level. The top's whole run reads +100.4 ps on
its worst path, in the merge tree (from ``u_merge_tree.u_middle_0.u_buffer_a.wm[2]``), and the
slice's +131.5 ps. The check prints no path, so which one it is was not read.
