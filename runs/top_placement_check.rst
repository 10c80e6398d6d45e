Top placement check: rows at every height
=========================================

Sign-off's placement legality item at the top ran ``check_placement`` on the exported layout and
stopped without a verdict in release 1.0 and in the first pass of 1.1. We read the DEF that the
check reads (``layout/final.def`` of the top's whole run on the layouts of f487fdc) and tried the
check on copies of that database in scratch sessions.

Rows of the exported DEF
------------------------

The site is 0.054 x 0.270 um and row 0 starts at y = 1.080 um. Rows stand at two ranges of
heights only.

==================  ==============  ==========================================
row index           y (um)          place
==================  ==============  ==========================================
0 to 87             1.080 to 24.570  the strip under the slices (88 rows)
88 to 91            24.840 to 25.650 none, between the strip and the slices
92 to 1451          25.920 to 392.850 none, the slices and the channels between them
1452 to 1455        393.120 to 393.930 none, between the slices and the port band
1456 to 1463        394.200 to 396.090 the row-port band (8 rows)
==================  ==============  ==========================================

So 1,368 heights, 88 to 1455, have no row. The message was

.. code-block:: text

   RESULT 1 vector::_M_range_check: __n (which is 1460) >= this->size() (which is 98)

Diagnosis
---------

The check's grid holds one entry for each row height from the lowest row up, and a single entry
for a gap of any size: 88 strip rows, one for the gap, 8 band rows and one above gives 98. It
finds a cell's entry from the cell's height above the lowest row in row pitches, so every cell of
the band (37,723 cells in rows 1456 to 1463, fillers, taps and the row-port buffers) lies beyond
the grid. Scratch sessions on a copy of the database showed it:

=====================================================  ==========================================
change to the copy                                     check's answer
=====================================================  ==========================================
none                                                   stops, 1460 against 98
cells of row 1460 removed (4,526)                      stops, 1460 against 98
cells of rows 1459 and 1460 removed (9,068)            stops, 1463 against 98
every cell of the band removed (37,723)                passes
a one-site row at every height 88 to 1455              passes
the same, heights 500 to 502 left out                  stops, 1464 against 1463
the same, heights 92 to 97 left out                    stops, 1463 against 1460
=====================================================  ==========================================

The first reported entry is the top edge of a cell of row 1459 (y = 395.010 um, for example
``FILLER_92_10``), and with rows 1459 and 1460 gone it is that of a cell of row 1462. A gap of one
height costs nothing, since it takes one entry as a row would, and a gap of n heights takes n - 1
entries off the grid. The trial of the first pass of 1.1 left rows out at the heights between the
strip and the slices and between the slices and the band, which gave 1,459 entries against the
band's 1,461.

Fix
---

The finish stage (``flow/finish.tcl``) now adds, after the fill, a row at every height from the
strip's first row to the band's last that has none: one in each channel at the slices' heights and
one across the core between the strip and the slices and between the slices and the band, 9,528
rows under 9 hard placement blockages. No repair, placement or fill runs after them, and the
exported DEF that sign-off reads holds them. The layout is otherwise the same.

Sign-off's items on the finished top of f487fdc with these rows, from a scratch copy of the
configuration that names the new DEF and GDS (``--only placement``, then
``--only grid,routing,size,macros``, each with its own output folder):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 63 s
   PARTIAL ... 4 passed (grid, routing, size, macros)

The floorplan rule check, the row-pin order and the SLVT share pass on the same DEF. The check's
verdict therefore stands, and the 'tool:' row of ``evr_top:placement:legal`` goes once a whole run
passes it.
