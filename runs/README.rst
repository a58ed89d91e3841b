Run records
===========

Each record in this folder explains a decision taken from a run of synthesis, simulation or
layout. The table lists every run with its commit and the figures of the last stage that it
reached. Timing is the layout tool's own report in mode func at the slow corner, not sign-off,
and TNS is 0 where WNS is positive. Overflow is that of global route, and the DRC count is the
detailed router's until the sign-off checks run. Area is that of the standard cells and macros.
Synthesis and simulation runs have no layout figures.

.. list-table::
   :header-rows: 1
   :widths: 5 12 14 9 6 8 9 8 14 15

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Worst hold
     - Global-route overflow
     - DRC
     - Area
     - Record
   * - s1
     - b5a4738
     - synthesis, 32 entries
     -
     -
     -
     -
     -
     - not recorded (94,134 cells)
     - synth-entries
   * - s2
     - b5a4738
     - synthesis, 16 entries
     -
     -
     -
     -
     -
     - not recorded (82,450 cells)
     - synth-entries
   * - s3
     - 7962d5f
     - synthesis, 16, 32 and 64 entries
     -
     -
     -
     -
     -
     - not recorded
     - synth-entries
   * - s4
     - 9549648
     - synthesis, 24 entries
     -
     -
     -
     -
     -
     - 20,675 um² (94,325 cells)
     - synth-entries
   * - b1
     - before 7962d5f
     - testbench, twelve runs on the RTL
     -
     -
     -
     -
     -
     -
     - bench-latency
   * - r1
     - 32-entry netlist
     - final
     - +25.2 ps
     - 0
     - +5.7 ps
     - not recorded
     - not recorded
     - not recorded
     - floorplan-bands
   * - r2
     - ec8fb9e
     - final
     - +18.3 ps
     - 0
     - +11.5 ps
     - 31 tracks
     - 0
     - 20,823 um² (45.92%)
     - r2
   * - r3
     - 43d7bdd
     - GDS and a full sign-off run
     - +27.1 ps
     - 0
     - +11.8 ps
     - 4 tracks
     - 0
     - 25,572 um² (18,632 cells, 6,940 macros)
     - r3
   * - r4
     - 1a7367b
     - GDS, sign-off power and IR, then a full sign-off run
     - +17.9 ps
     - 0
     - +9.9 ps
     - 16 tracks
     - 0
     - 25,371 um² (18,431 cells, 6,940 macros)
     - r4
   * - r4-rebuild
     - a030b4b, ed082cb
     - GDS from a clean clone, then the own checks
     - +17.9 ps
     - 0
     - +9.9 ps
     - 16 tracks
     - 0
     - as r4
     - r4-rebuild
   * - r5t
     - 9d15a07 (branch trial/r5-stacks)
     - GDS, trial of one cut row over the register files
     - +37.6 ps
     - 0
     - +11.6 ps
     - 9 tracks
     - 0
     - 25,183 um² (18,243 cells, 6,940 macros)
     - r5t
   * - r6a
     - b00ca35 (branch trial/r6a-macro-m5)
     - GDS, trial of M5 straps over the macros every 2.16 um
     - +52.0 ps
     - 0
     - +11.2 ps
     - 11 tracks
     - 0
     - 25,033 um² (18,093 cells, 6,940 macros)
     - r6
   * - r6b
     - 9caebb0 (branch trial/r6b-m8-pairs)
     - GDS, trial of M8 pairs every 12.96 um
     - +39.5 ps
     - 0
     - +12.1 ps
     - 9 tracks
     - 0
     - 25,205 um² (18,265 cells, 6,940 macros)
     - r6
   * - eco-s4
     - b676765
     - ECO stage on a copy of r4: nothing to repair, final DEF unchanged
     - +17.9 ps
     - 0
     - +9.9 ps
     - as r4
     - 0
     - as r4
     - eco-trial
   * - eco-t1
     - b676765
     - ECO stage on r4 with 58 ps of setup uncertainty (trial)
     - +5.2 ps
     - 0
     - +9.9 ps
     - as r4
     - 0
     - 43 cells resized
     - eco-trial
   * - eco-t2
     - b676765
     - ECO stage on r4 with 18 ps of hold uncertainty (trial)
     - +17.8 ps
     - 0
     - +5.0 ps
     - as r4
     - 0
     - 2,270 buffers added
     - eco-trial
   * - eco-t3
     - 9ce8111
     - ECO stage on r4 with a 100 ps limit to one register (trial): the stage stopped and lost its
       database
     - -823.1 ps
     - -823.1 ps
     - +9.9 ps
     - as r4
     - not routed
     - as r4
     - eco-trial
   * - r7h
     - 5f44a79
     - trial: hold margins 6 ps at every stage, to GDS
     - +29.3 ps
     - 0
     - +8.8 ps
     - 12 tracks
     - 0
     - 25,189 um² (18,249 cells, 6,940 macros)
     - r7-hold
   * - r7g
     - 5f44a79
     - trial: no hold repair after the tree, to detailed route
     - +32.5 ps
     - 0
     - +8.3 ps
     - 14 tracks
     - 0
     - 25,349 um² (18,409 cells, 6,940 macros)
     - r7-hold
   * - r7d
     - 5f44a79
     - trial: the kit's delay cells free for hold repair, to GDS
     - +23.4 ps
     - 0
     - +11.3 ps
     - 11 tracks
     - 0
     - 24,884 um² (17,944 cells, 6,940 macros)
     - r7-hold
   * - views-shift
     - 1c9b88c
     - views check on r4's views with the shift-mode SDC: 33 of 33 passed
     -
     -
     -
     -
     -
     -
     - views-shift
   * - t1
     - 4c75c3a
     - trial: scan chains in leaf order after setup repair, to GDS
     - +42.4 ps
     - 0
     - +10.4 ps
     - 18 tracks
     - 0
     - 17,866 um² cells, 10,476 hold buffers
     - r8
   * - t2
     - 4c75c3a
     - trial: t1 with delay cells for hold repair, to GDS
     - +31.4 ps
     - 0
     - +11.9 ps
     - 20 tracks
     - 0
     - 17,503 um² cells, 8,724 hold buffers
     - r8
   * - t3
     - 4c75c3a
     - trial: t2 with input registers 35 ps early; the ECO stage left 2 slew violations and stopped
     - +33.9 ps
     - 0
     - +8.6 ps
     - 26 tracks
     - 0
     - 17,305 um² cells at route, 5,737 hold buffers
     - r8
   * - t4
     - 4c75c3a
     - trial: leaf order before setup repair, registers 30 ps early, design repair after hold repair, to GDS
     - +9.3 ps
     - 0
     - +12.8 ps
     - 15 tracks
     - 0
     - 18,065 um² cells, 12,249 hold buffers
     - r8
   * - t5
     - 4c75c3a
     - trial: t4 without the placement's own buffering, ties shared, to GDS
     - +37.9 ps
     - 0
     - +12.3 ps
     - 154 tracks
     - 0
     - 17,493 um² cells, 9,490 hold buffers
     - r8
   * - t6
     - 4c75c3a
     - trial: t4 with leaves split by stitched place, to GDS
     - +6.1 ps
     - 0
     - +10.2 ps
     - 13 tracks
     - 0
     - 17,773 um² cells, 10,638 hold buffers
     - r8
   * - t7
     - 4c75c3a
     - trial: t6 without the placement's own buffering, ties shared and kept, to GDS
     - +26.5 ps
     - 0
     - +12.3 ps
     - 245 tracks
     - 0
     - 17,408 um² cells, 9,887 hold buffers
     - r8
   * - t8
     - 4c75c3a
     - trial: t4 with leaves split by distance, to GDS
     - +14.6 ps
     - 0
     - +12.4 ps
     - 13 tracks
     - 0
     - 17,913 um² cells, 12,505 hold buffers
     - r8
   * - r8
     - 4cb2b91
     - final: layout of release 1.1 (t8 with ties shared and kept)
     - +33.7 ps
     - 0
     - +8.7 ps
     - 17 tracks
     - 0
     - 24,273 um² (17,333 cells, 6,940 macros), 7,523 hold buffers
     - r8
   * - views-r8
     - 2325e0c
     - views check on r8's derated views: 36 of 36 passed, bad inputs fail
     -
     -
     -
     -
     -
     -
     - r8
   * - eco-clear
     - 04e27cd
     - release 1.2: table clear ECO on r8's final DEF, patch proved in round 8 (28 cells above
       the cut, 2 flops, 2 substituted nets)
     - +12.2 ps
     - 0
     - +10.2 ps
     - none added to r8's 17
     - 0
     - 24,275 um² (17,335 cells, 6,940 macros), 7,525 hold buffers
     - eco-clear
   * - main-bench
     - 4eebdb9
     - simulation: the own testbench (lock, design, bench) on the RTL of release 1.3, 15 of 15
       bench items, slice_chain, pointer_handoff and dropped_return among them
     -
     -
     -
     -
     -
     -
     - r9
   * - r9a
     - 2b542fb
     - trial: r8's flow on the new RTL (without the packet's wait on lookup stage 4), to GDS
     - +39.2 ps
     - 0
     - +12.0 ps
     - 4 tracks
     - 0
     - 17,558 um² cells, 9,681 hold buffers; a port register 68.7 ps from the mean
     - r9
   * - r9b
     - a701e69
     - trial: port registers kept near their aim, hold margins of 3 ps after global route
     - +29.9 ps
     - 0
     - +12.6 ps
     - 16 tracks
     - 0
     - 17,685 um² cells, 10,098 hold buffers
     - r9
   * - r9c
     - 33731f3
     - trial: hold repair on misses alone, r8's margins
     - +38.2 ps
     - 0
     - +8.2 ps
     - 13 tracks
     - 0
     - 17,408 um² cells, 5,565 hold buffers
     - r9
   * - r9 (r9d)
     - 0f6ceb7
     - final: layout of release 1.3 (r9c with the scan enable's tree repaired for slew)
     - +38.2 ps
     - 0
     - +8.2 ps
     - 13 tracks
     - 0
     - 17,408 um² cells, 5,565 hold buffers
     - r9

Sign-off runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 30 36

   * - Run
     - Layout
     - Commit
     - Checks
     - Result
   * - signoff-r3
     - r3
     - 8056e8e
     - all
     - structure, mutants and ir failed; clocks, sdc, constrained and exceptions ended in error
       at the port audit's time-out of 180 minutes, with routing behind them (record r3)
   * - signoff-r4-ir
     - r4
     - 1a7367b
     - power, ir
     - both passed, drop 1.63% and 1.70%
   * - signoff-r4
     - r4
     - 1002f18
     - all but routing, clocks, sdc, constrained and exceptions, recorded
     - 23 passed, none failed (record signoff-r4)
   * - signoff-r4-audit
     - r4
     - a030b4b
     - routing, clocks, sdc, constrained, exceptions, with patience 8
     - all five passed their items in 4 h 19 min; routing's one failed item asked for the
       removal of its pending row, since nothing failed under it (record signoff-r4-audit)
   * - signoff-r4-project
     - r4
     - 223ab89
     - frozen, rebuilt, levels, faults
     - nothing to judge in this configuration (N/A)
   * - signoff-r4-whole
     - r4, rebuilt
     - c3aab48
     - all, recorded (``make signoff``, four cores)
     - SIGNOFF PASS: 28 passed, none failed, in 4 h 26 min (record signoff-r4-whole)
   * - signoff-release-1.0 (SR)
     - r4, rebuilt
     - d31eab0
     - all, compared with ``signoff.csv`` (``make signoff``, four cores)
     - SIGNOFF PASS: 29 passed, record among them, none failed (record signoff-release-1.0)
   * - signoff-release-1.1 (SR11)
     - r8, rebuilt
     - 1453711
     - all, recorded (``make signoff``, four cores)
     - SIGNOFF PASS: 28 passed, none failed, record N/A as it wrote ``signoff.csv``; setup +36.2 ps
       SS, hold +8.4 ps FF, 146.6 mW (record signoff-release-1.1)
   * - r6a-ir, r6b-ir
     - r6a, r6b
     - b00ca35, 9caebb0
     - power, ir
     - r6a passed, drop 2.65% and 2.19%; r6b failed, drop 3.49% on VDD and 2.68% on VSS
       (record r6)
   * - ci, early
     - CI placement
     - 1002f18
     - placement, sdc, constrained, exceptions on the placed layout
     - all passed
   * - r8-so
     - r8
     - 4cb2b91
     - slack, electrical, power, ir, placement, routing, parasitics, corners
     - all 8 passed: setup +36.2 ps SS, hold +8.4 ps FF, 146.6 mW, drop 1.94% and 1.84% (record r8)
   * - r8-layout
     - r8
     - 4cb2b91
     - size, structure, equiv, rtl, gatesim, macros, grid, drc, lvs
     - all 9 passed (record r8)
   * - r8-crossings
     - r8
     - 4a55735
     - crossings
     - passed (record r8)
   * - r8-clocks
     - r8
     - 4cb2b91
     - clocks
     - passed: port skew 33.7 ps SS, 23.5 ps FF, clock slew 32.9 ps (record r8)
   * - r8-goals
     - r8
     - 4a55735
     - placement, power, goals
     - goals of release 1.1 passed (17,333 um², 36.17 mW); bench goals without figures, as the
       bench was not run (record r8)
   * - SC1 (rmc-clear)
     - eco-clear, first stage
     - b1b3afc
     - whole run, stopped after 38 minutes
     - every check that ended passed but electrical: port_buffers failed on 5 request pins read
       by the new decode with no buffer (record signoff-clear)
   * - SC2 (rmc-clear)
     - eco-clear
     - 04e27cd
     - whole run with ``--record``
     - SIGNOFF PASS, 29 passed: setup +26.8 ps SS, hold +8.4 ps FF, frozen with 37 cells added,
       22 removed, none moved, goals 12 of 12 (record signoff-clear)
   * - signoff-release-1.2 (SR12)
     - r8 and eco-clear, rebuilt
     - 3d2e78b
     - all, both configurations, recorded (``make signoff``, six cores)
     - SIGNOFF PASS for ``rmc`` (28 passed) and ``rmc-clear`` (29 passed), every file and
       recorded figure equal to SR11's and SC2's, 4 h 00 min (record signoff-release-1.2)
   * - r9c-quick
     - r9c
     - 33731f3
     - slack, electrical
     - slack passed (+45.3 ps setup, +5.5 ps hold); electrical failed on 25 pins of the scan
       enable's tree over the slew limit, up to 359 ps (record r9)
   * - r9d-quick
     - r9
     - 0f6ceb7
     - slack, electrical
     - both passed: +47.3 ps setup, +5.5 ps hold (record r9)
   * - signoff-release-1.3 (SR13)
     - r9, rebuilt
     - 10f694e
     - all, recorded (``make signoff``, eight cores)
     - not ended: 22 checks passed and 3 not applicable; routing, clocks, sdc, constrained,
       exceptions, levels, goals, faults and record had no verdict when the session stopped, the
       constraints audit still in its first pass (record signoff-release-1.3)
   * - signoff-release-1.3 (SR14)
     - r9
     - f800256
     - all, recorded (``make signoff``, eight cores, in SR13's clone and build folder)
     - SIGNOFF PASS, 28 checks passed; setup +47.3 ps, hold +5.5 ps, cell power 37.13 mW, port
       skew 38.0 ps SS, clock slew 32.1 ps (record signoff-release-1.3)
   * - r8-exceptions
     - r8, rebuilt
     - 3d2e78b
     - exceptions, stopped once its audit's rate was read
     - the same audit script as SR14's, 4.6 s a bit of ``east_ret_data`` (record
       signoff-release-1.3)
   * - model-1.3
     - none
     - 33731f3
     - ``make model``
     - no error found: messages 4,925,308 states, pipeline with the clear 17,621,642 states
   * - model-1.3b
     - none
     - a47cc31
     - ``make model`` (four threads, beside a sign-off run)
     - no error found: messages 4,925,308 states in 224 s, pipeline with the packet's present
       wait and two pages 26,331,930 states in 893 s, all 31 cover properties reached

``signoff.csv`` is written by the sign-off command (``--record``) and holds the figures of run
SR14 (signoff-release-1.3), layout r9, for ``rmc``. SR13 ended before it could record. The
figures of SR11 and SR12 for layout r8 stay at commit 3d2e78b, with those of run SC2 for
``rmc-clear``. Release 1.0 (commit d31eab0) keeps the file of run
signoff-r4-whole. The runs signoff-r4-audit and signoff-r4-project were not recorded.
