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
final           +18.3 ps   +11.5 ps    +27.1 ps   +11.8 ps
==============  =========  ==========  =========  ==========

==========================  =========  =========
Global-route overflow       r2         r3
==========================  =========  =========
tracks                      31         4
where                       west pin   scattered
                            edge
==========================  =========  =========

Detailed routing left no violation and no antenna fault. The final netlist has 128,947 cells
(fill and tap cells aside), 18,632 um² of standard cells, 7.02% of them SLVT. Setup slack after the
clock tree fell from +6.5 ps to +4.1 ps, the smallest margin of r3. The timing figures in the
table are the layout tool's own at the slow corner.

A full sign-off run on r3 (commit 43d7bdd for the flow, 9549648 for the RTL and bench) passed
lock, size, design, bench, placement, coverage, crossings, equiv, lvs, gatesim, grid, electrical,
parasitics, slack, corners, rtl, macros, drc and power. Sign-off's slack at the slow corner in
mode func was +30.1 ps for setup, and at the fast corner +10.7 ps for hold. The port audit behind
clocks, sdc, constrained and exceptions passed its time-out of 180 minutes in mode func, and all
four ended in error. The routing check started only after that. Three checks
failed outright:

- structure: 17 request bits (89:73) are never read. They are zero in every beat format, and are
  now listed with that reason.
- mutants: the bench was being extended while the run read it, and one new sequence failed on the
  RTL in that state. The finished bench passes (record r4).
- ir: 8.31% on VDD and 5.71% on VSS against 3%, all at the register files. Record r4 gives the
  cause and the fix.

::

    FAIL  ir           0 of 2 items passed, 3568 s
            fail drop/VDD: 8.311 % (at most 3), 52.4 mV at wcb.line_macro[8].rf.macro (91.876, 158.64)
            fail drop/VSS: 5.7052 % (at most 3), 35.9 mV at wcb.slice_macro.macro (63.364, 236.4)
