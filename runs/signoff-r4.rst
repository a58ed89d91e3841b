Sign-off of layout run r4
=========================

The sign-off command ran on layout run r4 at commit 1002f18, with every check except routing,
clocks, sdc, constrained and exceptions, and recorded its figures in ``runs/signoff.csv``
(written by ``signoff run ... --record``). Every check that ran passed. In the full run on r3,
four of the five left out ended in error at the time-out of their port audit (180 minutes in mode
func), because on the routed layout it traces each port on its own, and routing waited behind
them. The earlier full run on r3 is described in run
record r3.

::

    PASS  structure    7 of 7 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 685 s
    PASS  lvs          7 of 7 items passed, 1373 s
    PASS  gatesim      24 of 24 items passed, 1756 s
    PASS  ir           2 of 2 items passed, 2781 s
    PASS  rtl          7 of 7 items passed, 2893 s
    PASS  slack        36 of 36 items passed, 3162 s
    PASS  drc          3 of 3 items passed, 3273 s
    PASS  mutants      2 of 2 items passed, 3370 s
    SIGNOFF PARTIAL rmc (not signed off): 23 passed; not applicable: antenna, record; not run:
      frozen, routing, clocks, sdc, constrained, exceptions, rebuilt, levels, faults

==========  ===============  ===============  ===============
Mode        Corner           Setup slack      Hold slack
==========  ===============  ===============  ===============
func        SS               +24.1 ps         +20.5 ps
func        TT               +170.1 ps        +16.6 ps
func        FF               +242.5 ps        +10.8 ps
shift       SS               +465.9 ps        +20.5 ps
shift       TT               +606.9 ps        +16.6 ps
shift       FF               +681.1 ps        +10.8 ps
==========  ===============  ===============  ===============

The worst hold path at the fast corner runs from ``east_skid.entry0_q[386]`` to the scan input of
``east_skid.entry1_q[67]``. Other figures of the run:

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
IR drop                                1.63% VDD (10.3 mV), 1.70% VSS
                                       (10.7 mV)
power on the workload, slow corner     148.6 mW, 110.5 mW of it in macros
coverage                               99.59% lines, 99.79% branches
mutants caught                         29 of 30, and 19 of 20 in control
synthesized cells                      94,309, 23,603 registers
standard-cell area, final              18,431 um²
=====================================  ===================================

Several notes of the run bound what it shows. Paths that touch the macros rest on their
typical-only views. The rtl check proves the final netlist against the RTL except 53 of 74,421
compare points, which rest on 20,000 random cycles. The DRC deck ran on 98 of the die's 486
windows, and 38,377 markers in 14 rules that the kit's own blocks also break are not judged.
ASAP7 has no LVS deck, so the LVS check traces the GDS's metal and vias to the cells' pins and
extracts no device. The macros have no layout and are taken as their LEF pins.
