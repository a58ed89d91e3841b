Release runs of release 1.3 (signoff-release-1.3, SR13 and SR14)
=================================================================

Release 1.3 is commit f800256 (no tag names it), which changes only records, documents and a
timing report script against 10f694e: layout r9 (run record r9) of the RTL that holds
the table clear and the changes of design review rows G1 to G4. For SR13 the repository was cloned
afresh at 10f694e into a folder of its own, with an empty build folder, and built and signed off with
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
Memory in use, sampled every 30 s, peaked at 30.5 GB at 00:29:46, with the largest single
process at 12.8 GB. The run used 8 cores until about 00:59 and two from then on.

SR14, the whole run
-------------------

The same clone was brought to f800256 by a fast-forward, whose changes feed no stage of the
build, and the same command was run again in the same build folder::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

The make started at 04:09:14 UTC on 2026-12-24. It found every stage's inputs unchanged and
rebuilt nothing, ran the own checks with the same results as SR13, and started the sign-off
command at 04:12:27. The command ended at 10:25:26 with SIGNOFF PASS, 22,370 s after it
started, and the whole make took 6 h 16 min (largest process 12.96 GB). Its report, without
its notes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  structure    7 of 7 items passed, 116 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 165 s
    PASS  placement    4 of 4 items passed, 251 s
    PASS  coverage     3 of 3 items passed, 266 s
    PASS  crossings    3 of 3 items passed, 429 s
    PASS  equiv        6 of 6 items passed, 499 s
    PASS  grid         7 of 7 items passed, 600 s
    PASS  lvs          7 of 7 items passed, 1129 s
    PASS  gatesim      24 of 24 items passed, 2011 s
    PASS  electrical   13 of 13 items passed, 2429 s
    PASS  parasitics   3 of 3 items passed, 2434 s
    PASS  macros       15 of 15 items passed, 2436 s
    PASS  slack        36 of 36 items passed, 2445 s
    PASS  corners      11 of 11 items passed, 2448 s
    PASS  power        3 of 3 items passed, 2518 s
    PASS  rtl          7 of 7 items passed, 2592 s
    PASS  drc          3 of 3 items passed, 2971 s
    PASS  ir           2 of 2 items passed, 3129 s
    PASS  mutants      2 of 2 items passed, 3140 s
    PASS  routing      5 of 5 items passed, 22174 s
    PASS  exceptions   3 of 3 items passed, 22362 s
    PASS  clocks       10 of 10 items passed, 22365 s
    PASS  constrained  19 of 19 items passed, 22365 s
    PASS  sdc          20 of 20 items passed, 22370 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    figures: bench_read_gbps=68.01 bench_write_gbps=68.01 bench_request_latency_min_cycles=5
      bench_request_latency_max_cycles=5 bench_return_latency_min_cycles=4
      bench_return_latency_max_cycles=4 bench_cycles=7968 synth_cells=95471 die_area_um2=46485
      core_area_um2=45351 cell_area_um2=17408 wire_length_um=1.2259e+06 power_mw=147.64
      period_ns=0.941 setup_slack_ns=0.047336 hold_slack_ns=0.005472 timed_endpoints=1.0058e+05
      exceptions=4 excepted_endpoints=4 max_delays_ns=0.941 request_latency_spread_cycles=0
      return_latency_spread_cycles=0 cell_power_mw=37.125
    SIGNOFF PASS rmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==========================================================
Item                               SR14
=================================  ==========================================================
setup, hold                        +47.3 ps, +5.5 ps
cell power on the workload         37.13 mW (at most 38.1), 147.64 mW with the macros
clock port skew, func              38.0 ps SS, 31.4 ps TT, 27.0 ps FF (limit 47.05 ps), 0 of
                                   4,353 port registers over
clock slew at TT                   32.1 ps (limit 60 ps), 0 of 23,589 pins over
clock arrival, mean                395.1 ps SS, 284.0 ps TT, 220.9 ps FF
routing                            0 violations, 0 of 117,119 signal nets open, 0 shorts,
                                   0 nets above M7; 1,225,859 um of wire, 1,244,916 vias
exceptions, timed endpoints        4 exceptions, each matching paths; 100,578 endpoints
=================================  ==========================================================

``--record`` wrote the 23 figures of ``rmc`` into ``runs/signoff.csv``, which is committed as the
run wrote it. The command counts 95,471 synthesized cells where the synthesis report gives
95,723. The notes are those of SR13, and routing adds that nets with a non-default rule were held
to the LEF's spacing, not to that rule's.

The audit of the constraints took most of the run. It started at 04:55 in each mode, with the
two modes side by side, and traced 2,936 ports before the exceptions and 2,936 after. Its first
pass ended at about 07:46 in mode shift and a few minutes later in mode func, and both second
passes ended by 10:25. The time of a port
ranged from under a second for most outputs to about 6 s for an input bit such as those of
``east_ret_data`` and ``west_wr_data``. The cause does not lie in layout r9. With r8's final layout
(rebuilt at 3d2e78b, final DEF e70e3f8cfe1bf63c) the command wrote the same audit script, paths
aside, and traced bits of ``east_ret_data`` at 4.6 s a port in a run of the exceptions check
alone beside SR14, where SR14 traced bits of ``west_req_data`` at the same rate at the same time.
That run was stopped once both rates were read. SR11 and SR12 ran the same audit on r8 in under
two hours.

Not done
--------

- ``--release``: the global-route overflow row (13 tracks on r9) keeps the release mode from
  passing, so SR14 is the plain whole run.
- The layout and congestion pictures were drawn from the main build folder's r9, whose files
  equal those of SR13 and SR14.
