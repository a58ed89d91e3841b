r9, the layout of release 1.3
=============================

Release 1.3 lays the block out again from its RTL, which now holds the table clear of release
1.2 and the changes of design review rows G1 to G4 (commits 40dbb0e and 2b542fb). Those changes
touch the buffer, the cache, the remap unit, the in-flight reads and the return pipeline, more
than a functional ECO on r8 could carry. The flow of r8 was the starting point. Four trials were
run in turn, each at six threads from synthesis or from the tree stage, and each change below
came from the reports of the trial before it. r9d is layout r9.

Trials
------

**r9a** (r8's flow, the RTL of commit 2b542fb without the stage-4 term of the packet's wait)
met setup and hold, and left 4 tracks of global-route overflow, but missed two targets.
``response_reg.valid0_q``, which drives ``west_rsp_valid``, was clocked 69.8 ps after the mean
at SS, behind a chain of three BUFx2 of the tree that fed it alone, where the clock check allows
47.05 ps. And there were 9,681 hold buffers, against at most 9,500::

    [INFO RCX-0910] Routed: setup slack 39.228, total 0.000, hold slack 3.828, pins at or over limits 0.
    [INFO RSZ-0046] Found 12 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2332 hold buffers.

The repair on extracted wires inserted 2,332 buffers for 12 ends under the 8 ps margin, because
the layout tool's hold repair also pads every end that meets its margin narrowly, over the whole
block. Global route had padded 2,503 ends the same way.

**r9b** moved any port register clocked more than 20 ps from its aim onto a nearby tree net
(``flow/cts.tcl``) and lowered the hold margins after global route to 3 ps. The new netlist's
tree needed no move, and its port registers lay within 38.8 ps of the mean. Detailed routing
left 2 ends at 0.9 ps of hold, and the repair for them inserted 1,772 buffers, again by padding:
10,098 hold buffers, and 17,685.2 um² of standard cells against at most 17,600.

**r9c** gave the flow's hold repair the layout tool's option that repairs only the ends that
miss the margin (``tools/pnr_options.tcl``), and restored r8's margins of 8 ps after routing and
5 ps in the ECO stage. Hold buffers fell to 5,565 and the standard-cell area to 17,408.0 um².
The sign-off command's slack and electrical checks on r9c (run r9c-quick) passed slack, with
+45.3 ps of setup and +5.5 ps of hold, and failed electrical::

    fail slew/func/SS: 25 pins over; worst rebuffer1216/A 0.3594 ns (at most 0.32), rebuffer1221/A 0.3592 ns (at most 0.32)

All 25 pins lie on three nets of the scan enable's buffer tree. The functional constraints hold
scan enable constant, a constant net gets no slew in the flow's timing, and the repairs after
placement had sized that tree down unseen. With scan enable free, the flow reads the same 25
pins at up to 371 ps.

**r9d** counts and repairs slew, capacitance and fanout in the ECO stage with scan enable free
(``flow/eco.tcl``). The ECO stage resized three INVx1 of the tree to their SLVT flavour and
routed 6 nets again, and left no violation.

===============================  ===========  ===========  ===========  ===========
Figure                           r9a          r9b          r9c          r9d
===============================  ===========  ===========  ===========  ===========
setup after route, SS            +39.2 ps     +29.9 ps     +38.2 ps     +38.2 ps
hold after route, FF             +12.0 ps     +12.6 ps     +8.2 ps      +8.2 ps
port registers from the mean,    68.7 ps      38.8 ps      39.4 ps      39.4 ps
SS
hold buffers                     9,681        10,098       5,565        5,565
standard-cell area               17,558.0     17,685.2     17,408.0     17,408.0
                                 um²          um²          um²          um²
global-route overflow            4 tracks     16 tracks    13 tracks    13 tracks
slew over the limit, flow with   not          not          25 pins      0
scan enable free                 counted      counted
===============================  ===========  ===========  ===========  ===========

Setup, hold and the clock figure are the flow's own (``6_3_eco_summary.rpt`` and
``6_3_eco_clock.rpt``), and the cell figures those of ``make count-cells``. The global-route
overflow stays on the pending list: 12 of r9's 13 tracks lie at x = 121.4 um, the east edge of
the east register-file column, where wires crossing the column climb to M6, as in r4 and r8.
