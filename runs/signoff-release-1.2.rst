Release run of release 1.2 (signoff-release-1.2, SR12)
======================================================

Release 1.2 is commit 3d2e78b (no tag names it): layout r8 (run record r8) of release 1.1 and,
on it, the table clear ECO (record eco-clear). The commit changes only comments and documents
against 04e27cd, whose layout run SC2 signed off (record signoff-clear). The repository was
cloned afresh at 3d2e78b into a folder of its own, with an empty build folder, and built and
signed off with one command::

    make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

The recipe runs the own checks of r8 and of the ECO and then the two sign-off configurations one
after the other, ``rmc`` and then ``rmc-clear``, each at six threads. They did not run side by
side: one whole sign-off of this block used up to 27.3 GB of the machine's 48 GB here (Time and
memory, below). Nothing else ran on the machine while the command ran, beyond reading its files
and folders.

Build
-----

The make started at 07:25:43 UTC on 2026-12-23. Synthesis and the layout of r8 ran at the
default six threads: the synthesized netlist was written at 07:26:02, the final DEF at 07:29:22
and the GDS at 07:29:54. The patched copy's synthesis followed at 07:30:11, and the cut (``make
clear-patch``) proved its patch in round 8, as before: the cut proof and the patched netlist's
proof were both EQUIVALENT. The ECO stage wrote its final DEF at 07:34:24 and its GDS at
07:34:50. The views of r8 and of the ECO were written by 07:38:14, each corner's in a session
of its own. The own checks of both ended at 07:38:28, when the first sign-off command started.

The own checks of r8 passed as in SR11: scan shift over 16 chains, the four-state check, SLVT
share 5.78% (RVT 93,869, LVT 13,349 and SLVT 6,580 of 113,798 cells), the floorplan check on
the placement and on the final layout (128 items each), 113,798 standard cells of 17,332.9 um²
with 7,523 hold buffers (6,791 of them delay cells), the bus plan, and the views check with 36
of 36 items and its three bad inputs. The own checks of the ECO passed as in run eco-clear:
scan shift over 16 chains of 1,475 or 1,476 flops, the four-state check on the patched RTL,
SLVT share 5.78% (RVT 93,873, LVT 13,356 and SLVT 6,584 of 113,813 cells), the layout check
with 128 of 128 items, 113,813 standard cells of 17,334.9 um² with 7,525 hold buffers, and the
views check with 36 of 36 items.

The netlists, stage DEFs and GDS files that were compared are identical to those of SR11 and of
the ECO that SC2 signed off, byte for byte (SHA-256, first 16 digits; the ECO's files were
compared with the main build folder, from which SC2 read them, and r8's also with record
signoff-release-1.1):

==================================  ==================  =====================================
File                                SHA-256             Equal to
==================================  ==================  =====================================
synthesis ``synth/rmc.v``           0f96abe6ab34ca3a    SR11, r8
1_floorplan DEF                     e671ba39e0b9c84b    SR11, r8
2_scan_swap DEF                     73965a1744ab9277    SR11, r8
3_scan_stitch DEF                   7ce27b4d405bb9bb    SR11, r8
4_place DEF                         549a5be3fbfc2e55    SR11, r8
5_cts DEF                           f52eca25a8413b4e    SR11, r8
6_1_groute DEF                      40242752455357aa    SR11, r8
6_2_route DEF                       acb1f304e6632472    SR11, r8
6_3_eco DEF                         acb1f304e6632472    SR11, r8
6_final DEF                         e70e3f8cfe1bf63c    SR11, r8
6_final GDS                         97feb04038666c9f    SR11, r8
patched copy's synthesis            da76737230d5f668    SC2's build (04e27cd)
patch script of the cut             de081e3eeeec14ab    SC2's build
cut report                          bb22940e2c98bab1    SC2's build
ECO final DEF                       abb6b3625703dfaa    SC2's build
ECO final GDS                       c84a2f1a23c3ebdd    SC2's build
ECO final netlist                   0674f78ad72f1729    SC2's build
==================================  ==================  =====================================

The nine hand-off views of r8 (``build/views``) and the nine of the ECO
(``build/eco/table_clear/views``) equal those of the main build folder, from which SR11's views
and SC2's were compared before, file for file.

rmc
---

The command ``signoff run signoff/rmc.toml -D build=build -j 6 --record --out
build/signoff/rmc`` ran from 07:38:28 to 09:30:05 UTC, 1 h 52 min: its last check (sdc) ended
6,697 s after it started, by its own report. Its report, without its notes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  design       14 of 14 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 61 s
    PASS  bench        15 of 15 items passed, 74 s
    PASS  placement    4 of 4 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  crossings    3 of 3 items passed, 175 s
    PASS  grid         7 of 7 items passed, 175 s
    PASS  lvs          7 of 7 items passed, 456 s
    PASS  equiv        6 of 6 items passed, 568 s
    PASS  macros       15 of 15 items passed, 839 s
    PASS  electrical   13 of 13 items passed, 901 s
    PASS  parasitics   3 of 3 items passed, 903 s
    PASS  slack        36 of 36 items passed, 907 s
    PASS  corners      11 of 11 items passed, 908 s
    PASS  gatesim      24 of 24 items passed, 915 s
    PASS  rtl          7 of 7 items passed, 937 s
    PASS  power        3 of 3 items passed, 1261 s
    PASS  ir           2 of 2 items passed, 1497 s
    PASS  drc          3 of 3 items passed, 1610 s
    PASS  mutants      2 of 2 items passed, 1864 s
    PASS  routing      5 of 5 items passed, 6624 s
    PASS  exceptions   3 of 3 items passed, 6693 s
    PASS  clocks       10 of 10 items passed, 6694 s
    PASS  constrained  19 of 19 items passed, 6694 s
    PASS  sdc          20 of 20 items passed, 6697 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    figures: bench_read_gbps=68.01 bench_write_gbps=68.01 bench_request_latency_min_cycles=5
      bench_request_latency_max_cycles=5 bench_return_latency_min_cycles=4
      bench_return_latency_max_cycles=4 bench_cycles=7968 synth_cells=94309 die_area_um2=46485
      core_area_um2=45351 cell_area_um2=17333 wire_length_um=1.2139e+06 power_mw=146.63
      period_ns=0.941 setup_slack_ns=0.036217 hold_slack_ns=0.008421 timed_endpoints=1.0063e+05
      exceptions=4 excepted_endpoints=4 max_delays_ns=0.941 request_latency_spread_cycles=0
      return_latency_spread_cycles=0 cell_power_mw=36.17
    SIGNOFF PASS rmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The report's items are those of SR11, word for word but for the paths of the build folder: the
report files of both runs (``report.json``) hold the same 257 items, the same figures and the
same notes, and differ only in the seconds that the bench's simulation took (2.68 s against
2.94 s), which no limit reads and the command does not record. ``--record`` rewrote the 23
figures of ``rmc`` in ``runs/signoff.csv`` with the values that SR11 had written, so the file's
lines of ``rmc`` are unchanged. The worst paths are those of record r8 and SR11: setup at SS
+36.2 ps from ``remap.l1_read_valid_q`` to ``addr_in[7]`` of ``remap.way[3].ram.macro``, and hold
at FF +8.4 ps from ``east_ret_data[446]`` to ``east_skid.entry1_q[446]``. Mutant 24 survives in
the draw of all mutants (96.7%), and in the control draw the command set mutant 107 aside by its
own rule and drew another in its place (20 of 20), as in SR11.

rmc-clear
---------

The command ``signoff run signoff/rmc_clear.toml -D build=build -j 6 --record --out
build/signoff/rmc-clear`` ran from 09:30:18 to 11:25:56 UTC, 1 h 56 min: its last check
(routing) ended 6,938 s after it started, by its own report. Its report, without its notes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 100 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  bench        15 of 15 items passed, 101 s
    PASS  design       14 of 14 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  coverage     3 of 3 items passed, 302 s
    PASS  frozen       6 of 6 items passed, 374 s
    PASS  lvs          7 of 7 items passed, 499 s
    PASS  grid         7 of 7 items passed, 623 s
    PASS  crossings    3 of 3 items passed, 723 s
    PASS  power        3 of 3 items passed, 992 s
    PASS  gatesim      24 of 24 items passed, 1128 s
    PASS  parasitics   3 of 3 items passed, 1183 s
    PASS  electrical   13 of 13 items passed, 1184 s
    PASS  slack        36 of 36 items passed, 1200 s
    PASS  corners      11 of 11 items passed, 1204 s
    PASS  macros       15 of 15 items passed, 1247 s
    PASS  rtl          7 of 7 items passed, 1299 s
    PASS  ir           2 of 2 items passed, 1453 s
    PASS  drc          3 of 3 items passed, 1882 s
    PASS  mutants      2 of 2 items passed, 2126 s
    PASS  exceptions   3 of 3 items passed, 6833 s
    PASS  constrained  19 of 19 items passed, 6835 s
    PASS  clocks       10 of 10 items passed, 6835 s
    PASS  sdc          20 of 20 items passed, 6836 s
    PASS  routing      5 of 5 items passed, 6938 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    figures: bench_read_gbps=68.01 bench_write_gbps=68.01 bench_request_latency_min_cycles=5
      bench_request_latency_max_cycles=5 bench_return_latency_min_cycles=4
      bench_return_latency_max_cycles=4 bench_cycles=7968 synth_cells=93359 die_area_um2=46485
      core_area_um2=45351 cell_area_um2=17335 wire_length_um=1.2155e+06 power_mw=146.64
      period_ns=0.941 setup_slack_ns=0.026782 hold_slack_ns=0.008391 timed_endpoints=1.0063e+05
      exceptions=4 excepted_endpoints=4 max_delays_ns=0.941 request_latency_spread_cycles=0
      return_latency_spread_cycles=0 cell_power_mw=36.18
    SIGNOFF PASS rmc-clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The report's items are those of SC2, word for word but for the paths of the build folder: the
report files of both runs hold the same 264 items, the same figures and the same notes, and
differ only in the seconds that the bench's simulation took (2.60 s against 2.93 s). As for
``rmc``, ``--record`` rewrote the 23 figures of ``rmc-clear`` in ``runs/signoff.csv`` with the
values that SC2 had written, so the file is unchanged by the run.

The frozen check compares the ECO's final layout with r8's final DEF (the frozen check's own
figures, which it does not record):

==================  ======  ======
Frozen figure       SC2     SR12
==================  ======  ======
cells added         37      37
cells removed       22      22
cells resized       15      15
cells moved         0       0
nets rerouted       164     164
==================  ======  ======

The 37 cells added are the 35 that the ECO stage places (28 of the patch, 5 pin buffers and 2
flops) and the 2 hold buffers of its repair, against a goal of at most 60. Pins, pin order,
outline, placement and clock tree show no change beyond the 24 names listed under ``except``,
and no listed name goes unused.

Figures
-------

=================================  ===================  ===================  ===================
Figure                             Release 1.1 (SR11)   ``rmc-clear`` (SC2)  ``rmc-clear`` (SR12)
=================================  ===================  ===================  ===================
checks passed                      28                   29 (frozen added)    29
setup, func, SS                    +36.2 ps             +26.8 ps             +26.8 ps
setup, func, TT and FF             +180.3, +245.2 ps    +171.4, +246.3 ps    +171.4, +246.3 ps
hold, func, FF                     +8.4 ps              +8.4 ps              +8.4 ps
hold, func, SS                     +24.1 ps             +24.4 ps             +24.4 ps
setup and hold, shift, SS and FF   +459 ps, +8.4 ps     +458 ps, +8.4 ps     +458 ps, +8.4 ps
port-register skew, SS, TT, FF     33.7, 27.2, 23.5 ps  33.5, 27.2, 23.5 ps  33.5, 27.2, 23.5 ps
clock slew, TT                     32.9 ps              32.9 ps              32.9 ps
power on the workload, SS          146.6 mW             146.6 mW             146.6 mW
standard cells' share              36.17 mW             36.18 mW             36.18 mW
IR drop, VDD and VSS               1.94%, 1.84%         1.94%, 1.84%         1.94%, 1.84%
cell area                          17,332.9 um²         17,334.9 um²         17,334.9 um²
routing: opens, violations,        0 of 117,115, 0, 0   0 of 117,130, 0, 0   0 of 117,130, 0, 0
shorts
mutants, all and control           29 of 30, 20 of 20   29 of 30, 20 of 20   29 of 30, 20 of 20
coverage, lines and branches       100%, 100%           100%, 100%           100% (995), 100%
                                                                             (484)
bench: rate each way, latencies    68.01 GB/s, 5 and 4  68.01 GB/s, 5 and 4  68.01 GB/s, 5 and 4
=================================  ===================  ===================  ===================

``rmc`` in SR12 gave every figure of SR11 (the column of release 1.1). In ``rmc-clear`` the
worst setup path at SS is the ECO's, from ``west_req_valid`` through the operation decode to
``west_skid.ready_q`` (+26.8 ps), and the worst hold at FF is the scan link from
``merge.line_q[317]`` to ``command_reg.entry1_q[310]`` (+8.4 ps), as in SC2. Mutant 24 of the
cache's victim class survives, as in SR11 and SC2; it is proved to change no transfer
(``tests/formal/prove.sh``). In the control draw the command set mutant 108 aside by its own
rule and drew another.

Time and memory
---------------

The whole ``make signoff`` took 4 h 00 min of wall time (07:25:43 to 11:26:10, by ``time``):
12 min 45 s for synthesis, both layouts, the views and both sets of own checks, 1 h 52 min for
``rmc`` and 1 h 56 min for ``rmc-clear``. The machine's memory in use, read every 30 s, was
at most 27.3 GB (at 09:49, in ``rmc-clear``), and the largest single process held 15.9 GB.
Run side by side, the two configurations would have needed about twice the first figure, more
than the machine's 48 GB, so the recipe's order stands.

Not run or not compared
-----------------------

- The ``--release`` run: the pending list holds the global-route overflow of r8 (17 gcell
  edges one track over), so the command's release mode cannot pass, and both runs are the plain
  whole runs. The ECO adds no overflow of its own.
- The record check compared nothing (N/A in both reports), since ``--record`` wrote the file.
  The comparison with SR11 and SC2 above was made on the two runs' report files instead.
- Antenna (the kit has no antenna rules), rebuilt, levels and faults are N/A in both
  configurations, and frozen in ``rmc``, which freezes nothing.
- The notes of both runs stand as in SR11 and SC2: the rtl check's proof of the final netlist
  against the RTL rests on 20,000 random cycles for 60 of 74,421 compare points in ``rmc`` and 54
  of 74,427 in ``rmc-clear``; the DRC deck ran on 98 of the die's 486 windows; macro timing and
  power rest on typical views.
- ``make clear-model``, the protocol model of the clear, is not part of ``make signoff`` and was
  not run again; its figure (17,621,642 states) is that of run eco-clear.

