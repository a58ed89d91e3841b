Release run of release 1.0 (signoff-release-1.0, SR)
====================================================

Release 1.0 is commit d31eab0 (no tag names it). The repository was cloned afresh at that commit,
with an empty build folder, and built and signed off with one command::

    make signoff SIGNOFF_JOBS=4

Build
-----

Synthesis and the layout ran at the default six threads from 02:47 UTC; the GDS was written at
02:56 and the own checks ended at 03:00 (scan shift over 16 chains, the four-state check, SLVT
share 4.80%, the floorplan check with 128 items, the bus plan, and the views check with 22 of 22
items and its bad input). Every stage's DEF equals r4's, the synthesized netlist is
0f96abe6ab34ca3a, the GDS 1cb391fa8e4246e7, and the eight views equal the r4 views file for
file. The bus plan of the run equals the committed ``doc/bus_plan.rst``.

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
6_3_eco            c2de28377a6b5b49
6_final            929999849e6e1e87
=================  ==================

Report
------

The sign-off command ran from 03:00 to 08:20 UTC at four cores (the whole make took 5 h 10 min;
its largest process held 13.2 GB). Trials and CI ran beside it, which made the port audit slower
than in run SW. Without ``--record``, the record check compared the run's figures with
``runs/signoff.csv`` from run SW and passed.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 94 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  structure    7 of 7 items passed, 122 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 314 s
    PASS  crossings    3 of 3 items passed, 430 s
    PASS  grid         7 of 7 items passed, 432 s
    PASS  equiv        6 of 6 items passed, 907 s
    PASS  lvs          7 of 7 items passed, 1019 s
    PASS  placement    4 of 4 items passed, 1894 s
    PASS  rtl          7 of 7 items passed, 2373 s
    PASS  power        3 of 3 items passed, 2524 s
    PASS  macros       15 of 15 items passed, 3013 s
    PASS  parasitics   3 of 3 items passed, 3142 s
    PASS  electrical   13 of 13 items passed, 3142 s
    PASS  slack        36 of 36 items passed, 3158 s
    PASS  corners      11 of 11 items passed, 3161 s
    PASS  ir           2 of 2 items passed, 3394 s
    PASS  gatesim      24 of 24 items passed, 3519 s
    PASS  drc          3 of 3 items passed, 6154 s
    PASS  mutants      2 of 2 items passed, 6663 s
    PASS  exceptions   3 of 3 items passed, 17177 s
    PASS  constrained  19 of 19 items passed, 17181 s
    PASS  clocks       10 of 10 items passed, 17181 s
    PASS  sdc          20 of 20 items passed, 17188 s
    PASS  routing      5 of 5 items passed, 17837 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of run SW (record signoff-r4-whole): setup +24.1 ps SS, hold +10.8 ps
FF, IR drop 1.63% and 1.70%, 148.6 mW, 0 routing violations of 130,442 nets, mutants 29 of 30 and
19 of 20. Coverage is 100% of lines (983 of 983) and of branches (475 of 475), against 99.59% and
99.79% in SW, from the bench runs that commit 4783f1c added. The pending list still holds the
global-route overflow, so this is the plain whole run and not the ``--release`` run.

Correction
----------

The time given above, 03:00 to 08:20 UTC, does not fit the run's own figures. The sign-off
command's last check (routing) ended 17,837 s, 4 h 58 min, after the command started, by its
report, and the whole ``make signoff``, which runs synthesis, layout and the own checks before
the command, took 5 h 10 min of wall time. The logs of the run were on a machine that has since
been replaced, so the start and end times cannot be read again.

