r5t, one cut row over the register files (trial)
=================================================

Global routing of r4 left 16 gcell edges one track over the adjusted capacity, 12 of them on
M6. Record r4 put this down to its M5 to M8 stacks over the register files, which have two rows
of cuts where r3 had one. Run r5t tested that: it is r4 with one change, ``line_stack_rows`` 1 in
``flow/settings/power_grid.tcl`` (commit 9d15a07 on branch ``trial/r5-stacks``), run to GDS at six
threads like r4.

=============================  ==============  ==============
Figure                         r4              r5t
=============================  ==============  ==============
M6 capacity at global route    1,270,808       1,270,808
M6 usage at global route       620,184         614,601
overflow, all layers           16 edges        9 edges
overflow on M6                 12              6
placed setup slack             +29.0 ps        +40.0 ps
clock tree setup slack         -11.4 ps        +19.8 ps
global route setup slack       +13.5 ps        +16.8 ps
final setup / hold             +17.9 / +9.9    +37.6 / +11.6
router violations              0               0
cells, final netlist           127,125         124,751
standard-cell area             18,431 um²      18,243 um²
=============================  ==============  ==============

The M6 capacity that the global router counts is the same to the track in both runs, so the
second row of cuts takes no M6 track from it. The hypothesis of record r4 is wrong. The change
in the power grid moved the placement, and the overflow and slack moved with it: by 7 edges and
by up to 31 ps, with no change in capacity. That is the spread of placement alone, not a cure.

In both runs the overflow lies over the register-file columns or within 3 um of them, and most
of it at the west edge of the first column, where its pins are: in r4 7 of 16 edges, in r5t 8 of
9 (three on M2 at x = 58.7 um, just outside the macro, four on M6 at x = 59.3 um, in the first
gcell over it, and one on M6 at x = 56.4 um). Horizontal wires reach the pins and cross the
columns there. Every edge is one track over the capacity left after the layer adjustments of
``flow/settings/route.tcl`` (0.5 on M2, 0.1 on M6), and every edge has free tracks (GRT-9010).

r5t was not adopted. It does not remove the overflow. The sign-off port audit of r4 was already
running, and r5t's IR drop over the register files was not measured. r4 stays the layout of
record. This is the third attempt at the overflow, after the pin strips of r3 and a hundred
congestion rounds on r3.
