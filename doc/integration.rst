Integration notes
=================

Omphacite-RMC is delivered as one hard block, ``rmc``, 176.040 um wide and 264.060 um tall
(46,485 um², fixed at RTL freeze). It sits between the front end and correction engine of one DDR5 channel on its west
edge and the channel's scheduler and PHY data path on its east edge, and the processor has one
instance on each of its twelve channels. The ports, fields, ordering and reset behaviour are
specified in Interface and behaviour, which is normative. These notes give what the block needs
from its neighbours and from the top, and what the top can rely on.

Clock and reset
---------------

``clk`` is the only clock. It runs at 1.0625 GHz (941 ps) in functional mode and at 100 MHz in
scan shift, and enters on the north edge. The block's port budgets count from the mean arrival
of ``clk`` at its own port registers, so the top must balance the block's clock insertion, which
its Liberty view gives, against the flops of the neighbours.

``rst_n`` is active low and asynchronous at the pin. It may fall at any time and passes a
synchronizer of three flops inside the block, whose output resets the port ready flops and,
through a fourth flop, the logic behind them. Every reset behind it is synchronous. ``clk`` must
run while ``rst_n`` is low, and ``rst_n`` must stay low for at least four cycles. The edges at
which the readies and valids fall and rise are given in Interface and behaviour, section Reset.

A reset of the block alone has these effects:

- Every read taken and not answered is lost and gets no response. Every write not yet sent east,
  and every dirty slice not yet written back, is lost.
- The remap table is cleared, which takes 256 cycles, and the region bases return to zero. The
  configuration must be loaded again.
- No port takes a transfer while the logic behind it is in reset.

After the release the block comes up in this order:

=========================================  ===================================================
Event                                      Condition
=========================================  ===================================================
``east_ret_ready`` rises                   first cycle after reset
returns are taken and dropped              until the drain ends
table clear                                first 256 cycles after reset
drain ends, ``west_req_ready`` rises       first cycle after the clear in which ``east_idle``
                                           is high
=========================================  ===================================================

The scheduler may still perform and return the commands that it took before the reset, and the
block drops those returns. The scheduler raises ``east_idle`` once it holds no such command, and
the block stays closed to the west until then. A scheduler that is reset together with the block
holds nothing and can raise ``east_idle`` at once.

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

``east_ret_ready`` also falls for up to three cycles in normal traffic, while the cache macro
reads out a dirty victim, writes the second word of a fill or serves a slice update that has
waited 16 cycles.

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
  address and tag. It must therefore keep the line address of the latest read of each tag.
- ``east_idle`` must be high only while the scheduler holds no command of this block that it has
  not returned, and it must rise after every reset of the block.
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
  packet also holds later beats for a few cycles, until the deferred lookups of earlier writes and
  its table write are done.

Configuration
-------------

Configuration packets arrive in-band on the request channel (Interface and behaviour, section
Configuration packet). After every reset the region bases must be written first, and then the
table entries that point into them. A base must not be changed while spare lines of its region may
be cached. Two valid entries of one set must never hold the same tag.

The flip fields of a table entry write invert bits of the stored word after encoding, so that a
test can plant a one-bit or a two-bit error. They must be zero in normal use. The block keeps its
own copy of each entry's valid bit and tag hash from the packet's fields, so a planted error does
not change which ways a lookup reads.

Port timing
-----------

=============  ===========  ============  =========  =====================  ======
Ports          Input delay  Output delay  Minimum    Driver                 Load
=============  ===========  ============  =========  =====================  ======
``west_*``     376 ps       376 ps        0 ps       ``BUFx4_ASAP7_75t_R``  4 fF
``east_*``     424 ps       424 ps        0 ps       ``BUFx4_ASAP7_75t_R``  4 fF
=============  ===========  ============  =========  =====================  ======

An input must settle within its input delay of the clock edge at the block's port registers. An
output settles within 941 ps less its output delay (565 ps west, 517 ps east), which leaves the
neighbour the output delay. The minimum of 0 ps means that inputs may change at the edge and that
the neighbour must not need the block's outputs held after it. ``east_idle`` is timed as an east
input. ``rst_n`` is asynchronous, and the scan ports are timed in shift mode at 10 ns.

Pins
----

Pins lie on M4 and M6, alternating between the two. Signals inside the block route on M1 to M7,
and M8 and M9 carry its power mesh, so the top routes no signal over the block.

=====  =====  ============================================================================
Edge   Pins   Ports
=====  =====  ============================================================================
west   1,519  ``west_*``, line bits in the height bands of the buffer macros, the slice bits
              above them, the request and the response's control at the north end
east   1,401  ``east_*``, line bits in the same bands, command, return control and tag,
              replay and ``east_idle`` at the north end
north  35     ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
=====  =====  ============================================================================

The bit order on each edge follows the buffer macros inside, so that bit i of every line bus sits
at the height of the macro that holds bit i. The neighbours take the same order. The order files
``flow/pins/west.txt``, ``east.txt`` and ``north.txt`` give each pin's position, from south to
north on the tall edges and from west to east on the north edge, and the block's LEF view shows
where each pin lies.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V. It is timed at the slow
corner (0.63 V, 100 C) and for hold also at the fast one. Power enters from the processor's bumps
into the block's M9 straps. The design assumes one ``VDD`` and one ``VSS`` bump every 50 um in
each direction over the block, and the top must place the bumps on that pitch or check the drop
again. The static drop from the bumps to the cells is held within 3% of the supply on each rail.
The drop in the package and the processor's grid above the bumps is not part of that figure.

The grid is sized for the macros at 2.5 mW for each 256x64, 4 mW for the 64x256 and 1.5 mW for
each 64x64 register file, 30.5 mW in all. These are estimates. The block's total power on its
workload is reported by sign-off on the final netlist.

Scan and test modes
-------------------

==================  ====  =====  ===================================================
Port                Dir   Width  Use
==================  ====  =====  ===================================================
``scan_en``         in    1      1 in shift mode, 0 in functional mode and capture
``scan_in``         in    16     chain inputs
``scan_out``        out   16     chain outputs
==================  ====  =====  ===================================================

The flops are stitched into sixteen chains, from ``scan_in[i]`` to ``scan_out[i]``, of about
1,100 flops each (an estimate until the chains are stitched). Shift runs at 100 MHz, so one load takes
about 11 us. ``scan_en`` also opens every clock gate, so that all flops shift. ``rst_n`` must stay
high during shift. Capture runs in functional
mode with ``scan_en`` low. The SRAM macros have no test access, and a pattern generator must treat
their outputs as unknown. The flow reports the flops of each chain in order with the layout.

Hand-off views
--------------

``make views`` builds the views below from a clean checkout. None of them is committed.

=========  ==========================================================================
View       Content
=========  ==========================================================================
GDS        the routed layout, with the macros as placed instances
LEF        the abstract: outline, pins on M4 and M6, obstructions, supply pins
Liberty    the block's timing and power model, one file for the slow corner and one for
           the fast corner
netlist    the final Verilog netlist with scan chains stitched
SPEF       the extracted parasitics of the final layout
SDC        the constraints of the functional and the shift mode
=========  ==========================================================================

Timing in the views rests on RAM models that have a typical view only, with a 10% derate, so
every figure through a macro is an estimate.
