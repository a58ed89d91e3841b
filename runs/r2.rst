r2, overflow at the pin edge of the west column
===============================================

r2 took the 24-entry design at commit ec8fb9e through the whole layout flow, which ran in about
six minutes. The floorplan holds 13,883.5 um² of cells and 6,939.9 um² of macros, a utilization
of 45.92%. Setup and hold were met at every stage, and detailed route finished with no
violations and no antenna errors. All timing figures are the layout tool's own at the slow
corner, not sign-off.

==============  =========  ==========  =========  ==========
Stage           r1 setup   r1 hold     r2 setup   r2 hold
==============  =========  ==========  =========  ==========
placement       +44.1 ps               +40.6 ps
clock tree      +6.4 ps    +11.5 ps    +6.5 ps    +11.5 ps
global route    +19.7 ps   +11.9 ps    +4.4 ps    +10.0 ps
final           +25.2 ps   +5.7 ps     +18.3 ps   +11.5 ps
==============  =========  ==========  =========  ==========

r1 ran the 32-entry netlist, so the two columns compare the flow and not the same design.

==============================  =============================================
Item                            r2
==============================  =============================================
global-route overflow           31 tracks, at the pin edge of the west column
detailed route                  0 violations, 0 antenna errors
scan chains                     16, of 1,475 or 1,476 flops
SLVT share                      6.39%
clock insertion, slow corner    299 to 352 ps, spread 52 ps
clock insertion at the macros   319 to 359 ps
==============================  =============================================

The overflow lay at the west edge of the register files in the west column. Each register file
brings about 200 pins to that edge over 28 um, and global placement filled the rows beside it
with cells, which take the M2 and M4 tracks that the pins need to be reached. The fix is in r3.

Detailed route finished without violations, so the overflow did not fail r2. Setup slack fell
from +40.6 ps after placement to +4.4 ps at global route, the smallest margin of the run, and
recovered to +18.3 ps at the end.
