r4, power grid for the register files
=====================================

The full sign-off run on r3 failed its IR check at 8.31% on VDD and 5.71% on VSS, against 3%.
Every one of the eleven register files sat at the worst voltage, 52 mV below the supply, while
the worst standard cell lay 23 mV below it. Sign-off adds the specification's 1.5 mW to the 5.9 mW
that the register file's Liberty gives for the workload, so each macro drew 11.7 mA. The current
report showed eight stacks from M5 to M8 a supply on each macro (four M5 straps under two M8
straps), each with one row of cuts and carrying about 1.5 mA:

::

    M5,92.7080,162.7400,M6,92.7080,162.7400,1.517e-03
    M6,92.7080,162.7400,M7,92.7080,162.7400,1.517e-03
    M7,92.7080,162.7400,M8,92.7080,162.7400,1.517e-03

With V5, V6 and V7 at 11.8, 8.2 and 8.2 ohm a cut, a one-cut stack has about 28 ohm, so the
stacks alone took 42 mV. The one-row limit had been chosen to keep the M6 tracks over the columns
for the buses.

r4 changes the grid in three ways. The M8 strap pairs stand every 6.48 um instead of 12.96, the
M5 straps over every macro every 1.08 um instead of 2.16, and the stacks over the register files
get two rows of cuts. Each register file now has about 34 stacks a supply. The netlist, floorplan
and every other setting are those of r3.

=======================  ==========  ==========
Figure                   r3          r4
=======================  ==========  ==========
IR drop, VDD             8.31%       1.63%
IR drop, VSS             5.71%       1.70%
worst point, VDD         line_macro  rebuffer cell
                         [8]         (68.9, 212.5)
placed setup slack       +43.1 ps    +29.0 ps
clock tree setup slack   +4.1 ps     -11.4 ps
global route setup       +10.8 ps    +13.5 ps
final setup / hold       +27.1 ps /  +17.9 ps /
                         +11.8 ps    +9.9 ps
global-route overflow    4 tracks    16 tracks
router violations        0           0
cells, final netlist     128,947     127,125
standard-cell area       18,632 um²  18,431 um²
SLVT share               7.02%       4.80%
clock insertion, slow    330-385 ps  363-411 ps
=======================  ==========  ==========

The IR figures are sign-off's (run signoff-r4-ir, power 148.6 mW on the workload at the slow
corner). The other figures are the layout tool's own.

Overflow at global route rose from 4 to 16 gcell edges, 12 of them on M6, each one track over
the adjusted capacity and every one with free tracks (GRT-9010). The detailed router left no
violation. This is not the overflow-free global route that the flow aims at, and it stays open.
This record first put the rise down to the denser stacks; trial r5t showed that they take no M6
capacity from the global router (record r5t). Setup after the clock tree went negative by
11.4 ps and was recovered by repair at global route. A hundred congestion rounds in place of the
default fifty, tried on the r3 database, left the same four edges of r3, so more rounds will not
clear these either.
