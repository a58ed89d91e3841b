r8, hold repair by cause
========================

Layout r4 adds 18,932 hold buffers to the synthesized netlist, 15% of its cells (record r4,
Added cells). Layout r8 keeps the RTL, the synthesized netlist, the floorplan, the pins and the
margins of r4 and removes four causes of that repair: scan links across clock leaves, registers
behind the input ports clocked after the mean arrival, delay cells barred from hold repair, and a
tie cell for every tied pin. It has 7,523 hold buffers and 17,332.9 um² of standard cells.

Every run below started from the synthesized netlist and the first three stages of r4 (rebuilt
here with the same hashes as in record signoff-release-1.0) at the default six threads. The
figures are the layout tool's own, from the stage reports, ``scripts/count_cells.py`` and
``scripts/scan_links.py``. Sign-off figures are in the last section.

Causes and changes
------------------

**Scan links across leaves.** The chains are stitched by place before the clock tree exists. In
r4, 11,963 of the 22,514 links between two flops joined flops on different leaves of the tree,
and hold repair after the tree buffered 5,681 of them, against 10 of the 10,551 links within one
leaf (``scan_links.py`` on the tree stage of r4). After the tree, and after the tree is evened
out, ``flow/scan_reorder.tcl`` now puts the inner flops of each chain in leaf order. A chain keeps
its flops, its ends and its changes of clock edge. The flops of one leaf follow each other where
each lies within 12 um of the one before (``scan_reorder_span``), and a group of them is visited
where the stitched order first reached it. Only SI pins change nets.

::

    cts: scan chains in leaf order, 13027 SI pins moved, links across leaves 13261 before and 3043 after
    cts: scan links 74433 um long before and 86935 um after, the longest 163.1 um and 170.5 um

**Input port registers.** The minimum input delay of 0 ps counts from the register nearest the
mean clock arrival, and the registers behind the input ports were clocked on average 7.6 ps after
the mean at SS and at the mean at FF. The clock tree stage now asks the tree builder for the 2,879
registers behind the ``west_`` and ``east_`` inputs to be clocked 30 ps early at SS
(``input_register_lead``); the builder builds that latency into the tree as skew (tools/README.rst).
The clock check keeps every port register within 47.05 ps of the mean at each corner.

**Delay cells.** The flow's list of cells not to use is the platform's, which bars every cell of
fractional drive to ease congestion, and so the kit's delay cells ``HB1xp67`` to ``HB4xp67`` too.
Hold repair now may use their regular-threshold flavour, which has the most delay and the least
leakage, at every stage (``repair_hold`` in ``flow/read_constraints.tcl``). Design repair runs
again after hold repair on global routes, because a delay cell drives weakly.

**Tie cells.** Design repair gave each of the 746 tied pins a tie cell of its own, 704 of them on
the write masks of the register files. The placement stage now lets up to 8 tied pins of one
value within a 10 um square share one tie (``flow/share_ties.tcl``), and marks the shared nets
so that later repairs keep them whole. The kit's tie cells have no capacitance, slew or fanout
limit. 114 tie cells remain.

Stage by stage
--------------

Hold buffers inserted at each stage, and the cells of each stage's DEF (standard cells only, as
sign-off counts them):

==============  ==============  ==============  =====================  =====================
Stage           Hold buffers,   Hold buffers,   Cells, area, r4        Cells, area, r8
                r4              r8
==============  ==============  ==============  =====================  =====================
placement       14              14              107,136, 16,664.1 um²  106,503, 16,623.5 um²
clock tree      14,090          4,411           122,436, 18,033.8 um²  111,056, 17,156.1 um²
global route    2,996           3,098           125,308, 18,279.2 um²  113,798, 17,332.9 um²
detailed route  1,817           0               127,125, 18,430.7 um²  113,798, 17,332.9 um²
final           18,932          7,523           127,125, 18,430.7 um²  113,798, 17,332.9 um²
==============  ==============  ==============  =====================  =====================

================================  ================  ================
Figure                            r4                r8
================================  ================  ================
hold buffers, scan-in paths       9,461             1,543
hold buffers, functional paths    9,058             5,003
hold buffers, macro inputs        413               977
delay cells among them            0                 6,791
hold buffer area                  1,542.9 um²       518.5 um²
scan links across leaves, final   11,960 (6,515     2,952 (1,065
                                  buffered)         buffered)
setup after route, SS             +17.9 ps          +33.7 ps
hold after route, FF              +9.9 ps           +8.7 ps
input registers against the       -7.6 ps SS,       -26.8 ps SS,
mean, on average                  -0.1 ps FF        -14.3 ps FF
port registers, farthest from     19.3 ps SS,       34.5 ps SS,
the mean                          11.1 ps FF        24.4 ps FF
global-route overflow             16 tracks         17 tracks
router violations                 0                 0
================================  ================  ================

The figures of r4's input registers come from ``flow/report_clock.tcl`` run on r4's final
database with the report of this commit. The detailed route stage of r8 repairs nothing, because
global route leaves setup and hold above the stage margins on extracted wires.

Hold paths
----------

The worst hold paths of r4 at FF after route were scan links between skid entries (such as
``east_skid.entry0_q[478]`` to ``east_skid.entry1_q[479]``, +9.9 ps). In r8 the worst is an input
path, ``east_ret_data[8]`` to ``east_skid.entry1_q[8]`` (+8.7 ps), whose register is one of those
that the tree clocked late (221.3 ps against the reference register's 205.0 ps at FF), repaired
with one ``HB1xp67``. The second is a path from an input register clocked early,
``west_skid.entry1_q[515]`` to ``inflight.addr_q[1453]``, repaired with one ``HB2xp67``: an early
input register moves hold need to the registers behind it.

The hold buffers on macro inputs rose from 413 to 977, and early input registers behind the
write data of the register files are the cause. ``scripts/macro_hold.tcl``, run by ``sta`` on
each final netlist and SPEF at FF, lists every macro input pin with its hold buffers, the
start of its worst hold path, and the clock arrivals at that start and at the macro:

==================================  ==================  ==================
Figure, at FF                       r4                  r8
==================================  ==================  ==================
macro input pins timed              1,407               1,407
hold buffers on them                413                 977
pins launched by                    727                 740
``west_skid.entry0_q``
hold buffers on those pins          378                 892
clock at ``west_skid.entry0_q``,    194.8 ps            196.1 ps
mean over those pins
clock at the register files that    224.9 ps            235.9 ps
they write, mean
hold buffers on all other macro     35                  85
input pins
==================================  ==================  ==================

``west_skid.entry0_q`` takes ``west_req_data`` and ``west_wr_data`` straight from the ports, and
the write-combining buffer writes the write data into the register files with no register
between. In r8 these registers ask
for a clock 30 ps early. Their clock stayed where it was (+1.3 ps), while the register files
that they write were clocked 11.0 ps later, with the mean of the tree (214.0 ps in r4 and
226.0 ps in r8 at FF, sign-off). The tree gave the lead by clocking the other sinks later, not
the input registers earlier. The skew of those write paths grew from 30.1 to 39.8 ps, so each
needs about 10 ps more delay before a macro's 50 ps hold time is met, and the 740 pins took 514
more buffers. The other 715 macro input pins are constant and have no timed path in either
layout: the 704 write-mask pins of the register files, tied high, and the top write-address bit
of each of the 11, which the zero-extended entry index holds low.

Where hold is repaired
----------------------

Trial r7g (record r7-hold) moved all hold repair from placement estimates to global routes and
found the same total. In r8, repair after the tree on placement estimates inserts 4,411 buffers,
repair on global routes 3,098 more, and repair on extracted wires none. The worst hold slack falls from
+12.0 ps at the end of the tree stage, on estimates, to +8.9 ps on global routes and +8.7 ps on
extracted wires. How far routing moves each repaired end was not measured end by end. The
stages and margins of repair are left as in r4.

Trials
------

Each trial added one change, or replaced one, in a clone of commit 4c75c3a. All ran to GDS but
t3, whose ECO stage left two slew violations on delay cells and stopped. Hold buffers and area are
those of the final DEF (t3: detailed route).

====  =========================================  =======  ==========  ========  =======  ======
Run   Change                                     Hold     Area, um²   Overflow  Setup,   Hold,
                                                 buffers                        ps       ps
====  =========================================  =======  ==========  ========  =======  ======
r4    release 1.0                                18,932   18,430.7    16        +17.9    +9.9
t1    leaf order, before hold repair             10,476   17,866.0    18        +42.4    +10.4
t2    t1 with delay cells                        8,724    17,503.0    20        +31.4    +11.9
t3    t2 with input registers 35 ps early        5,737    17,304.6    26        +33.9    +8.6
t4    leaf order before setup repair, 30 ps      12,249   18,064.9    15        +9.3     +12.8
      early, design repair after hold repair
t5    t4 with placement's own buffering          9,490    17,492.6    154       +37.9    +12.3
      dropped, ties shared
t6    t4, leaves split by stitched place         10,638   17,772.9    13        +6.1     +10.2
t7    t6 with placement's own buffering          9,887    17,408.2    245       +26.5    +12.3
      dropped, ties shared and kept
t8    t4, leaves split by distance               12,505   17,913.3    13        +14.6    +12.4
r8    t8 with ties shared and kept               7,523    17,332.9    17        +33.7    +8.7
====  =========================================  =======  ==========  ========  =======  ======

- In t1 to t3 the leaf order came after setup repair. Some new links joined a weak flop output
  to a far SI pin, and the tree stage ended at -187 ps of setup (-233.9 ps in t3) on placement
  estimates, which global route mended. From t4 on, setup repair follows the new order.
- A group of one leaf was first ordered by the mean stitched place of its flops. A leaf whose
  flops lie on both halves of a strip then landed mid-chain, with two long links. Splitting
  leaves by stitched place (t6) shortened those links but doubled the links across leaves. Groups
  are now split by distance and visited where the stitched order first reaches them (t8, r8).
- Placement without its own buffering and sizing (t5, t7) saved about 360 um² but crowded the
  west edge of the first register-file column, and global route overflowed by 154 and 245 tracks
  there. It was not taken.
- Ties shared without a mark went back to one for each pin at the next repair (t5). Marked, they
  stay (t7, r8).
- Small changes move the count a lot. t8 and r8 differ only in the ties, yet t8 ended global
  route at -12.1 ps of setup, and the repair on extracted wires, which runs when either margin is
  missed, added 2,556 hold buffers. At a fixed thread count every run repeats exactly (r8's final
  DEF hash e70e3f8cfe1bf63c was reached twice), but a change anywhere before global route can
  move the count by a few thousand. A clean clone of commit 14d9f82 rebuilt r8 with ``make gds``
  from synthesis in 2 min 42 s, to the same final DEF.

Sign-off
--------

Run r8-so is ``signoff run signoff/rmc.toml -D build=build -j 4 --only
slack,electrical,power,ir,placement,routing,parasitics,corners`` on layout r8. All eight checks
passed (SIGNOFF PARTIAL, since the others were left out):

::

    PASS  placement    4 of 4 items passed, 69 s
    PASS  parasitics   3 of 3 items passed, 851 s
    PASS  electrical   13 of 13 items passed, 851 s
    PASS  slack        36 of 36 items passed, 854 s
    PASS  corners      11 of 11 items passed, 854 s
    PASS  power        3 of 3 items passed, 865 s
    PASS  routing      5 of 5 items passed, 1260 s
    PASS  ir           2 of 2 items passed, 1319 s
    figures: die_area_um2=46485 core_area_um2=45351 cell_area_um2=17333 wire_length_um=1.2139e+06
      power_mw=146.63 period_ns=0.941 setup_slack_ns=0.036217 hold_slack_ns=0.008421

=================================  ==================  ==================
Figure                             r4 (SR)             r8 (r8-so)
=================================  ==================  ==================
setup, func, SS                    +24.1 ps            +36.2 ps
hold, func, FF                     +10.8 ps            +8.4 ps
hold, func, SS                     +20.5 ps            +24.1 ps
setup and hold, shift              +466 ps, +10.8 ps   +459 ps, +8.4 ps
power on the workload, SS          148.6 mW            146.6 mW
macros' share                      110.5 mW            110.5 mW
standard cells' share              38.1 mW             36.1 mW
IR drop, VDD and VSS               1.63%, 1.70%        1.94%, 1.84%
cell area                          18,430.7 um²        17,332.9 um²
=================================  ==================  ==================

Of r8's 36.1 mW, leakage is 3.0 mW and the clock tree 9.9 mW. The worst hold path at FF is
``east_ret_data[446]`` into ``east_skid.entry1_q[446]``, an input whose register the tree did
not clock early. The worst setup path at SS (``scripts/worst_path.tcl`` on the sign-off
command's SS parasitics) runs from ``remap.l1_read_valid_q`` to ``addr_in[7]`` of
``remap.way[3].ram.macro`` through 21 cells, 755.4 ps in cells and 34.5 ps in wires, with two
hold cells on it. In r4 it ran from ``csc.wb_tag_q[11]`` to ``csc.write_back_addr_q[31]``
through 23 cells, 7 of them full adders, 808.2 ps in cells and 13.0 ps in wires.

Run r8-layout (``--only size,structure,equiv,rtl,gatesim,macros,grid,drc,lvs``, six cores)
passed all nine: the final netlist is proved equal to the synthesized one and to the RTL, the
bench passes on the final netlist in 24 of 24 gate-level runs, and DRC and LVS are clean. Run
r8-goals (``--only placement,power,goals``) judged the goals of release 1.1 that
``signoff/rmc.toml`` now holds: 17,333 um² of standard cells (at most 17,600) and 36.17 mW of
standard-cell power (at most 38.1); the bench goals of that run had no figure, since the bench
was left out. Run r8-crossings (``--only crossings``) passed: the scan chains in their new order
end on no synchronizer stage.

Run r8-clocks (``--only clocks``, two cores, 3 h 23 min) passed all 10 items: every port
register lies within 33.7 ps (SS), 27.2 ps (TT) and 23.5 ps (FF) of the mean arrival, against
47.05 ps, and the worst clock-pin slew at TT is 32.9 ps. The audit of constraints and exceptions
was not run on r8; only the whole run gives it. The own
checks passed: scan shift simulation of all 16 chains, SLVT share (5.78%), the floorplan check
on the placement and on the final layout (chains in their new order), the cell count against
the release targets, the bus plan and ``make check-views`` with its bad inputs.

Not done
--------

- The placement's buffering of small nets and the headroom buffers of design repair stay as in
  r4 (t5 and t7 above). The area target is met without that change.
- The global-route overflow is 17 tracks against r4's 16, at the same register-file edge. The
  recovery did not change the cause (record r6).
