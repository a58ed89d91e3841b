Whole sign-off run on layout r4 (signoff-r4-whole)
==================================================

The block is signed off. One whole run of the sign-off command, with nothing left out, ended in
**SIGNOFF PASS** on the layout that ``make signoff`` rebuilt from a clean clone at commit c3aab48:
28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge in
this configuration. The lock was compared and matched.

Commit c3aab48 holds the frozen outline as fixed numbers in the floorplan settings (die 176.040 x
264.060 um, core 173.880 x 260.820 um), the locked limits with the goal ``die_area_um2`` between
46,485 and 46,486 um², ``patience`` 8 and the sign-off command's cores pinned by ``SIGNOFF_JOBS``.

Build and run
-------------

The layout was rebuilt from synthesis at six threads in a clean clone at c3aab48 (started 21:26
UTC). That make was stopped at global routing to pin the sign-off command at four cores, and the
next make went on from the stages already done. Every stage's DEF has the same SHA-256 as in r4,
so this is layout r4:

=================  ==================
Stage              DEF, SHA-256
=================  ==================
1_floorplan        e671ba39e0b9c84b
2_scan_swap        73965a1744ab9277
3_scan_stitch      7ce27b4d405bb9bb
4_place            7aa6c0fef6dc69f8
5_cts              0239f05f6a54b054
6_1_groute         448ea62c91f02e1f
6_2_route          c2de28377a6b5b49
6_final            929999849e6e1e87
=================  ==================

The synthesized netlist is 0f96abe6ab34ca3a and the date-free GDS 1cb391fa8e4246e7, as in record
r4-rebuild. The first start of the sign-off command ran where its lock check found no lock to
compare. It was stopped after two minutes and run again from a second clean clone at the same
commit, with its build folder linked to the rebuilt one, so that make redid no stage::

    make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

The own checks (scan shift over 16 chains, the four-state check, SLVT share, the floorplan check
and the bus plan) passed first. The sign-off command then ran from 21:37 to 02:03 UTC, 4 h 26 min,
at four cores. The largest process held 13.4 GB, and the machine used at most 33.9 GB in all,
other work included. The port audit of the timing checks took 3 h 29 min a mode, the two modes
side by side from 51 minutes into the run. The bus plan of the run equals the committed
``doc/bus_plan.rst``.

Report
------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  structure    7 of 7 items passed, 109 s
    PASS  bench        15 of 15 items passed, 210 s
    PASS  placement    4 of 4 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 290 s
    PASS  crossings    3 of 3 items passed, 358 s
    PASS  equiv        6 of 6 items passed, 858 s
    PASS  lvs          7 of 7 items passed, 867 s
    PASS  grid         7 of 7 items passed, 1609 s
    PASS  power        3 of 3 items passed, 2176 s
    PASS  rtl          7 of 7 items passed, 2228 s
    PASS  macros       15 of 15 items passed, 2514 s
    PASS  parasitics   3 of 3 items passed, 2905 s
    PASS  electrical   13 of 13 items passed, 2905 s
    PASS  slack        36 of 36 items passed, 2913 s
    PASS  corners      11 of 11 items passed, 2913 s
    PASS  gatesim      24 of 24 items passed, 3174 s
    PASS  ir           2 of 2 items passed, 3223 s
    PASS  drc          3 of 3 items passed, 5525 s
    PASS  mutants      2 of 2 items passed, 6074 s
    PASS  exceptions   3 of 3 items passed, 15599 s
    PASS  constrained  19 of 19 items passed, 15601 s
    PASS  clocks       10 of 10 items passed, 15601 s
    PASS  sdc          20 of 20 items passed, 15606 s
    PASS  routing      5 of 5 items passed, 15913 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` comes from this run. It holds the figures of run signoff-r4 and four more:
4 exceptions with 4 excepted endpoints, 100,626 timed endpoints, a maximum delay of 0.941 ns and
1.21951e6 um of signal wire.

==================================  ==========================================================
Figure                              Result
==================================  ==========================================================
setup, func                         +24.1 ps SS, +170.1 ps TT, +242.5 ps FF
hold, func                          +20.5 ps SS, +16.6 ps TT, +10.8 ps FF
setup, shift                        +465.9 ps SS, +606.9 ps TT, +681.1 ps FF
hold, shift                         as in func
clock port skew                     17.7 ps SS, 12.6 ps TT, 12.2 ps FF (at most 47.05 ps in
                                    func), 0 of 4,353 port registers over
clock slew                          31.4 ps (at most 60 ps), 0 of 23,603 pins over
static IR drop                      1.63% VDD, 1.70% VSS (at most 3%)
power on the workload, SS           148.6 mW
routing                             0 violations, 0 of 130,442 signal nets open, 0 shorts,
                                    0 nets above M7
LVS                                 0 opens of 130,444 nets, 0 shorts, 2,957 port labels
cells                               94,309 synthesized (93,770 without buffers and ties), 127,125
                                    placed, 18,431 um² of standard cells
coverage                            99.59% of lines, 99.79% of branches
mutants caught                      29 of 30, and 19 of 20 in control
bench                               68.01 GB/s each way, latency 5 and 4 cycles, no spread
die area                            46,485 um² (goal 46,485 to 46,486)
==================================  ==========================================================

Every figure equals that of the three partial runs on r4 (signoff-r4, signoff-r4-audit and
signoff-r4-project), which this run replaces as the record of the layout.

Notes and what the run leaves out
---------------------------------

- The rtl check compares the final netlist with the RTL with ``scan_en`` held at 0 and the scan
  outputs left out, and 53 of its 74,421 compare points rest on 20,000 random cycles. The full
  proof of the synthesized, placed and final netlists against the RTL is the project's own
  (``make eq-synth``, ``make eq-place``, ``make eq-final``).
- The DRC deck ran on 98 of the die's 486 windows, and 38,377 markers in 14 rules that the kit's
  own blocks break too are not judged. The macros are black boxes taken as their LEF pins, and
  the kit has no LVS deck, so LVS traces metal and vias to the cells' pins.
- Paths through the macros, macro power and the IR drop rest on the kit's typical-only macro
  views and the specification's macro powers, so they are estimates.
- The two surviving mutants (24 and 107) are proved to change no transfer outside the sign-off
  command (``tests/formal/prove.sh``).
- The run was made at c3aab48, before the new bench runs of commit 4783f1c (coverage 100%) and the
  RTL assertions of commit 39e4e56, which leave the synthesized netlist byte-identical.
- Global routing of r4 leaves 16 gcell edges one track over the adjusted capacity, which no
  check of the sign-off command judges. It stays in ``signoff/pending`` (records r4 and r6).
