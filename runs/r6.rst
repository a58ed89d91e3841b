r6a and r6b, the two grid pitches of r4 (trials)
================================================

r4 changed the power grid of r3 in three ways to mend its IR drop: M8 strap pairs every 6.48 um
instead of 12.96, M5 straps over every macro every 1.08 um instead of 2.16, and two cut rows in
the stacks over the register files. Trial r5t showed that the stacks take no capacity from the
global router. The IR drop of r4 has headroom (1.63% on VDD and 1.70% on VSS against 3%), so each
trial restores one of the two pitches and keeps the other, to learn which one the IR drop needs and
whether the global-route overflow clears without it:

- r6a: M5 straps over the macros every 2.16 um again (branch ``trial/r6a-macro-m5``, commit b00ca35)
- r6b: M8 strap pairs every 12.96 um again (branch ``trial/r6b-m8-pairs``, commit 9caebb0)

Each is r4 with that one line of ``flow/settings/power_grid.tcl`` changed, run from the synthesized
netlist of r4 to GDS at six threads, and then through the sign-off command's power and IR checks
alone (``signoff run signoff/rmc.toml -D build=build -j 2 --only power,ir``). The first IR run of
r6b was killed for memory beside the r6a run and was repeated alone.

=============================  ==============  ==============  ==============
Figure                         r4              r6a             r6b
=============================  ==============  ==============  ==============
M5 strap pitch over macros     1.08 um         2.16 um         1.08 um
M8 strap pair pitch            6.48 um         6.48 um         12.96 um
IR drop, VDD                   1.63%           2.65%           3.49% (fails)
IR drop, VSS                   1.70%           2.19%           2.68%
overflow, all layers           16 edges        11 edges        9 edges
overflow by layer              M6 12, M2 3,    M6 6, M2 5      M6 5, M2 3,
                               M3 1                            M4 1
M6 capacity at global route    1,270,808       1,270,808       1,270,808
final setup / hold             +17.9 / +9.9    +52.0 / +11.2   +39.5 / +12.1
router violations              0               0               0
cells, final netlist           127,125         122,511         124,169
standard-cell area             18,431 um²      18,093 um²      18,265 um²
power on the workload          148.6 mW        148.0 mW        148.8 mW
=============================  ==============  ==============  ==============

Timing, cells and overflow are the layout tool's own figures; IR drop and power are sign-off's
(r4 from run signoff-r4-ir). The IR drop needs the M8 pairs at 6.48 um: without them, the worst
VDD point (a macro clock buffer beside ``wcb.line_macro[9]``) drops 22 mV, 3.49%. The dense M5
straps over the macros are not needed for the limit: without them the worst point is
``wcb.line_macro[8]`` at 16.7 mV, 2.65%.

Neither trial clears the overflow. In all three layouts the edges lie at the same places: at the
west edge of the first register-file column, where its pins are (x = 58.1 to 59.9 um, the
macro's edge being at 59.18 um), and along its east side (x = 65.5 to 67.8 um), each one track
over the adjusted capacity and each with free tracks. The grid changes move the placement, and
the count moves with it, from 9 to 16 edges, as in r5t. The grid is not the cause. Over a
register file M2 and M4 are blocked, so a horizontal wire that crosses the column has to climb to
M6 at its edge, and the edge gcells carry those climbs beside the wires into the pins. Of the 185
nets through the 16 edges of r4, 33 reach a macro pin and the rest cross or pass the column. A
layout that clears the overflow has to take crossings away from the column's edge (for example
into the gaps between its bands, where M2 and M4 are free) or give M6 more capacity there.

Neither trial was adopted. r6a meets the IR limit and has 34 ps more setup slack, but it keeps
the overflow, which was the condition for a new layout of record. r4 stays the layout of record.
This is the fourth attempt at the overflow, after the pin strips of r3, a hundred congestion
rounds and trial r5t.
