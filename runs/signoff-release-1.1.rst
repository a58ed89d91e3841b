Release run of release 1.1 (signoff-release-1.1, SR11)
======================================================

Release 1.1 is commit 1453711 (no tag names it): layout r8 (run record r8) with the derated
hand-off views. The repository was cloned afresh at that commit into a folder of its own, with an
empty build folder, and built and signed off with one command::

    make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

Build
-----

The make started at 23:09:51 UTC on 2026-12-22. Synthesis and the layout ran at the default six
threads; the final DEF was written at 23:12:10 and the GDS at 23:12:32, and the own checks ended
at 23:14:36, when the sign-off command started. The own checks passed: scan shift over 16 chains,
the four-state check, SLVT share 5.78% (RVT 93,869, LVT 13,349 and SLVT 6,580 of 113,798 cells),
the floorplan check on the placement and on the final layout (128 items each), the cell count
(113,798 standard cells, 17,332.9 um², 7,523 hold buffers, 6,791 of them delay cells), the bus
plan, and the views check with 36 of 36 items and its three bad inputs.

Every stage's DEF equals that of layout run r8, and the nine views equal those of r8 file for
file. The synthesized netlist is 0f96abe6ab34ca3a, as in release 1.0, and the GDS
97feb04038666c9f.

=================  ==================
Stage              DEF, SHA-256
=================  ==================
1_floorplan        e671ba39e0b9c84b
2_scan_swap        73965a1744ab9277
3_scan_stitch      7ce27b4d405bb9bb
4_place            549a5be3fbfc2e55
5_cts              f52eca25a8413b4e
6_1_groute         40242752455357aa
6_2_route          acb1f304e6632472
6_3_eco            acb1f304e6632472
6_final            e70e3f8cfe1bf63c
=================  ==================

Report
------

The command's report, without its notes::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 61 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 104 s
    PASS  bench        15 of 15 items passed, 121 s
    PASS  crossings    3 of 3 items passed, 172 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  placement    4 of 4 items passed, 292 s
    PASS  lvs          7 of 7 items passed, 431 s
    PASS  power        3 of 3 items passed, 1083 s
    PASS  electrical   13 of 13 items passed, 1161 s
    PASS  parasitics   3 of 3 items passed, 1163 s
    PASS  slack        36 of 36 items passed, 1167 s
    PASS  corners      11 of 11 items passed, 1167 s
    PASS  macros       15 of 15 items passed, 1189 s
    PASS  rtl          7 of 7 items passed, 1189 s
    PASS  ir           2 of 2 items passed, 1352 s
    PASS  gatesim      24 of 24 items passed, 1628 s
    PASS  drc          3 of 3 items passed, 2662 s
    PASS  mutants      2 of 2 items passed, 3076 s
    PASS  exceptions   3 of 3 items passed, 7002 s
    PASS  clocks       10 of 10 items passed, 7003 s
    PASS  constrained  19 of 19 items passed, 7003 s
    PASS  sdc          20 of 20 items passed, 7005 s
    PASS  routing      5 of 5 items passed, 7083 s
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

The sign-off command ran from 23:14:36 UTC to 01:12:39 on 2026-12-23 at four cores: its last
check (routing) ended 7,083 s, 1 h 58 min, after it started, by its own report. The whole ``make
signoff`` took 2 h 03 min of wall time (23:09:51 to 01:12:40), synthesis, layout and the own
checks included. Only short timing analyses and one CI run ran beside it. The audit of the
constraints (exceptions, clocks, constrained and sdc) ended 7,005 s after the command started,
against 17,188 s in run SR, which shared the machine with trials. With ``--record`` the record check wrote 23 figures to ``runs/signoff.csv`` and compared
none (N/A); the file is committed as the run wrote it. The pending list still holds the
global-route overflow, so this is the plain whole run and not the ``--release`` run.

=================================  ===================  ===================
Figure                             Release 1.0 (SR)     Release 1.1 (SR11)
=================================  ===================  ===================
checks passed                      29 (record among     28 (record N/A, as
                                   them)                it wrote the file)
setup, func, SS                    +24.1 ps             +36.2 ps
hold, func, FF                     +10.8 ps             +8.4 ps
hold, func, SS                     +20.5 ps             +24.1 ps
setup and hold, shift              +466 ps, +10.8 ps    +459 ps, +8.4 ps
port-register skew, SS, TT, FF     17.7, 12.6, 12.2 ps  33.7, 27.2, 23.5 ps
mean clock arrival, SS             385.3 ps             394.2 ps
clock slew, TT                     31.4 ps              32.9 ps
power on the workload, SS          148.6 mW             146.6 mW
macros' share                      110.5 mW             110.5 mW
standard cells' share              38.1 mW              36.17 mW
IR drop, VDD and VSS               1.63%, 1.70%         1.94% (12.2 mV),
                                                        1.84% (11.6 mV)
cell area                          18,430.7 um²         17,332.9 um²
wire length                        1,219,510 um         1,213,911 um
routing: opens, violations,        0, 0, 0              0 of 117,115, 0, 0
shorts
mutants, all and control           29 of 30, 19 of 20   29 of 30, 20 of 20
coverage, lines and branches       100%, 100%           100%, 100%
=================================  ===================  ===================

The goals check passed 10 of 10 items, the two goals of release 1.1 among them: 17,333 um² of
standard cells (at most 17,600) and 36.17 mW of standard-cell power (at most 38.1). Every
figure that runs r8-so, r8-layout, r8-crossings, r8-clocks and r8-goals gave on layout r8 came
out the same here. The worst paths are those of record r8: setup at SS from
``remap.l1_read_valid_q`` to ``addr_in[7]`` of ``remap.way[3].ram.macro``, hold at FF from
``east_ret_data[446]`` to ``east_skid.entry1_q[446]``.

Of the mutants, the command proved mutant 17 equivalent, and mutant 24
survives in the draw of all mutants (96.7%). In the control draw it set mutant 107 aside by its
own rule, without proof, and drew another in its place, which the bench caught (20 of 20, 100%;
in run SR 107 counted as a survivor, 19 of 20). The project's own proofs that 24 and 107 change
no transfer stand as before (``tests/formal/prove.sh``).

Notes of the command worth keeping, as it printed them: the proof of the final netlist against
the RTL rests on 20,000 random cycles for 60 of its 74,421 compare points, such as bit 0 of the
write data of three remap RAMs, and is not a full proof there (the equiv check, which proves the
final netlist against the synthesized one, gave no such note); paths and power through the three
macro types are estimates, since their views are typical only; the DRC deck ran on 98 of the
die's 486 windows; and nets with a non-default rule were held to the LEF's spacing, not to that
rule's.
