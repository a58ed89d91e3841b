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

Added cells
-----------

The layout takes the synthesized netlist from 94,309 standard cells and 13,883 um² to 127,125 cells
and 18,431 um² in the final netlist. Both counts leave out the macros, tap cells and fill, as
sign-off counts them, and every area is the LEF area of the cell (synthesis gives 13,735 um² from
the Liberty). Each cell was followed by its instance name through the DEF of every stage of r4. A
name that synthesis did not write shows its origin by its prefix and by the stage where it first
appears, and a kept name with another master gives the growth by resizing.

============================================  =======  =========  ===================  ==========================
Origin                                        Cells    Area, um²  Stage                Limit that asks for it
============================================  =======  =========  ===================  ==========================
scan flops, 23,603 swapped                    0        +1,720.7   scan swap            16 scan chains
scan-out buffers, replacing 16                -1       -0.1       scan stitch          none
port buffers, 1,453 in and 1,479 out          2,932    215.6      placement            a buffer at each port
                                                                                       that switches
tie cells, one for each tied pin              744      32.5       placement            none
design repair, nets over 16 sinks             4,344    375.6      placement            slew and capacitance
design repair, nets up to 16 sinks            3,705    202.7      placement            slew and capacitance for
                                                                                       425, none shown for 3,280
synthesized buffers removed by design repair  -1,411   -118.0     placement            slew and capacitance
clock tree and 16 macro clock buffers         1,532    279.0      clock tree           clock-pin slew, port-flop
                                                                                       arrival
hold buffers                                  18,932   1,542.9    placement 14, clock  hold slack, and the flow's
                                                                  tree 14,105, global  margins
                                                                  route 2,996, route
                                                                  1,817
setup repair, rebuffering                     2,100    143.2      clock tree 1,439,    setup slack
                                                                  global route 661
setup repair, rebuilt logic                   1,515    162.1      clock tree 1,172,    setup slack
                                                                  global route 343
synthesized cells removed by setup repair     -1,576   -149.4     clock tree 1,352,    setup slack
                                                                  global route 224
resizing of kept cells                        0        +140.4     placement to route   setup and hold slack
total                                         32,816   4,547.2
============================================  =======  =========  ===================  ==========================

Every flop of the block takes the rising edge, so the chains need no lockup latch. The scan-out
buffers replaced 16 synthesized buffers, and setup repair later removed one of them. Of the kept
cells, 2,716 were made larger, 544 smaller and 13,719 changed only their threshold flavour, by
setup and hold repair alike.

The locked limits and the SDC set no slew, capacitance or fanout limit of their own, so design
repair answers to the Liberty limits that sign-off's electrical check applies (320 ps of slew at
the slow corner, and a capacitance limit of 23 fF or more for each cell). The same check wants a
buffer at every port that switches. Setup and hold slack must not be negative in either mode at any
corner, after 28 ps of setup and 8 ps of hold uncertainty. The clock check wants a clock-pin slew
of at most 60 ps at the typical corner and every port flop within 47.05 ps (5% of the period) of
the mean arrival.

Hold buffers make up more than half of the added cells and a third of the added area. Of the
18,932, 9,461 lie on scan-in paths, which are timed for hold in both modes, 9,058 on functional
paths and 413 on macro inputs. The flow repairs hold to margins of 12, 10 and 8 ps after the clock
tree, global route and route, on top of the 8 ps of uncertainty that the limit already holds. The
routed layout keeps far more than these margins. Timed with OpenSTA on the final netlist and SPEF
of r4 in mode func, the 11,977 endpoints whose worst hold path passes a hold buffer have a median
hold slack of 27.7 ps at the fast corner (13.8 ps at the least), and a hold buffer adds 15.6 ps
there on average. If each buffer's own delay is taken off the worst path of every endpoint that it
lies on, 12,619 buffers (981 um², 7,182 of them on scan-in paths) could be removed while every
endpoint keeps a slack of zero or more at the fast, typical and slow corners, and 7,903 (600 um²)
while each keeps 8 ps. This is an estimate. It leaves out the change of load and placement, and
mode shift was not timed. Why the buffered paths ended so far above the margins was not traced. The
clock tree stage, which added 14,105 of the buffers, repaired on placement estimates of the wires.

Of the 8,049 design repair cells left from placement, 4,344 drive nets of more than 16 sinks, among
them the scan-enable tree (852 cells) and the trees of six control flops with more than 1,100 sinks
each. The design and setup repair after global placement inserted 296 and 5 buffers by the log,
which matches the 301 cells named ``load_slew``, so the 10,247 cells named ``rebuffer`` (7,839 of
them left at the end) come from the design repair inside timing-driven global placement, 729 um² by
the log. Of the cells on nets of 16 sinks or fewer, 3,280 (172 um²) sit on nets whose driver would
see less than half its capacitance limit without them, counting the pins and the platform's wire
estimate over the span of the net. By this estimate no electrical limit asks for them. Whether
setup needed them was not measured. The second design repair buffered 288 nets against 148 slew
violations and counted 170 nets that met their limits with less headroom than the layout tool keeps
for routing, so up to 140 nets took buffers for a margin that no limit sets. One more such buffer
came at global route, and the table counts it with the setup rebuffering.

The tie cells have no capacitance or slew limit in the Liberty, and the layout tool gave each tied
pin a tie of its own, 746 in all, 704 of them on the write-mask pins of the register files. Each of
the 15 scan-out buffers sits behind the port buffer of its output. Setup repair ran with no margin
at any stage and, resizing aside, took out more cells and area than it added. No repair against
crosstalk ran in r4, and the repair on routed wires priced couplings as ground. The tree builder
was bounded to 40 ps of skew over all 23,603 flops, while sign-off bounds only the port flops,
which the final tree keeps within 19.3 ps (slow) and 11.1 ps (fast) of the mean. What that bound
costs was not measured.

Repairs that no limit asks for, to change in the next layout and measure there:

- the margins and stages of hold repair, with up to 12,619 buffers and 981 um² to gain by the
  estimate above
- the placement's buffering of small nets (3,280 cells, 172 um²) and the routing headroom of design
  repair (up to 140 nets)
- one tie for every tied pin (744 cells, 32.5 um²) and the scan-out buffers behind the port buffers
  (15 cells, 1.1 um²)
