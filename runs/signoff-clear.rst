Sign-off of the table clear ECO (signoff-clear, SC1 and SC2)
=============================================================

``signoff/rmc_clear.toml`` (name ``rmc-clear``) includes the same locked limits as ``rmc``. It
reads the patched copy's ``design.json``, RTL and bench from the build folder, takes the patched
copy's synthesis as ``files.synth`` and the ECO's final DEF and GDS, and freezes r8's final DEF
with ``pins``, ``pin_order``, ``outline``, ``placement`` and ``clock_tree``. The 22 removed cells
and the 2 added flops are listed under ``except``. Its goals are those of release 1.1 (standard-
cell area and power), cells added at most 60, twice the 30 cells of the cut cones, and no start
cell moved.

SC1
---

SC1 ran on the first layout of the ECO (commit b1b3afc) at six cores and was stopped after 38
minutes, once it had shown one fault. Every check that had ended passed (lock, size, structure,
bench, placement, design, coverage, equiv, frozen, grid, lvs, crossings, parasitics, slack,
corners, rtl, power, gatesim, macros, ir, drc, mutants) except one item of electrical::

    FAIL  electrical   12 of 13 items passed, 1290 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: west_req_data[90],
            west_req_data[91], west_req_data[92], west_req_data[93], west_req_data[95]

The operation decode read the five request pins directly. The ECO stage now puts a buffer of its
own behind each pin (commit 04e27cd, record eco-clear).

SC2
---

SC2 is the whole run on the layout of commit 04e27cd, ``signoff run signoff/rmc_clear.toml -D
build=build -j 6 --record``, started at 04:17:46 UTC on 2026-12-23 in the main build folder,
after ``make clear clear-gds`` had rebuilt the ECO from r8's final DEF. The own checks of the
ECO (``make clear-own-checks``) ran beside it and passed.

The command's report, without its notes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 51 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 103 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  structure    7 of 7 items passed, 107 s
    PASS  design       14 of 14 items passed, 265 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  coverage     3 of 3 items passed, 326 s
    PASS  frozen       6 of 6 items passed, 435 s
    PASS  grid         7 of 7 items passed, 583 s
    PASS  lvs          7 of 7 items passed, 593 s
    PASS  crossings    3 of 3 items passed, 656 s
    PASS  gatesim      24 of 24 items passed, 1049 s
    PASS  parasitics   3 of 3 items passed, 1054 s
    PASS  electrical   13 of 13 items passed, 1054 s
    PASS  slack        36 of 36 items passed, 1062 s
    PASS  corners      11 of 11 items passed, 1063 s
    PASS  rtl          7 of 7 items passed, 1140 s
    PASS  power        3 of 3 items passed, 1347 s
    PASS  macros       15 of 15 items passed, 1493 s
    PASS  ir           2 of 2 items passed, 1680 s
    PASS  drc          3 of 3 items passed, 1728 s
    PASS  mutants      2 of 2 items passed, 1962 s
    PASS  routing      5 of 5 items passed, 7071 s
    PASS  exceptions   3 of 3 items passed, 7111 s
    PASS  clocks       10 of 10 items passed, 7112 s
    PASS  constrained  19 of 19 items passed, 7113 s
    PASS  sdc          20 of 20 items passed, 7117 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmc-clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The command's last check ended 7,117 s (1 h 59 min) after it started, and the whole command
took 1 h 59 min of wall time. With ``--record`` it wrote 23 figures of ``rmc-clear`` to
``runs/signoff.csv``, beside the 23 of ``rmc`` from SR11, which it left as they were.

The frozen check compares the final layout with r8's final DEF: pins, pin order, outline,
placement and clock tree show no change beyond the 24 listed, and no listed name goes unused.

==================  ======
Frozen figure       SC2
==================  ======
cells added         37
cells removed       22
cells resized       15
cells moved         0
nets rerouted       164
==================  ======

The 37 cells added are the 28 of the patch, the 5 pin buffers, the 2 flops and 2 hold buffers
of the repair, against a goal of at most 60. The stage's repair resized 29 cells, new cells of
the patch among them; the frozen check counts only the 15 cells of r8 that changed size or
threshold in place.

=================================  ===================  ===================
Figure                             Release 1.1 (SR11)   Release 1.2 (SC2)
=================================  ===================  ===================
checks passed                      28                   29 (frozen added)
setup, func, SS                    +36.2 ps             +26.8 ps
setup, func, TT and FF             +180.3, +245.2 ps    +171.4, +246.3 ps
hold, func, FF                     +8.4 ps              +8.4 ps
hold, func, SS                     +24.1 ps             +24.4 ps
setup and hold, shift              +459 ps, +8.4 ps     +458 ps, +8.4 ps
port-register skew, SS, TT, FF     33.7, 27.2, 23.5 ps  33.5, 27.2, 23.5 ps
mean clock arrival, SS             394.2 ps             394.2 ps
clock slew, TT                     32.9 ps              32.9 ps
power on the workload, SS          146.6 mW             146.6 mW
standard cells' share              36.17 mW             36.18 mW
IR drop, VDD and VSS               1.94%, 1.84%         1.94%, 1.84%
cell area                          17,332.9 um²         17,334.9 um²
wire length                        1,213,911 um         1,215,461 um
routing: opens, violations,        0 of 117,115, 0, 0   0 of 117,130, 0, 0
shorts
synthesized cells (sign-off's      94,309               93,359, the patched
count)                                                  copy
mutants, all and control           29 of 30, 20 of 20   29 of 30, 20 of 20
coverage, lines and branches       100%, 100%           100% (995 lines),
                                                        100% (484 branches)
=================================  ===================  ===================

The worst setup path at SS is the ECO's, from ``west_req_valid`` through the operation decode
to ``west_skid.ready_q`` (+26.8 ps; +12.3 ps at the stage by the layout tool's own extraction).
The worst hold at FF is the scan link from ``merge.line_q[317]`` to
``command_reg.entry1_q[310]``, one of the two ends where the stage's repair added a hold buffer.
The bench ran its twelve runs with the new tests on the patched RTL and on both netlists
(gatesim 24 of 24), and the workload kept 68.01 GB/s each way with latencies of 5 and 4 cycles.

Of the mutants, the command proved one equivalent, and mutant 24 of the cache's victim class
survives as in SR11; it is proved to change no transfer (``tests/formal/prove.sh``), and the
cache is unchanged by the patch. In the control draw it set mutant 108 aside by its own rule
and drew another.

Notes of the command worth keeping: the rtl check's proof of the final netlist against the
patched RTL rests on 20,000 random cycles for 54 of its 74,427 compare points (bit 0 of the
write data of the remap RAMs among them), as in SR11; the equiv check gave no such note. The
DRC deck ran on 98 of the die's 486 windows, and macro timing and power rest on typical views.

SC2 ran in the main build folder and not from a clean clone, so it is not the release run of
release 1.2. That run, SR12, is one ``make signoff`` from a clean clone of commit 3d2e78b that
signed off ``rmc`` and ``rmc-clear`` together, and it gave every recorded figure of SC2 (record
signoff-release-1.2).
