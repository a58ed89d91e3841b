Buffer columns in spread bands
==============================

Both buffer columns face west (Design review, R10), so the wires across the west column carry
the east column's write data and forwards as well as its own bits. With the five line macros of
each column stacked into one block, as the Block plan first drew them, the buses can cross a
column only over the macros, on M5 to M7.

Run r1 took the 32-entry netlist through placement and global route with both arrangements.
Stacked columns failed placed timing by 60 ps and overflowed 154 global-route edges. Spreading
the five bands of each column at a pitch of 38.88 um let horizontal routes and cells pass
between the macros. Placed timing then reached +42.8 ps and the overflow fell to 7 edges.

====================================  ==========  ===========================
Line macros                           Placed WNS  Overflowed global-route
                                                  edges
====================================  ==========  ===========================
two stacked columns                   -60 ps      154
spread bands, pitch 38.88 um          +42.8 ps    7
====================================  ==========  ===========================

The floorplan now spreads the bands as far as the band gap allows. Line macro b of the west
column and line macro b + 5 of the east column share band b, and the slice macro stands above
the west column. The floorplan report of the current run reads:

::

   cells 13883.5 um2, macros 6939.9 um2, utilization 45.92%
   remap pin channels 15.11 um, band pitch 38.88 um

r1 then ran to the end of the layout flow. Its figures are the layout tool's own at the slow
corner.

============  ==========  ==========
Stage         Setup WNS   Worst hold
============  ==========  ==========
placement     +44.1 ps
clock tree    +6.4 ps     +11.5 ps
global route  +19.7 ps    +11.9 ps
final         +25.2 ps    +5.7 ps
============  ==========  ==========

The trial reports placement and global route only. The records do not say what separates the trial's spread-band placement (+42.8 ps) from
the placement of r1 (+44.1 ps). r1 used the 32-entry netlist, so none of its figures is that of
the design at 24 entries (see r2).
