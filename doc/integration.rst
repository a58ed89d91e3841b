Integration notes
=================

Omphacite-RMC is delivered as one hard block, ``rmc``, and the processor has one instance on each
of its twelve channels. The front end and correction engine connect on the west edge, and the
channel's scheduler and PHY data path on the east edge. The ports, fields, ordering and reset
behaviour are specified in Interface and behaviour, which is normative. These notes give what the
block needs from its neighbours and from the top, and what the top can rely on. They describe
release 1.1. Figures name the run that gave them: layout run r8, the whole sign-off run of
release 1.1 (signoff-release-1.1, SR11, at commit 1453711, SIGNOFF PASS), and the hand-off views
that the build of that run wrote (r8 views). The notes of release 1.0, with the figures of
layout r4, stand at commit d31eab0.

Outline and pins
----------------

The outline was fixed at RTL freeze. The origin is the lower left corner of the die.

========  ==============================  ==========
Outline   Width x height                  Area
========  ==============================  ==========
die       176.040 um x 264.060 um         46,485 um²
core      173.880 um x 260.820 um         45,351 um²
========  ==============================  ==========

The core is inset 1.08 um from the west and east edges and 1.62 um from the south and north
edges. Pins lie on M4 and M6 and alternate between the two in the order of each edge, starting
with M4. Each pin is 0.2 um deep from the die edge and one wire wide (0.024 um on M4, 0.032 um on
M6), and it is centred on a track of its layer. The south edge has no pins.

=====  =====  ===========  =====================  ==============
Edge   Pins   M4 and M6    Span, um               Order
=====  =====  ===========  =====================  ==============
west   1,519  760 and 759  y = 28.140 to 261.996  south to north
east   1,401  701 and 700  y = 28.140 to 261.852  south to north
north  35     18 and 17    x = 4.473 to 171.585   west to east
=====  =====  ===========  =====================  ==============

The order of every pin is committed with the layout flow, one file an edge in ``flow/pins/``, and
the LEF view gives each pin's shape. On the tall edges the line bits follow the buffer macros
inside, so that bit i of every line bus sits at the height of the macro that holds it. Band b
(b = 0 to 4) carries lines b and b + 5. Within a band the pins run, for j = 0 to 63, as bit
64b + j of the input bus, the same bit of the output bus, then bit 64(b + 5) + j of both. The
neighbours must take the same order.

====================  ===================  ===================================================
Section               Span, um             Pins, south to north
====================  ===================  ===================================================
band 0                28.140 to 56.016     west: ``west_wr_data`` and ``west_rsp_data``,
                                           east: ``east_ret_data`` and ``east_wr_data``,
                                           bits 0 to 63 and 320 to 383
band 1                67.020 to 94.928     the same buses, bits 64 to 127 and 384 to 447
band 2                105.900 to 133.776   the same buses, bits 128 to 191 and 448 to 511
band 3                144.780 to 172.688   the same buses, bits 192 to 255 and 512 to 575
band 4                183.660 to 211.536   the same buses, bits 256 to 319 and 576 to 639
west slice            222.588 to 250.384   ``west_wr_data`` and ``west_rsp_data`` bits 640 to
                                           703, in pairs
west control          250.524 to 261.996   ``west_rsp_valid``, ``west_rsp_ready``,
                                           ``west_rsp_tag``, ``west_rsp_status``,
                                           ``west_wr_valid``, ``west_wr_ready``,
                                           ``west_req_valid``, ``west_req_ready``,
                                           ``west_req_data`` bits 0 to 95
east control          211.788 to 261.852   ``east_ret_valid``, ``east_ret_ready``,
                                           ``east_ret_tag``, ``east_wr_valid``,
                                           ``east_wr_ready``, ``east_idle``,
                                           ``east_replay_valid``, ``east_replay_ready``,
                                           ``east_replay_tag``, ``east_cmd_valid``,
                                           ``east_cmd_ready``, ``east_cmd_data`` bits 0 to 95
====================  ===================  ===================================================

Buses in the control sections run from bit 0 upwards. The north edge carries ``scan_in[i]`` and
``scan_out[i]`` in pairs for chains 0 to 7, then ``scan_en``, ``clk`` and ``rst_n``, then the
pairs of chains 8 to 15, spread evenly over the edge. ``clk`` is on M6 at x = 87.996 um.

The LEF view obstructs the whole outline on M1 to M9. The top therefore places no cell and routes
no signal over the block, and it reaches each pin from outside the edge on the pin's own layer.
Inside, signals use M2 to M7, and M8 and M9 carry the power mesh.

Clock and reset
---------------

``clk`` is the only clock. It runs at 1.0625 GHz (941 ps) in functional mode and at 100 MHz in scan
shift. One tree from the ``clk`` pin serves every flop, clock gate and macro. The port budgets
count from the mean clock arrival at the flops of the block, so the top balances the clock of the
neighbouring port flops against that arrival.

======  ===============  ==================  ===============  ==========================
Corner  Mean arrival,    Port-register skew  Mean arrival,    Clock tree path in the
        SR11             (limit 47.05 ps),   r8 views         Liberty, min to max,
                         SR11                                 r8 views
======  ===============  ==================  ===============  ==========================
SS      394.2 ps         33.7 ps             373.6 ps         329.4 to 412.5 ps
TT      287.2 ps         27.2 ps             272.9 ps         238.8 to 300.4 ps
FF      226.0 ps         23.5 ps             215.0 ps         186.4 to 235.5 ps
======  ===============  ==================  ===============  ==========================

Sign-off drives ``clk`` with a ``BUFx4_ASAP7_75t_R``, while the views are written with no driver on
``clk``. On the final netlist and the layout's own parasitics the driver accounts for 12.8 ps of
the mean arrival at SS, 7.9 ps at TT and 5.3 ps at FF (``scripts/clock_mean.tcl``, run with each
SDC); the rest of the difference between the two columns, 7.8 ps at SS, is not broken down. The
tree and driver of the top add to the figures of the views in the same way. The mean arrival of
the views is taken over the 23,603 flops, midway between early and late arrival. The clock tree
path of the Liberty views runs from the earliest to the latest arrival at a flop, without
derates, for a clock edge with no transition time at the pin.

The registers behind the input ports ask for a clock 30 ps early (run record r8), which gives
the inputs hold slack inside the block, so the port-register skew at SS is 33.7 ps of the
47.05 ps allowed. The budgets still count from the mean arrival in the table.

``rst_n`` is active low and asynchronous at the pin. It passes a synchronizer of three flops, whose
last stage resets the port ready flops, and one more flop delays it for the logic behind them.
Every reset behind the synchronizer is synchronous. ``clk`` must run while ``rst_n`` is low, and
``rst_n`` must stay low for at least four cycles.

==========================================  ==============================================
Edge, counted from the first edge at which  What is seen at the ports
``rst_n`` is sampled low (edge 1)
==========================================  ==============================================
edges 1 to 4                                transfers still take place, and any transfer
                                            before edge 5 may be lost
after edge 4                                every ready is low
after edge 5                                every valid is low
==========================================  ==============================================

Release follows the same count. Readies may rise after the fourth edge at which ``rst_n`` is
sampled high, and the logic leaves reset one edge later. The block then comes up in this order:

==========================================  ==============================================
Event                                       When
==========================================  ==============================================
``east_ret_ready`` rises                    after the fourth edge at which ``rst_n``
                                            is sampled high
returns are taken and dropped               up to the edge at which the drain ends
remap table clear                           first 256 cycles after reset
drain ends                                  first edge, from the 260th at which
                                            ``rst_n`` is sampled high (the one at
                                            which the clear writes its last set), at
                                            which ``east_idle`` is sampled high
``west_req_ready`` rises                    within four cycles after the drain ends
==========================================  ==============================================

The scheduler may still perform and return the commands that it took before the reset, and the
block drops those returns. The scheduler raises ``east_idle`` once it holds no command of this
block that it has not performed and no read that it has not returned, and the block stays closed
to the west until then. A scheduler that is reset together with the block holds nothing and can
raise ``east_idle`` at once. ``east_idle`` is a level with no handshake and is timed as an east
input.

A reset of the block alone has these effects:

- Every read taken and not answered is lost and gets no response. Every write not yet sent east,
  and every dirty slice not yet written back, is lost.
- The remap table is cleared and the region bases return to zero, so the configuration must be
  loaded again.
- No port takes a transfer while the logic behind it is in reset.

The block has no time-out on reads in flight. A scheduler that loses commands, for example in a
reset of its own, leaves those reads unanswered and their tags in use, so the block must be reset
with it. A front end that is reset alone receives responses to its old tags and must discard them,
or be reset with the block.

Handshakes
----------

Every channel is valid/ready, and every output is driven from a flop.

========  ==============================  =========================================
Channel   Ports                           Rule
========  ==============================  =========================================
request   ``west_req_*``, ``west_wr_*``   beat and write data are one transfer, and
                                          the two readies are equal
response  ``west_rsp_*``                  responses leave in the order of returns
command   ``east_cmd_*``, ``east_wr_*``   command and write data are one transfer,
                                          and the scheduler keeps the readies equal
return    ``east_ret_*``                  ready falls during pauses
replay    ``east_replay_*``               carries a read tag only
drain     ``east_idle``                   a level, with no handshake
========  ==============================  =========================================

Every output has a two-entry output register. While any of them is full the block takes no
request and no return. A neighbour must therefore never make the ready of a block output wait for
the block to take a request or a return, or the two can wait on each other forever.

``east_ret_ready`` also falls in normal traffic, while the cache macro reads out a dirty victim,
writes the second word of a fill or serves a slice update that has waited 16 cycles. While every
output is ready it stays low for at most five cycles in a row, which happens when the second
word of a fill, the two reads of a dirty victim and such a slice update follow one another.

Obligations of the scheduler
----------------------------

- ``east_cmd_ready`` and ``east_wr_ready`` must come from one flop, so that they are equal in every
  cycle. The block counts a command only at an edge where both are high.
- Commands to one line address must be performed in the order in which they leave the block, and
  within one beat the read slot comes first.
- Every read and every spare read must be returned exactly once, with its 9-bit tag unchanged.
  Bit 8 of every tag that the block sends is zero, and a return with bit 8 set is taken and
  dropped. Writes and spare writes have no return. Returns may come in any order.
- A replay names a 7-bit read tag. The scheduler must send that read again with the same line
  address and tag, so it must keep the line address of the latest read of each tag.
- ``east_idle`` must be high only while the scheduler holds no command of this block that it has
  not performed and no read that it has not returned, and it must rise after every reset of the
  block.
- Spare reads and spare writes address the spare region, whose bases the configuration sets.
  They are ordinary line commands to the scheduler.

Obligations of the front end
----------------------------

- A read tag must not be reused until the read's response has been taken.
- ``west_wr_valid`` must be high exactly when the offered beat has a valid write slot, and the
  write data is transferred in the same cycle as the beat.
- Responses leave in the order of the returns, not of the requests. ``west_rsp_status`` bit 0
  marks a slice present, and bit 1 a table entry that could not be corrected.
- ``west_req_ready`` stays low during reset, the table clear and the drain. A configuration
  packet also holds later beats until it has taken effect, which waits for the lookups of earlier
  slots, the answers of earlier reads of remapped pages and the slice updates of earlier writes.
  Behind quiet traffic the next beat follows three cycles after the packet, and behind a remapped
  read whose return the scheduler holds back it waits for that return.

Configuration
-------------

Configuration packets arrive in-band on the request channel (Interface and behaviour, section
Configuration packet). After every reset the region bases must be written first, and then the
table entries that point into them. A base must not be changed while spare lines of its region may
be cached. Writing a base with the value that it holds changes nothing. Two valid entries of one
set must never hold the same tag. Two valid entries must never hold the same spare pointer.

From release 1.2 a table clear (operation 2) writes every entry invalid in one packet, and
leaves region bases, cache lines, buffered writes and reads in flight alone. It costs the
request port 259 cycles or more: ``west_req_ready`` is low from the packet's edge until the
clear has written its last set, and the next beat is taken at edge k+260 at the earliest for a
clear taken at edge k (Interface and behaviour, Configuration packet). The clear starts only once
earlier reads of remapped pages are answered and earlier slice updates are written, so the front
end need not stop reads in flight before a clear, but the scheduler's return latency adds to the
time for which the port is closed.

The flip fields of a table entry write invert bits of the stored word after encoding, so that a
test can plant a one-bit or a two-bit error. They must be zero in normal use. The block keeps its
own copy of each entry's valid bit and tag hash from the packet's fields, so a planted error does
not change which ways a lookup reads.

Port timing
-----------

The port budgets are given in Interface and behaviour (Port timing): 376 ps at the west ports and
424 ps at the east ports, counted from the mean clock arrival at the flops of the block.

The table below gives the worst slack of each edge against these budgets, from ``make
check-views`` on the r8 views (build of run SR11). The first figure comes from the Liberty view of the corner, timed
with a propagated clock in a design that takes the block, with the driver and load of the budget
table. The figure in parentheses comes from the netlist, parasitics and constraints of the block
itself, with their 5% derates and the same driver and load.

======  ====  ===============  ===============  ===============  ===============
Corner  Edge  Input setup, ps  Input hold, ps   Output setup,    Output hold, ps
                                                ps
======  ====  ===============  ===============  ===============  ===============
SS      west  +70.5 (+70.5)    +40.3 (+40.3)    +125.7 (+125.7)  +76.1 (+76.1)
SS      east  +50.4 (+50.4)    +37.2 (+37.2)    +117.4 (+117.4)  +76.8 (+76.8)
TT      west  +192.5 (+192.5)  +24.0 (+24.0)    +256.9 (+256.9)  +47.3 (+47.3)
TT      east  +181.1 (+181.1)  +21.2 (+21.2)    +239.4 (+239.4)  +44.4 (+44.4)
FF      west  +261.4 (+261.4)  +12.0 (+12.0)    +333.6 (+333.6)  +30.4 (+30.4)
FF      east  +249.6 (+249.6)  +8.5 (+8.5)      +308.8 (+308.8)  +24.3 (+24.3)
======  ====  ===============  ===============  ===============  ===============

At the slow corner a west input thus uses 467 of its 537 ps inside, at ``west_req_valid``, and an
east input 439 of its 489 ps, at ``east_ret_valid``. The tightest hold is at the east inputs at
the fast corner, +8.5 ps at ``east_ret_data[8]``. The registers behind the inputs are clocked
early (run record r8), which gives the inputs hold slack and takes setup slack. 17 inputs, ``west_req_data`` bits 73 to 89,
are read by no flop and have no timing arc.

The Liberty views carry the block's derates. Each port arc of a view gives, edge by edge, the
slack that the block has under its own constraints, and ``make check-views`` compares the two
for the setup and hold of each rising and falling edge at every port of the budget table. On the
r8 views the 11,612 port arcs (2,903 ports) agree to 0.001 ps at each corner.

==================================  ===============  ============  ============  ============
Figure                              From             SS            TT            FF
==================================  ===============  ============  ============  ============
port arcs compared                  ``check-views``  11,612        11,612        11,612
worst difference, view less block   ``check-views``  -0.001 ps     +0.001 ps     +0.001 ps
move of the arcs as written         ``views``        20.0-52.0 ps  14.2-36.3 ps  10.6-27.6 ps
==================================  ===============  ============  ============  ============

The layout tool's ``write_timing_model`` takes the derates into the setup and hold checks of
the inputs and into the checks of the clock pin, but not into the clock-to-output arcs. The
block's port delays also count from the clock arrival at one register, which the derates move,
and a model can only count from its clock pin. The flow therefore times each model as written in
a design that takes it, with the port delays counted from the mean clock arrival and the block's
drivers and loads, and moves each setup and hold check and each clock-to-output arc by its
difference from the block's own slack. As written, the views were 10.6 to 52.0 ps better than
the block: the last row of the table above, which ``make views`` prints for each corner, counts
the scan ports too. The moved arcs hold for port delays counted from the mean clock arrival, as
the budgets count them, and for the budget's driver and load. ``rst_n`` keeps its arc as
written, because it is timed only by a maximum delay that leaves out the clock latency. The
clock tree paths of the models are as written, without the derates. The mean clock
arrival that the arcs count from stands in a comment at the head of each Liberty view.

The views must be timed with a propagated clock, because with an ideal clock the timer backs the
clock tree path of the model out of every arc.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V. It is timed at three
corners: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The top connects to the M9
straps, which are the supply pins of the LEF view. The M8 straps below them join the mesh inside
and are no pins.

=====  ==========  ========  ========  =======  ============  ================================
Layer  Direction   Width     Pitch     Net      First centre  Straps
=====  ==========  ========  ========  =======  ============  ================================
M9     vertical    1.6 um    12.96 um  ``VSS``  x = 4.080 um  14, from y = 1.611 to 262.449 um
M9     vertical    1.6 um    12.96 um  ``VDD``  x = 6.680 um  13, from y = 1.611 to 262.449 um
M8     horizontal  1.6 um    6.48 um   ``VSS``  y = 4.620 um  40
M8     horizontal  1.6 um    6.48 um   ``VDD``  y = 7.220 um  40
=====  ==========  ========  ========  =======  ============  ================================

Power enters from the processor's bumps into the M9 straps. The grid assumes one ``VDD`` and one
``VSS`` bump every 50 um in each direction over the block, and the top must place the bumps on
that pitch or check the drop again. The static drop from the bumps to the cells must stay within
3% of the supply on each rail, 18.9 mV at the slow corner. The drop in the package and in the
processor's grid above the bumps is not part of that figure.

================================  =========================================  =====
Figure                            Value                                      Run
================================  =========================================  =====
power on the workload, SS         146.6 mW, 110.5 mW of it in the macros     SR11
                                  (estimate)
static drop, ``VDD``              1.94% (12.2 mV) (estimate)                 SR11
static drop, ``VSS``              1.84% (11.6 mV) (estimate)                 SR11
================================  =========================================  =====

Sign-off adds the specification's macro powers to the internal power that the macros' Liberty
views give for the workload. The Liberty views of the block carry timing only, so the top takes
the block's power from this table.

=====================  =====  =============  =================
Macro                  Count  Specification  Sign-off, SR11
=====================  =====  =============  =================
``fakeram_256x64``     4      2.5 mW         5.5 mW each
``fakeram7_64x256``    1      4.0 mW         7.3 mW
``fakeregfile_64x64``  11     1.5 mW         7.4 mW each
all macros             16     30.5 mW        110.5 mW
=====================  =====  =============  =================

Every macro figure is an estimate, and so are the workload power and the drop that rest on it.

Scan and test modes
-------------------

==================  ====  =====  ===================================================
Port                Dir   Width  Use
==================  ====  =====  ===================================================
``scan_en``         in    1      1 in shift mode, 0 in functional mode and capture
``scan_in``         in    16     chain inputs
``scan_out``        out   16     chain outputs, each driven by a buffer
==================  ====  =====  ===================================================

The 23,603 flops are stitched into sixteen chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains
5, 10 and 15 hold 1,476 flops and the other thirteen 1,475 (r8). No chain needs a lockup latch,
and no chain ends on a synchronizer stage. The scan flop has only an inverted output, so every
flop of a chain inverts the bit that it passes on. The layout flow reports each chain's flops in
shift order (``scan_chains.rpt`` among the reports of the layout build), and a pattern generator
takes the order and the inversions from that report.

Shift runs at 100 MHz, so one load of 1,476 bits takes about 15 us. In shift mode the
constraints hold ``scan_en`` at 1, which selects the scan input of every flop and opens every clock
gate. They keep the functional uncertainties (28 ps setup, 8 ps hold), derates and port budgets,
and time the scan ports at the west budget. Sign-off reads +459.3 ps of setup at SS and +8.4 ps of
hold at FF in shift mode (SR11). ``rst_n`` must stay high during shift. Capture runs in functional
mode with ``scan_en`` low.

``scan_en`` is held constant in each mode, so its change between shift and capture is not timed,
and the test program must let it settle across its buffer tree. The SRAM macros have no test
access, and a pattern generator must treat their outputs as unknown.

Hand-off views
--------------

``make views`` writes the views below from the routed layout into ``views`` under the build
folder. None of them is committed.

=====================  ==========================================================================
File                   Content
=====================  ==========================================================================
``rmc.gds``            the routed layout with the kit's cells merged in. The 16 macros are
                       empty cells, because the kit has no layout for them.
``rmc.lef``            the abstract: outline, signal pins on M4 and M6, ``VDD`` and ``VSS`` pins
                       on the M9 straps, and obstructions over the outline on M1 to M9
``rmc_ss.lib``,        timing models of the three corners, each written in a session with its
``rmc_tt.lib``,        own corner alone from ``rmc.sdc``, with every port arc moved onto the
``rmc_ff.lib``         block's own derated slack (Port timing)
``rmc.v``              the final netlist with the scan chains stitched, without fill and taps
``rmc.spef``           the parasitics of the final layout, which every timing view reads
``rmc.sdc``            the functional-mode constraints, with every port delay as a number
``rmc_shift.sdc``      the shift-mode constraints: ``scan_en`` held at 1, the clock at 10 ns, and
                       every port delay as a number
=====================  ==========================================================================

The port delays of the SDC refer to the clock pin of one register, chosen with all three corners
loaded as the register nearest the mean arrival. In the r8 views it is
``merge.line_q[20]$_DFF_P_/CLK``, within 0.1 ps of the mean at each corner. The SDC sources
no other file. The shift-mode SDC is written the same way from the block's shift constraints,
and refers to the same register. The timing models are of functional mode only: in shift mode
the top times the scan ports against the shift-mode SDC, whose port delays give the scan ports
the west budget.

``make check-views`` reads the views back in fresh sessions and fails on a missing or empty view,
a warning, a port that the netlist, the LEF and the Liberty disagree on, a port delay that is not
a number, or a port over its budget in the table of Port timing. It also fails where the early
clock-to-output of an output does not fall from SS to TT to FF, which would show a fast view
written with the slow corner's clock, and where the slack of a port arc on a view differs by
more than 1 ps from the block's own, with the same drivers and loads, or has a figure on one
side only. On the r8 views all 2,903 timed ports pass at every corner.
It reads the shift-mode SDC back as well, checks that each SDC holds ``scan_en`` at its mode's
value, and times the netlist under the shift constraints at every corner, the scan ports against
the west budget. On the r8 views 2,935 timed ports pass in shift mode at every corner; the scan
ports' worst hold slack is +18.6 ps at ``scan_in[14]`` and +23.6 ps at ``scan_out[3]`` (FF), and
their setup slack exceeds 9 ns. ``make check-views-bad-input`` runs
the same check on views with one setup arc made longer than its budget, on views whose
shift-mode SDC holds ``scan_en`` at 0, and on views whose FF model is the one that
``write_timing_model`` wrote, without the derate. It passes only when the check fails on each,
and on the last with the comparison of the FF port arcs alone.

What the figures rest on
------------------------

The three macro types have a typical view only, with a 10% derate on their delays in the block's
constraints. Every view at every corner uses that typical view for the macros. Every timing
figure of a path through a macro is therefore an estimate, and so are the macro powers, the
workload power and the static drop given under Power. The port and clock figures above are not,
since every port path starts or ends at a flop, no macro lies on it, and the clock figures are
taken at the flops.
