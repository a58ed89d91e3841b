Microarchitecture
=================

The block is one level, ``rmc``, built from the units below. Every unit runs on ``clk``.
Behaviour at the ports is set in Interface and behaviour. This chapter describes how the
RTL meets it and records the choices that the interface leaves open.

=================  ===================  ==========================================================
Module             Unit                 Function
=================  ===================  ==========================================================
``rmc_skid``       port registers       two-entry input register with a registered ready
``rmc_out_reg``    port registers       two-entry output register driving the pins
``rmc_req_pipe``   request pipeline     beat decode, stations 1 to 3, command formation, drain
``rmc_remap``      remap table          candidate filter, lookups, deferred lookups, scrub, clear
``rmc_wcb``        write buffer         address compare, allocation, ordering, drains, forwards
``rmc_inflight``   in-flight reads      context of each read tag and the ordering compare
``rmc_csc``        check-symbol cache   line state, probes, macro port, slice updates, write-back
``rmc_ret_pipe``   return pipeline      return decode, answer or replay
``rmc_merge``      merge unit           return stations 1 and 2 and the codeword mux
``rmc_cfg``        configuration        packet decode, table entry encoding, region bases
``rmc_popcount``   write buffer         balanced adder tree
``rmc_secded_*``   remap table          encoder, syndrome and correction of remap entries
wrappers           macros and cells     three macro types, clock gate, reset synchronizer
=================  ===================  ==========================================================

Ports and hold
--------------

Every input channel enters a two-entry skid register. Its ready is a flop that is high
while the register will hold fewer than two entries after the current edge and the
unit behind the port lets it open (see Port decisions). The request skid also stores
the write data and one bit that is the write slot's valid bit ANDed with
``west_wr_valid``. Every output channel leaves from a two-entry output
register whose first entry drives the pins. The command register keeps its write flag
in a flop that is low while the register is empty, so ``east_wr_valid`` comes straight
from a flop.

While any output register holds two entries, the signal ``hold`` is high. It is the OR
of the three full flops and never depends on a ready pin. During hold no skid is
popped, no station or state flop changes, no macro is written, and every macro wrapper
reads its last read address again so that its read data stays on the pins. The skid
registers keep taking transfers and the output registers keep being emptied.

Port decisions
~~~~~~~~~~~~~~

Once a beat or a return is in a skid register, it goes on in the next cycle without a
hold. Row 0 of each pipeline takes the head of its skid in every such cycle and never
looks at the state of the block. Everything that needs a port to stop is therefore
decided one cycle ahead, in the value that its ready flop takes at the next edge, and
delays only transfers that have not been taken.

=====================  =======  ============================================================
Cause                  Port     Ready low in the next cycle while
=====================  =======  ============================================================
drain after reset      request  the drain has not ended
configuration packet   request  a table, base or clear packet is taken at this edge, or one waits
                                to take effect
buffer entries         request  fewer than three entries are free
bubble                 request  one is asked for (see Request pipeline)
second fill word       return   a spare return is taken at this edge, outside the drain
victim reads           return   a victim read waits and the next cycle brings no free
                                macro cycle
aged slice update      return   the update is in its read or write state and the next
                                cycle brings no free macro cycle that a victim leaves
=====================  =======  ============================================================

Three free entries cover the beat in row 0, the beat taken at this edge and the beat
that the open port may take next, since the skid never holds two beats while its ready
is high. A table or base packet is recognized by its kind and operation bits at the
pins, and leaves the port closed until the cycle after its write is made, so no beat is
ever taken behind it. Packets of other operations, and beats of kinds 2 and 3, do not
close it.

The next cycle brings a free macro cycle when the return skid will be empty after this
edge and no first fill word is written in this cycle. Victim reads and slice updates
also take free cycles that occur without a pause. An aged update asks for the pause
while it reads too, which frees the cycle of its write two cycles later.

A return waits in row 0 only after a hold, when the skid has kept a return behind a
spare return or a return has reached row 0 in the cycle in which its own lookup ends.

Request pipeline
----------------

A request passes the skid, stations 1 to 3 and the command register. The rows below
name the logic after each of the first four.

=====  ===================================================================================
Row    Work
=====  ===================================================================================
0      decode, buffer compares of both slots, ordering compare of the write
       slot against reads in flight, entry chosen and write data written into the buffer
       macros, candidate ways of both slots, context of the read written
1      read lookup on the remap macros, deferred write lookup queued, blocking count
2      drain read address to the buffer macros, spare read and spare write placed in
       empty slots
3      command beat and write data into the command register
=====  ===================================================================================

Any command beat whose read slot or write slot is empty can carry a released write, a
spare read or a spare write, so a bubble is only needed under full traffic. Four places
can bring an empty slot of each kind to row 2: the skid when it will be empty after this
edge, row 0, station 1 and station 2. A beat leaves its write slot empty when it has no
write or its write does not drain in its own beat, and its read slot empty when it has
no read. A bubble is asked for, by closing the request port for one cycle, while fewer
empty slots of a kind are on their way than work of that kind waits, with both counts
taken up to two. Write slot work is the released writes and the spare write, read slot
work the lines with a spare read to issue. A command beat is sent only when at least
one of its slots is valid.

Within an empty write slot a spare write goes first, then the oldest released write.
A spare read takes an empty read slot. The spare read's address is formed in row 3 from
the line's cache tag and the region base.

Remap lookup
------------

The remap table keeps a copy of each way's valid bit and tag hash in flops (256 sets of
four ways, three bits a way). Two read ports give the candidate ways of the read slot
and of the write slot in row 0.

=====  ===================================================================================
Stage  Work
=====  ===================================================================================
L0     candidate ways from the flop copy (row 0)
L1     macro ownership and addresses, macros read at the end of the cycle (row 1)
L2     syndrome and parity of each macro's word (row 2)
L3     correction of each way, tag compare, outcome of each lookup, scrub request (row 3)
L4     lookup results to the read's context and to the buffer, cache probe of the read
=====  ===================================================================================

A read's lookup always takes its candidate macros. Writes whose set has a candidate
way enter a queue, and its oldest entries wait in a window of four slots. Empty slots
are filled from the queue head, two a cycle, and an age matrix of the slots keeps the
order in which they were filled. A slot that runs is filled again in the next cycle.
In each cycle the oldest slot whose candidate macros are all free of the read runs,
and the oldest of the others whose macros are also free of the first runs with it. So
a blocked older lookup never stops a younger one, and two lookups of writes run in a
cycle at most. Only configuration packets need the order of lookups, and they wait for
every earlier one.

Macros are given in this order: table clear, configuration write, read lookup, first
slot, second slot, scrub write. The clear and a configuration write never meet a
lookup, because they run only while none is in flight. A scrub write takes its macros
only in a cycle in which no lookup uses them.

Each macro has its own syndrome logic, corrector and tag compare, and compares with the
tag of the lookup that owns it in that cycle. Correction rebuilds the 29 used data bits
from the syndrome. A corrected word is written back by re-encoding those bits, since
bits 56:29 are zero in every valid entry. A word with a two-bit error never hits. Two
flips at parity positions, or at position 0 and a zero data bit, leave the valid bit
and the tag intact, so the compare alone would take such a word as a hit.

One scrub register holds the set and the corrected words of the flagged candidate ways
of one lookup, the read's first. A lookup that finds an error while the register is
occupied is corrected but not written back. The scrub write runs in a cycle in which no
lookup uses its macros and no configuration write is made. A configuration write
to one of its ways removes that way from the register.

A configuration packet is kept in ``rmc_cfg`` until the queue and the slots are empty,
no lookup is in stages L1 to L3, no remapped result is in stage L4, no read in flight
that found its page remapped is unanswered and no buffered write has a slice update
pending. The last two are flops of the in-flight reads and of the buffer, set from the
next state of their per-tag and per-entry flags, so that they agree with those flags in
every cycle. The table write or the region base write is then made in one cycle,
together with the flop copy of the way. The request port opens again in the cycle after
the write (Interface and behaviour, Configuration packet, gives the edges). After reset every set is written with zero (the encoding
of all-zero data) on all four macros, one set a cycle for 256 cycles.

Write-combining buffer
----------------------

An entry holds the line address and the state below. Entry n uses word n of the ten
line macros and of the slice macro.

==============  ==================================================================
Field           Use
==============  ==================================================================
valid, newest   allocated; the entry that reads of its line match
same table      no configuration packet has taken effect since allocation
state           own (drains in its beat), held, ready (released), done (drained)
count           signed count of blocking reads, and a flag while it is being summed
older           entry of the same line that was newest at allocation
wait drain      the older entry has not drained
wait slice      the older entry's slice is not done: its lookup is pending, its update
                is pending or it waits for its own older entry
pin             reads that will forward from the entry
lookup, update  deferred lookup pending; slice update pending (remapped page)
pointer         spare pointer found by the lookup
==============  ==================================================================

Row 0 decides each write slot from flops and the compare result. A write combines into
the newest entry of its line when that entry is held, not pinned and allocated after
the last configuration packet, and the beat's read slot does not read the same line.
Otherwise it takes the lowest free entry, which becomes the line's newest entry and
links to the previous newest one. The new entry is held when an eligible read in flight
matches it, when the beat's read slot reads the same line without forwarding, or when
the previous newest entry is held or released. Only reads that neither forward nor
already block an entry are eligible, because a read that blocks an older entry of the
line holds the new one through the link.

A held entry's lookup saw the table as it was when its own write was taken. A write
taken after a table change therefore never combines into it, since its slice would go
to the spare line of the old entry. It takes an entry of its own, held behind the
older one, and looks the page up again.

The matched reads are summed by a popcount in rows 1 to 3 and added to the entry's
count. A read answered in the cycle of the compare is removed from the sum. Every
matched read records the entry in its context, and its answer lowers the count one
cycle later. A held entry is released when its count is zero, the sum has been added
and its older entry has drained. Released entries enter a drain queue, one a cycle,
and drain in order from it.

A write that is not held drains in its own beat. The buffer macros are read in row 2
unless a forward uses the read port in that cycle or the older entry of the line has
not drained. The write then becomes ready (forward) or held (older entry) and its write
slot leaves empty. Drain events reach linked entries one cycle later. A waiting entry
reads the slice state of its older entry in every cycle and stops waiting once that
slice is done, so a chain of writes of one line keeps its order through a write whose
page had no valid entry. An entry is freed when it has drained, is not pinned, has no
update pending, does not wait for an older slice, has no lookup pending or gets the
result of its lookup in this cycle with the page not remapped, and no read in row 0
matches it. A freed entry keeps its slice state until it is allocated again, so a
younger entry sees it done before the entry can be reused.

In-flight reads
---------------

Each read tag has a context in flops.

==================  =============================================================
Field               Use
==================  =============================================================
address             line address, compared with each write slot
in compare          the read does not forward and is not answered
blocking, entry     the buffer entry that the read blocks, or the entry it forwards
forward             the read takes its data from the buffer
remapped, uncorr.   lookup outcome
has line, slot      cache line of the read, or the spare pointer while it has none
==================  =============================================================

The context has three read ports: all fields by the return's tag in row 0, the
blocking fields again in row 1 because a write in the same cycle may have set them, and
the cache tag of the oldest read waiting for a cache line.

Check-symbol cache
------------------

Each line has a 13-bit tag, a state (free, filling, valid), a dirty bit, a reader count
and a spare-read request bit. A line is pinned while it has readers, or is the line of
the update engine's front or back stage, and a pinned line is never a victim.

One probe runs in a cycle, in this order: the oldest waiting request, a read at L4, the
update engine's front stage. A probe that misses takes the victim chosen in the
previous cycle. Free lines come first, then clean ones, then dirty ones, and within a
class the lowest and the highest index are taken in turn. A second choice stands in
when the current probe takes the first one. A dirty line is a victim only while the
write-back register is empty. Its two words are read into that register and its spare
write leaves in an empty write slot. A spare read leaves only while the write-back
register is empty and no victim is being read.

Reads and updates that find no line wait in a queue in the order in which they probed.
It holds the read tag of each waiting read and one mark for the front stage's update,
so it has 129 places. While the queue is not empty:

- its oldest request probes in every cycle, takes its line on a hit or any victim on a
  miss, and leaves the queue,
- a read at L4 in the same cycle joins the queue without a probe,
- any other probe takes only a hit on a pinned line that the oldest request has not
  claimed, and joins the queue otherwise,
- when the oldest request finds no line it claims one. The claimed line takes no new pin
  from another request and no further slice merge, so its pins only fall.

A read granted a line by the queue has its context updated. A waiting read is replayed
at each return until it has a valid line. The front stage does not take a new update
while its own waits.

================  ================================================================
Macro port order  Access
================  ================================================================
1                 second fill word, in the cycle after a spare-read return
2                 the return's slice read, or the first fill word of a spare return
3                 a dirty victim's two reads
4                 slice update read, then write
================  ================================================================

A return in row 0 always gets the macro. The second fill word is written in the cycle
after its spare return, because its data is in return station 1 only in that cycle, and
the return port is closed ahead of that cycle (see Port decisions). Victim reads and
slice updates use the cycles that returns leave free, and the port is paused for them
only when they would wait. A victim's line cannot be filled before it has been read,
since its spare read leaves only once the write-back register is empty.

Slice updates run in two stages. The front stage takes a ready update from the buffer
and probes its line. The back stage reads the cache word and the slice together, merges
them, and keeps the word open. While it is open, ready updates of the same word are read
from the slice macro and merged, one a cycle, without their own probe or cache access.
An update of a slot that already has a member waits for the next word. The word is written when other update work waits, after three cycles without a merge,
when its line is claimed, or when the access has waited 16 cycles. The merged updates
are reported done one a cycle after the write.

Return pipeline
---------------

=====  ===================================================================================
Row    Work
=====  ===================================================================================
0      drop check, context read, forward read of the buffer macros or slice read of the
       cache, first fill word, line into return station 1
1      answer or replay, count and pin updates, codeword mux into station 2
2      station 2 into the response register
=====  ===================================================================================

A return is dropped when the drain after reset has not ended or tag bit 8 is set. A
return with tag bit 8 set never waits in row 0 for a lookup, and never closes the port
for a second fill word. A
read is answered when it forwards, is not remapped, is uncorrectable, or has a valid
cache line. Otherwise it is replayed.

Reset
-----

The reset synchronizer has three stages for the port ready flops and a fourth flop for
the rest of the logic. After the logic leaves reset the table clear takes 256 cycles.
The drain ends when the clear is done and the registered ``east_idle`` is high. The
table counts the edges at which ``rst_n`` is sampled high, from edge 1.

==========================================  ====================================================
Event                                       Edge
==========================================  ====================================================
``east_ret_ready`` high                     after edge 4
table clear writes sets 0 to 255            edges 5 to 260
drain ends                                  e, the first edge from edge 260 at which
                                            ``east_idle`` is sampled high
``west_req_ready`` high                     after edge e + 1
returns kept                                those taken at edge e + 1 and later
==========================================  ====================================================

Clock gating
------------

Skid entries, output register entries, return stations, the write-back register and the
open cache word are loaded through ``rmc_clock_gate``. Other registers with enables are
left to synthesis to gate. The test enable of every gate is ``scan_en``.

Choices left open by the interface
----------------------------------

- A command beat with no valid slot is not sent.
- Released writes, spare reads and spare writes use any empty slot of a command beat. A
  spare write goes before a released write.
- Released writes drain in the order of release. Releases of one cycle are queued
  lowest entry first.
- The request port closes while fewer than three buffer entries are free, whatever
  the beats hold.
- A write does not combine into an entry allocated before the last configuration packet.
- A write whose lookup is uncorrectable has its slice discarded.
- At most one scrub waits. An error found while it waits is corrected but not written
  back until a later lookup finds it again.
- Both configuration operations wait for every lookup of earlier writes.
- Lookups of writes run in any order within the window of the four oldest.
- A scrub write waits for a cycle in which no lookup uses its macros.
- A spare return taken in the drain after reset does not pause the return port.
- A write whose only matching reads are answered in the cycle of its compare is still
  held, and drains later in an empty slot.
- A write is not held by a read of its line in the same beat when that read forwards.
  It takes a new entry, and is held only when the entry that the read forwards from is
  held or released.
- The oldest waiting request claims the lowest-numbered line that is not free.
- A read at L4 that meets a probe of the oldest waiting request joins the queue.
