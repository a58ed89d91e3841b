r3, pin strips beside the register files
========================================

r3 repeats r2 with one change to the floorplan. A soft placement blockage 4.32 um wide lies west
of each of the eleven register files, along its pin edge, so that global placement leaves those
rows free of cells and the pins keep their access tracks. The blockage is soft because the tap
cells in its rows are already fixed.

Global-route overflow fell from 31 tracks to 4 (one on M4 and three on M6), and the four are
scattered rather than at a pin edge.

==============  =========  ==========  =========  ==========
Stage           r2 setup   r2 hold     r3 setup   r3 hold
==============  =========  ==========  =========  ==========
placement       +40.6 ps               +43.1 ps
clock tree      +6.5 ps    +11.5 ps    +4.1 ps    +11.7 ps
global route    +4.4 ps    +10.0 ps    +10.8 ps   +10.0 ps
final           +18.3 ps   +11.5 ps    not known  not known
==============  =========  ==========  =========  ==========

==========================  =========  =========
Global-route overflow       r2         r3
==========================  =========  =========
tracks                      31         4
where                       west pin   scattered
                            edge
==========================  =========  =========

The final timing of r3 and its detailed-route count are not known yet. Setup slack after the
clock tree fell from +6.5 ps to +4.1 ps, the smallest margin of r3 so far. The timing figures
are the layout tool's own at the slow corner, not sign-off.
