Block plan
==========

Omphacite-RMC is the page-remap controller of one DDR5 channel, and the processor has one
instance on each of its twelve channels. Lines on failing DRAM devices carry eight extra
Reed-Solomon check symbols, 64 bits called the remote slice, which are kept in a spare region of
the same channel. The block holds the table of remapped pages, caches their spare lines, buffers
and orders writes, and hands the correction engine complete 704-bit codewords (the 640-bit line
and its slice).

The front end and correction engine sit to the west, and the scheduler and PHY data path to the
east. The block is one level, ``rmc``, placed flat in ASAP7 with 16 SRAM macros. It has one
clock, ``clk`` at 1.0625 GHz (941 ps), and one reset. What is seen at the ports is specified in
Interface and behaviour, and this plan does not repeat its rules.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 24

   * - Unit
     - Module
     - Function
     - Storage
   * - port registers
     - ``rmc_skid``, ``rmc_out_reg``
     - two-entry input and output registers
     - flops
   * - request pipeline
     - ``rmc_req_pipe``
     - decode of both slots, command formation, bubbles and west backpressure
     - flops
   * - remap table
     - ``rmc_remap``
     - candidate filter, 4-way lookup, SEC-DED check and correction, deferred write lookups,
       configuration and scrub writes, clear after reset
     - four 256x64, and the valid bit and tag hash of every entry in flops (1,024 x 3 bits)
   * - write buffer
     - ``rmc_wcb``
     - address CAM, allocation, combining, holding, forwards and drain
     - ten 64x64 two-port (line), one 64x64 two-port (remote slice)
   * - in-flight reads
     - ``rmc_inflight``
     - context of each read by tag, and the addresses that writes are ordered against
     - flops
   * - check-symbol cache
     - ``rmc_csc``
     - 32 spare lines with tags, reader and update counts, fills, slice reads and updates, and
       write-back
     - one 64x256, 512-bit write-back register
   * - merge
     - ``rmc_merge``
     - 704-bit codeword from DRAM data, a cache slice or a buffer forward
     - flops
   * - return pipeline
     - ``rmc_ret_pipe``
     - drop check (drain and tag bit 8), replay and west response
     - flops
   * - configuration
     - ``rmc_cfg``
     - region bases and decode of configuration packets
     - flops
   * - SEC-DED
     - ``rmc_secded_enc``, ``rmc_secded_dec``
     - (64,57) extended Hamming code of remap entries
     - none
   * - wrappers
     - ``rmc_sram_256x64``, ``rmc_sram_64x256``, ``rmc_rf_64x64``, ``rmc_clock_gate``,
       ``rmc_reset_sync``
     - macros, clock gate and reset synchronizer
     -

The buffer's entry count ``WCB_ENTRIES`` is planned at 32 and may be set from 16 to 64. It is
fixed after the first synthesis to bring the cell count nearest the planned size.

Pipelines
---------

A request passes five flops: the west skid register, three stations and the east output
register. The request-to-command latency is therefore five cycles. Each row below is the logic
that follows one of the first four flops.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Row
     - Request path
   * - 0
     - Both slots are decoded and their tag hashes formed. The valid and hash flops give the
       candidate ways of the read slot and the write slot. Set index and enables go to the
       candidate macros of the read slot and of up to two deferred write lookups. Both slots are
       compared with the buffered writes, and the write slot with the older reads in flight. A
       buffer entry is chosen and the write data is written into the buffer macros.
   * - 1
     - The candidate ways are read, each macro's way is compared with the tag and the hit way is
       selected. The SEC-DED syndromes of the ways read are formed in parallel.
   * - 2
     - A flagged way is corrected and compared again. The spare line address is formed from the
       region base and the pointer, the cache tags are probed and the ordering decision is made.
       The drain read address goes to the buffer macros.
   * - 3
     - Both command slots are loaded into the east output register. The drain data from the
       buffer macros, or a spare write from the write-back register, is loaded into the east
       write data register.

A home read or write needs nothing from the lookup, so its command leaves at the fixed latency
whatever the lookup finds. The lookup decides only the spare work that follows.

A return passes four flops: the east skid register, two stations and the west output register,
so the return-to-response latency is four cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Row
     - Return path
   * - 0
     - A return is dropped while the drain lasts or when its tag bit 8 is set. The read's
       context is read by tag, and the cache and forward read addresses are formed. The 640-bit
       line moves to the station beside the buffer columns.
   * - 1
     - The cache word and the buffer forward are read, and the slice and the merge source are
       selected.
   * - 2
     - The 704-bit merge is loaded into the west output register.

The CAM match is registered before it drives the forward mux, and the forward select is
replicated once per buffer macro, so that no net drives 704 loads.

Every output has a two-entry output register. While any of them holds two entries the whole
block holds: no skid register is emptied, no station moves, no state changes and no macro is
written. The hold is computed from the occupancy flops of the output registers, never from a
ready pin. Each SRAM wrapper then repeats its last read so that the macro output keeps its value,
because the kit's RAM models drive X on their outputs in a cycle without a read.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 6 28 46

   * - Macro
     - Count
     - Organisation
     - Users, in priority order
   * - ``fakeram_256x64``
     - 4
     - way w of set s is word s of macro w, one 64-bit entry a word
     - #. the clear after reset (all four macros, 256 cycles)
       #. a configuration write, once every earlier lookup is done
       #. the read slot's lookup
       #. a scrub write, on a macro that the read does not use
       #. up to two deferred write lookups, on the macros left free
   * - ``fakeram7_64x256``
     - 1
     - 32 spare lines of 512 bits, two 256-bit words each
     - #. a dirty victim's two reads, while the return pipeline pauses
       #. slice reads of returns
       #. fill writes, two words each
       #. slice updates, a read and a write each because the macro has no write mask
   * - ``fakeregfile_64x64``
     - 11
     - entry n at word n, ten macros for the line and one for the slice
     - The write port takes the writes entering the buffer. The read port serves forwards
       first, then the drain.

Slice updates to one word combine. An update that has waited 16 cycles pauses the return
pipeline for two cycles and takes the cache port, so that a stream of remapped returns cannot
starve it. A forward displaces the drain on the buffer's read port, and that is contention for
the write that drains later in a bubble.

All three RAM models have a typical view only. The project writes its own behavioural models
behind the wrappers, because the kit ships none for the 64x256 macro and one with the wrong ports
for the register file.

Throughput
----------

A beat carries one read slot and one write slot, so a line each way per cycle is
64 B x 1.0625 GHz = 68 GB/s. Two common resources can limit that rate: the four remap macros,
which every lookup needs, and the single port of the cache macro. The figures below assume that
the 2-bit tag hashes of traffic and of table entries are spread evenly, so that a valid way that
does not hit is a candidate with probability 1/4. Let f be the share of reads and writes that
go to remapped pages.

Remap macros
~~~~~~~~~~~~

A lookup reads only its candidate ways. In a full table, with four valid ways in every set, a
lookup that does not hit has one candidate on average and one that hits has 1.75. A read and a
write together then need 2(1 + 0.75f) of the four macro accesses in a cycle. With one valid entry
in every set they need 2(0.25 + 0.75f). A write whose set has no candidate finishes its lookup at
once.

A read's lookup always takes its candidate macros. Each cycle the two oldest waiting write lookups
are tried on the macros that are left, the older first, and each runs when all its candidate
macros are free. A blocked older lookup does not stop the younger one. The table gives the rate
at which write lookups arrive with at least one candidate, and the rate at which they are served
once a backlog has formed. The margin is the ratio of the two.

=====================  =====  =================  ================  ===============  ======
Table                  f      Macro accesses a   Lookups arriving  Lookups served   Margin
                              cycle (of 4)       a cycle           a cycle
=====================  =====  =================  ================  ===============  ======
full                   0      2.00               0.68              1.07             1.57
full                   1/8    2.19               0.72              1.01             1.40
full                   1/4    2.38               0.76              0.95             1.24
full                   1/3    2.50               0.79              0.91             1.15
one entry per set      0      0.50               0.25              1.64             6.6
one entry per set      1/8    0.69               0.34              1.60             4.7
one entry per set      1/3    1.00               0.50              1.53             3.1
=====================  =====  =================  ================  ===============  ======

The served rates count every pattern of candidate ways with its probability. If the younger
lookup could run only beside the older, a full table would serve 0.85 lookups a cycle at f = 1/8,
a margin of 1.17, and the backlog would reach the buffer's size now and then. Where every valid
entry of a set lies in one way, all its lookups need that one macro, and the margin at f = 1/3
falls to 1.0.

The filter replaces a summary of occupied sets, with which a write lookup found no free macro
once every set held a valid entry, and the beat rate halved. Traffic whose tags share the hash of
the valid entries of their sets gets no help from the filter. Its write lookups then wait, the
buffer fills and beats are refused, which is contention and not a fault. A throughput test on a
full table must therefore use pages whose hashes are spread as assumed here.

Cache port
~~~~~~~~~~

The cache macro serves one access a cycle. A remapped return needs one slice read, and a
remapped write needs a slice update of two accesses. A miss fills a line with two word writes,
and a dirty victim is first read out in two more. With a miss ratio m per remapped access and
every victim dirty, the port load in accesses a cycle is

    f + 2f + 2(2fm) + 2(2fm) = f(3 + 8m),

which must stay at or below one.

=============================================================  =====  ===============================
Cache behaviour                                                m      Largest f
=============================================================  =====  ===============================
warm, working set within 32 spare lines (four pages)           0      1/3 for reads together with 1/6
                                                                      for writes
each spare line fetched once for eight remapped accesses        1/8    1/4
every remapped access misses                                   1      1/11
=============================================================  =====  ===============================

Misses cost more than cache port cycles. A spare read, and the spare write of a dirty victim,
each take a bubble in which no request beat is taken. A fill takes a return slot and pauses the
return pipeline for one more cycle to write its second word. Only a warm cache therefore keeps
both directions at 68 GB/s, with remapped reads up to a third of the traffic together with
remapped writes up to a sixth. The writes stay below the port load's limit because slice updates
start at most one every four cycles and share the port with the slice reads of returns, and this
bounds the writes of the other rows as well. At f = 1/3 the remap macros still have a margin of
1.15.

The workload run keeps inside these limits. It has a read and a write in every beat for at least
4,000 cycles, one page in eight remapped (f = 1/8), the cache warm, a full table and a scheduler
that returns each read a fixed delay after its command. The cache port then carries 3/8 of its
capacity, and the remap macros 2.19 accesses a cycle with a margin of 1.40 on write lookups.

Ordering and replay
-------------------

The rules and their outcomes are stated in Interface and behaviour, sections Ordering, Remote
slices and the cache, Remap lookups of writes, and Reset. This section says how the design meets
them.

A read that matches a buffered write is answered at its return with a forward from the youngest
write of its line taken before it. The entry is pinned until then and still drains on time. A
write is held behind older reads of its line that do not forward, and behind an older held write
of its line. A later write to a held and unpinned entry is combined into it. One that meets a held
and pinned entry takes a new entry behind it and never drains, nor writes its slice, before the
older one.

A read of a remapped page probes the cache in row 2. A hit pins the line for the read, and a miss
allocates an unpinned line whose spare read leaves in a bubble. A return whose slice is not valid
yet is not answered, and its tag goes to the scheduler as a replay. A read that found no line
allocates one at its return, so every replay ends. A write pins its spare line from its cache
probe until its slice update is written, by an update count per line, and a pinned line is never
a victim. A dirty victim is read into the write-back register, its spare write leaves in a bubble,
and only then is the fill's spare read sent.

A configuration packet holds every later beat until the deferred lookups of earlier writes and
its own table write are done. An earlier write therefore never sees the new entry, and a later
one always does. The packet also waits until every earlier read of a remapped page has been
answered and every earlier slice update has been written, because a new pointer, an invalid
entry or a clear can give a cached spare line to another page, whose writes would then update
the slots that those reads and updates still use. Slice updates of one line are written in the
order of their writes, also across writes of the line that found no valid entry, and an update
whose slot already has a member of the open cache word waits for the next word. A one-bit error in a candidate way is corrected in row 2 and written back by a
scrub write, which is dropped if a configuration write to that entry was taken after the lookup.

The table clear, operation 2, is decoded with operations 0 and 1, so the port closes at the
packet's edge. The clear waits for the same lookups, reads and updates as a table write, then
runs the remap unit's sequencer of the clear after reset, and its end gives the
configuration-done pulse. A waiting
scrub is written in the cycle in which the clear starts, ahead of its first set, so the clear
overwrites it. The request port loses 259 cycles or more for each clear, against 2 or more for
a table entry write or a region base write, which matters only to software that clears often:
a clear every 10,000 cycles costs 2.6% of the request rate. Behind remapped reads in flight
either packet also waits for their returns.

Murphi models of the messages and of the pipelines (``model/messages.m`` and
``model/pipeline.m``, run by ``make model``) check ownership, data, order and deadlock at the
smallest size at which requests collide.

Clock, reset and modes
----------------------

======  =======  ======  ===========  ===============================
Mode    Clock    Period  ``scan_en``  Uncertainty, setup and hold
======  =======  ======  ===========  ===============================
func    ``clk``  941 ps  0            28 ps and 8 ps
shift   ``clk``  10 ns   1            28 ps and 8 ps
======  =======  ======  ===========  ===============================

One clock tree from the ``clk`` pin on the north edge serves every flop, every clock gate and the
27 clock pins of the macros (one on each RAM, two on each register file). The macros hang on the
register tree and not on a tree of their own, so that they are not clocked apart from the flops
that feed them. Clock gates are ICG cells behind ``rmc_clock_gate``, with their test enable on
``scan_en``. They gate the skid registers, the wide stations, the output registers, the buffer
and cache entries, the read contexts and the write-back register.

``rst_n`` may change at any time and passes a three-flop synchronizer. Every reset after the
synchronizer is synchronous, because no ASAP7 scan flop has an asynchronous reset. The port
handshake flops take their reset from the third stage, and the logic from one more flop behind
it. Every ready is thus low before the logic behind its port enters reset, and the handshake
flops are released one edge ahead of the logic.

After reset the block writes every remap entry invalid, with all four macros written at once for
256 cycles, and clears the valid and hash flops and the region bases. ``east_ret_ready`` rises
after the fourth edge at which ``rst_n`` is sampled high, and every return taken up to the edge at
which the drain ends is dropped. The drain ends at the first edge, from the 260th at which
``rst_n`` is sampled high (the one at which the clear writes its last set), at which ``east_idle``
is sampled high. ``west_req_ready`` rises after the next edge. The scheduler holds ``east_idle``
high only while it has no command of the block left to perform or return, so the drain alone
keeps old returns out after any number of resets. Bit 8 of every east command tag is reserved
and zero, and a return with bit 8 set is taken and dropped.

Scan
----

Every flop is swapped for its scan twin after the floorplan, and sixteen chains of equal length
are stitched by location after a first global placement, from ``scan_in[i]`` to ``scan_out[i]``.
The synthesized netlist has 23,603 flops (see Floorplan), so a chain holds 1,475 or 1,476 flops,
and one load at 100 MHz takes about 15 us. Lockup latches are inserted where a chain changes clock edge, no chain ends on
a synchronizer stage, and ``scan_en`` gets its own buffer tree. The RTL declares the scan ports
and ties ``scan_out`` low until the chains are stitched.

Floorplan
---------

Cell area
~~~~~~~~~

The estimate starts from the flops that the named structures need (13,200) and adds what the
design decisions brought since. A scan flop (``SDFHx1``) takes 0.36 um² and other cells are taken
at 0.09 um² on average.

================================================  ======  ===========  ==========
Item                                              Flops   Other cells  Area (um²)
================================================  ======  ===========  ==========
named structures                                  13,200  38,000       8,170
valid and hash flops in place of the set summary  +2,820  +8,500       +1,780
second entries of the output registers            +1,460  +1,460       +660
total (estimate)                                  17,480  47,960       10,610
================================================  ======  ===========  ==========

The valid and hash flops hold 3,072 bits in place of 256. Their other cells are two 12-bit
selections from 256 sets (for the read slot and the write slot) and the load enables of the
entries. The estimate leaves out the hold buffers in front of the macro inputs, which need about
50 ps of hold at every corner (up to five buffers on each of about 1,400 timed inputs), and the
growth of 8 to 24% from synthesis to routing. Without them it comes to about 65,000 cells,
above the planned 50,000, and ``WCB_ENTRIES`` at 16 saves only about 2,500 cells.

Synthesis at 24 entries gave 94,325 cells, 23,603 of them flops, and 13,735 um² of standard
cells, 1.9 times the cell estimate and 1.35 times the flop estimate. Synthesis keeps every
register, so that the netlist can be proved against the RTL, and the estimate above has no
buffers for the high-fanout nets of the 704-bit paths. The choice of 24 entries is explained in the run records (synthesis and buffer size).

Outline
~~~~~~~

The macros take 6,940 um²: four 256x64 RAMs of 16.72 x 42.0 um, one 64x256 RAM of
33.25 x 46.8 um and eleven register files of 8.36 x 28.0 um. At 46% starting utilization the core
is (10,610 + 6,940) / 0.46 = 38,150 um². A rectangle 1.5 times as tall as it is wide is then
about 160 um wide and 239 um tall. The outline is computed from the synthesized area in the same
way and frozen at RTL freeze.

With the synthesized cells after scan replacement (13,884 um²) and the macros, 46% gives a core
of 45,351 um², 173.880 um wide and 260.820 um tall after rounding to whole sites and rows. The
die adds 1.08 um at each side and 1.62 um at the top and bottom, so that it keeps the aspect
ratio too. The outline frozen at RTL freeze is 176.040 um wide and 264.060 um tall, a die area of
46,485 um². Since then the floorplan settings hold the core as fixed numbers (173.880 x 260.820 um,
3,220 sites by 966 rows) instead of computing it from the netlist area, so that no later synthesis
or ECO can move the outline, and the floorplan check holds the core and the die to these numbers.

Macro placement
~~~~~~~~~~~~~~~

The four wide buses run west to east, and their pins spread along the two tall edges. The bit
order on each edge puts bit i of every line bus at the height of the buffer macro that holds
bit i, so the line datapath is bit-sliced and straight.

- The ten line macros stand in two columns of five, about a third of the width from the west
  edge, with a channel of about 20 um between the columns. The five macros of a column are spread
  in bands 38.88 um apart, so that horizontal routes and the logic of each bit slice pass
  between them. A stacked column, 140 um tall, overflowed at global route and missed placed
  timing by 60 ps (run records, floorplan bands). Macro k holds line bits
  64k + 63 to 64k. Macros 0 to 4 form the west column and 5 to 9 the east column, each counted
  from the south, so that macros k and k + 5 share a height band. Every line macro faces west
  (R0).
- The merge for the east column's bits sits in the channel, beside that column's pins. The merge
  for the west column's bits and the west output register lie between the west edge and the
  columns.
- The remote-slice macro stands on top of the west column, at the height of bits 640 to 703. The
  cache macro stands at the west end of the north row.
- The four remap macros stand in the north row east of the columns, as two pairs that face each
  other (MY and R0) across a pin channel. The request pipeline lies below them. Request pins are
  at the north end of the west edge, command and replay pins at the north end of the east edge,
  and ``clk``, ``rst_n`` and the scan pins on the north edge.

Macros stay R0 or MY and keep clear of the pin edges. The north row holds 108.5 um of macros in
a width of about 160 um, so its pin channels are narrow. The floorplan is judged at the first
global route from its congestion map.

M6 over the buffer columns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4, so the buses can cross a column only on M5 to M7, and M6 is the only
horizontal layer among them. The M6 pitch in the technology LEF is 0.064 um, so a 140 um column
has 140 / 0.064 = 2,187 M6 tracks.

===============================================  ===========  ===========
Wires across the column                          West column  East column
===============================================  ===========  ===========
return line of the column's own bits             320          320
return line of the west column's bits            0            320
merged response of the east column's bits        320          0
drain of the column's own bits                   320          320
drain of the west column's bits                  0            320
write data of the east column's bits             320          0
addresses and enables of the east column (5x14)  70           0
tracks under power via stacks (see Power grid)   about 110    about 110
total                                            about 1,460  about 1,390
share of 2,187 tracks                            67%          64%
===============================================  ===========  ===========

No M6 power strap runs over the columns. The via stacks stand in about 43 rows over the 140 um
of macros in a column (an M8 strap pair every 6.48 um), and each row blocks two or three M6
tracks. The first grid had about 22 rows of one cut, which blocked about 44 tracks.

Pins
~~~~

Pins lie on M4 and M6 only, alternating between the two, the north pins included. The pin order
files ``flow/pins/west.txt``, ``east.txt`` and ``north.txt`` give the committed order.

=====  =====  ===========================================================================
Edge   Pins   Order, south to north or west to east
=====  =====  ===========================================================================
west   1,519  ``west_wr_data`` and ``west_rsp_data`` bits 0 to 639 in the bands of the line
              macros, bits 640 to 703 at the slice macro, then the request and the rest of
              the response at the north end
east   1,401  ``east_wr_data`` and ``east_ret_data`` in the bands of the line macros, then
              the command, the return's control and tag, the replay and ``east_idle`` at the
              north end
north  35     ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``
=====  =====  ===========================================================================

A band of 28 um carries 256 line pins on each tall edge, one every 0.11 um, against 583 M4 and
437 M6 tracks.

Power grid
----------

Rails run on M1 and M2 along the cell rows. M5 straps tap the rails, every 10.8 um over the cells
and every 1.08 um over the macros, where they also tap the macros' M4 supply pins. A mesh on M8
and M9 is the main grid, with M8 strap pairs every 6.48 um and M9 strap pairs every 12.96 um,
joined to M5 by via stacks. Signals never use M8 or M9. Power enters from the processor's bumps,
taken as one VDD and one VSS bump every 50 um in each direction, which gives about 15 of each
over the outline. Sign-off feeds the grid at those points.

The static drop must stay within 3% of the supply on each rail at the slow corner, which is
18.9 mV at 0.63 V. The macros are counted at the powers of the specification, which sign-off adds
to the internal power that their Liberty views give for the workload.

=====================  =====  =============  ===================
Macro                  Count  Specification  Sign-off, run r4
=====================  =====  =============  ===================
``fakeram_256x64``     4      2.5 mW         5.5 mW each
``fakeram7_64x256``    1      4.0 mW         7.3 mW
``fakeregfile_64x64``  11     1.5 mW         7.4 mW each
all macros             16     30.5 mW        110.5 mW
=====================  =====  =============  ===================

The densest load is a register file, 11.7 mA on each supply in an 8.36 um wide macro. A stack
from M5 to M8 with one row of cuts has about 28 ohm (V5, V6 and V7 in series), so the first grid,
with eight such stacks a macro, dropped 42 mV in the stacks alone (run r3, 8.3%). The stacks over
the register files now have two rows of cuts, and with M5 and M8 each at twice the first
density each macro has about 34 stacks a supply, about 0.34 mA and 5 mV each. Each stack's M6 and
M7 pads block two or three tracks of the buses above, so the stacks keep to two rows of cuts. The
rest of the budget goes to the mesh and the rails. Run r4 reads 10.3 mV on VDD and 10.7 mV on VSS
(1.63% and 1.70%).

Timing budgets
--------------

The clock is timed at 941 ps with 28 ps of setup and 8 ps of hold uncertainty, 5% OCV derates
on cells and nets, and a 10% derate on the macros. Port budgets count from the mean clock arrival
at the port registers. Inputs and outputs keep a minimum delay of 0 ps for hold.

========================  ==========  ===========  ===============================================
Path                      Port delay  Inside, ps   Left for the first or last station
========================  ==========  ===========  ===============================================
west input to skid flop   376 ps      537          about 497 ps after the flop's setup
east input to skid flop   424 ps      489          about 449 ps
output flop to west pin   376 ps      537          about 437 ps after clock-to-output
output flop to east pin   424 ps      489          about 389 ps
========================  ==========  ===========  ===============================================

The inside figure is 941 ps less the port delay and the setup uncertainty. A scan flop at the slow
corner is taken at about 100 ps from clock to output and about 40 ps of setup. The longest port
path is a ready input that pops its output register, because ``east_cmd_ready`` with
``east_wr_ready`` reaches 737 flops and ``west_rsp_ready`` 714. These flops must stay near their
edge.

Inside the block a station has 941 - 28 - 100 - 40 = 773 ps of logic and wire before derates. A
macro read takes 218 ps in its typical view and 240 ps derated, so a row that starts at a macro
output (request row 1, return row 1) has about 633 ps left. A macro input needs 55 ps of setup
with the derate. The block-wide hold is a flop output that reaches every station's clock gate and
every macro wrapper in one cycle, and the gates' enables must be set up before the earlier clock
at the gate. Long paths are fixed in the RTL while placed timing at the slow corner is still more
than about 5% short.

Metal-only ECO
--------------

A later release may need a change of logic after the base layers are made. The layout of this
release has no spare cells, so a change of logic goes through the layout flow again, and even
the ECO stage after detailed routing resizes and adds cells, which changes the base layers. For
the next layout spare cells are planned, so that a small change of logic can be made with new
masks from V1 upward alone. The cell pins lie on M1 and signal routing starts at M2 with its
vias inside the pins, so M1 and every layer below it stay as they are.

Spare groups
~~~~~~~~~~~~

The spares stand in groups, each a single run of 82 sites in one row. All are LVT cells, like
the tie cells that synthesis uses. A metal-only change cannot swap a threshold flavour later,
and a spare is most often needed on a late path. None of the kinds below is barred by the flow.

==================  =====  ==========  =====================================================
Cell                Count  Width (um)  Use
==================  =====  ==========  =====================================================
``NAND2x1``         2      0.324       logic
``NOR2x1``          2      0.324       logic
``INVx2``           2      0.216       logic, the select of a mux
``BUFx2``           2      0.270       repeater or hold delay
``AO22x1``          1      0.486       2:1 mux with one of the inverters, because the kit
                                       has no mux cell
``SDFHx1``          1      1.350       flop, stitched into a scan chain
``TIELOx1``         1      0.162       holds every spare input of the group low
``TIEHIx1``         1      0.162       a constant 1 for a patch
group               12     4.428       1.20 um² (82 sites)
==================  =====  ==========  =====================================================

Groups stand on a grid of 264 sites by 52 rows (14.256 x 14.040 um, 200 um² of core). The grid
has 12 columns and 18 rows of points in the core. A point that falls on a macro, its halo or a
pin strip moves to the nearest free run of 82 sites, and a point with none within one grid step
is dropped. About 15% of the core is macro, so about 183 groups remain, with 219 um² of cells:
1.2% of the standard-cell area of run r4 (18,431 um²). The placed utilization then rises from
56.5% to about 57.0%. Away from the macros, any point of the rows lies within 14.2 um of a
group's centre by Manhattan distance.

Tie-off
~~~~~~~

Every input of a spare gate is held low by its group's ``TIELOx1`` (17 inputs), so that the
group draws only leakage, and every output is left open. The flop's D input is tied low as well.
Its scan input, scan enable and clock are those of its place in a chain, so the 16 chains each
grow by 11 or 12 flops, the clock tree gets about 183 more sinks (0.8%) and the flop is tested
like every other one. The gates and tie cells carry dont_touch, so that no repair resizes or
removes them. The flop must not carry it, because a dont_touch flop stops the tree builder, and
its chain keeps it in the netlist.

The groups are added in the scan swap stage, after the floorplan and before the stitch, at
fixed positions with status FIRM, so that placement, the tree and every repair leave them
where they are. The floorplan stage stays as it is, and its check of 46% starting utilization
is not affected.

Reconnection
~~~~~~~~~~~~

A metal-only ECO starts from the final database of the release that is to change.

1. The changed RTL is synthesized, and the cone of logic in front of each changed register is
   mapped onto the spare kinds. No tool computes such a patch, so the cone is copied from the
   new netlist by register name and written in NAND2, NOR2, INV, BUF, AO22 and flops.
2. Each patch cell takes the nearest unused spare of its kind. A spare input leaves the tie
   net and joins its patch net, and the spare output drives its net.
3. Logic that the change makes dead cannot be removed, because it lies in the base layers. Its
   inputs go to the nearest group's tie cell, its outputs are left open, and it counts as a
   spare from then on.
4. Every cell is locked. The nets that gained or lost a pin lose their wires, and only those
   are routed again, by incremental global routing and detailed routing, as in the ECO stage.
   Fillers stay as they are, because no cell moves. No repair by sizing or buffering is run.
   A late path can only take spare buffers or inverters as repeaters, and a hold miss a spare
   buffer as delay.

The ECO is accepted when all of these hold:

- The COMPONENTS of the new DEF equal those of the old one in name, master, place and
  orientation.
- An XOR of the two GDS files, each layer merged, is empty on every layer up to M1. The M1
  pads of new V1 vias must therefore lie inside the cell pins, as the vias in pins of the
  router give them.
- The detailed router leaves no violation.
- The ECO netlist is proved equal to the newly synthesized netlist.
- The full sign-off passes.

What the figures rest on
------------------------

Every timing figure that involves a macro rests on the typical-only RAM views with a 10% derate,
so it is an estimate. The macro powers are the specification's estimates. The cell and flop
counts, the area, the outline, the chain length and the M6 counts are estimates until the first
synthesis. The flop timing is taken from the kit's slow-corner Liberty at typical loads. The
throughput margins assume evenly spread tag hashes, and the bench and the protocol models check
the behaviour, not these rates.
