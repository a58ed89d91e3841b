Release run of release 1.3 (signoff-release-1.3, SR13)
======================================================

Release 1.3 is commit 10f694e (no tag names it): layout r9 (run record r9) of the RTL that holds
the table clear and the changes of design review rows G1 to G4. The repository was cloned afresh
at 10f694e into a folder of its own, with an empty build folder, and built and signed off with
one command::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

The recipe builds synthesis, the layout and the views, runs the own checks and then the whole
sign-off of ``rmc`` at eight threads. The layout ran at the default six threads. A CI run on a
clean clone of the same commit ran beside its first 20 minutes.

Build
-----

The make started at 23:58:13 UTC on 2026-12-23. The synthesized netlist was written at 23:58:52,
the final DEF at 00:07:00 and the GDS at 00:07:45. The views were written by 00:10:12, each
corner's in a session of its own, and the own checks ended at 00:12:10, when the sign-off command
started.

The own checks passed: scan shift over 16 chains of 1,474 or 1,475 flops, the four-state check,
SLVT share 9.40% (RVT 86,943, LVT 16,166 and SLVT 10,698 of 113,807 cells), the floorplan check
on the placement and on the final layout (128 items each), 113,807 standard cells of 17,408.0 um²
with 5,565 hold buffers (4,104 of them delay cells), the bus plan, and the views check with 36 of
36 items (11,612 port arcs per corner within 1 ps of the block's own slack) and its three bad
inputs.

Every file of the build that was compared is identical, byte for byte, to the one that layout
run r9d wrote in the main build folder (SHA-256, first 16 digits):

==================================  ==================
File                                SHA-256
==================================  ==================
synthesis ``synth/rmc.v``           f230b84b5be7167c
1_floorplan DEF                     de3bb9b760ac438e
2_scan_swap DEF                     494303dd11e110c6
3_scan_stitch DEF                   6a191c24bed2576f
4_place DEF                         e9c3c01a1be95865
5_cts DEF                           440418c958b71f60
6_1_groute DEF                      c21705ce096cf763
6_2_route DEF                       97a911f534ee3103
6_3_eco DEF                         cb13b6dc9ee28998
6_final DEF                         d8c550b235a0e08c
6_final GDS                         8f2ea1b2bcb88ad8
6_final netlist                     e6aa130bf9b83cad
==================================  ==================

Sign-off
--------

``signoff run signoff/rmc.toml -D build=build -j 8 --record --out build/signoff/rmc`` started at
00:12:10. Its checks ended in this order, each with the seconds since the command started::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 85 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  structure    7 of 7 items passed, 132 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  crossings    3 of 3 items passed, 414 s
    PASS  grid         7 of 7 items passed, 443 s
    PASS  equiv        6 of 6 items passed, 490 s
    PASS  lvs          7 of 7 items passed, 1064 s
    PASS  placement    4 of 4 items passed, 1204 s
    PASS  gatesim      24 of 24 items passed, 1863 s
    PASS  macros       15 of 15 items passed, 2407 s
    PASS  rtl          7 of 7 items passed, 2755 s
    PASS  power        3 of 3 items passed, 2761 s
    PASS  parasitics   3 of 3 items passed, 2784 s
    PASS  electrical   13 of 13 items passed, 2784 s
    PASS  drc          3 of 3 items passed, 2791 s
    PASS  slack        36 of 36 items passed, 2796 s
    PASS  corners      11 of 11 items passed, 2798 s
    PASS  mutants      2 of 2 items passed, 2997 s
    PASS  ir           2 of 2 items passed, 3291 s

Notes of those checks: rtl rests on 20,000 random cycles for 58 of its 74,379 compare points
(bit 0 of the write data of three remap RAMs among them), mutants left survivors 23 and 107 (both
proved by ``tests/formal/prove.sh``), and ir read a worst drop of 10.4 mV, 1.66%, on VDD. The
command writes its figures and ``report.json`` only when the run ends, so these checks gave
verdicts and no figures.

Routing, clocks, sdc, constrained, exceptions, levels, goals, faults and record had no verdict
when the session stopped, and the stop ended the run. The checks of the timing group wait for
the command's audit of the constraints, which runs one single-threaded timer for each mode.
That audit traces the paths of each port twice, before and after the path exceptions. It started
at 00:59. At 03:05 its first pass in mode func had traced 2,516 ports and the one in mode shift
2,634, of about 2,900, each ``west_wr_data`` bit taking about 5 s; the second pass had not begun.
In SR12 the whole sign-off of r8 ended 1 h 52 min after the command started. Why the audit is so
much slower on r9 is not known yet. The next whole run has to start early enough to give it
about four hours more than on r8.

Time and memory
---------------

Memory in use, sampled every 30 s, peaked at 30.5 GB at 00:29:46, with the largest single
process at 12.8 GB. The run used 8 cores until about 00:59 and two from then on.

Not done
--------

- The nine checks above have no verdict, and ``--record`` wrote nothing, so ``runs/signoff.csv``
  keeps the figures of SR11 for ``rmc``.
- ``--release``: the global-route overflow row (13 tracks on r9) keeps the release mode from
  passing.
- The layout and congestion pictures were drawn from the main build folder's r9, whose files
  equal SR13's.
