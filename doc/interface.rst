Interface and behaviour
=======================

Omphacite-RMC is the page-remap controller of one DDR5 channel. It sits between the
front end and correction engine (west) and the channel's scheduler and PHY data path
(east). This chapter states what is seen at the ports, fully enough to build a
testbench or a model of the block from it. Bit 0 is the least significant bit of every
field. Every number in this chapter is normative.

Ports
-----

Every channel is valid/ready. A transfer takes place at a rising edge of ``clk`` at
which valid and ready are both high. An input offer may change or be withdrawn before
it is taken. Every output is driven from a flop, and every input is captured in a flop
or passes a few gates into one.

=====================  ====  =====  ==========================================================
Port                   Dir   Width  Use
=====================  ====  =====  ==========================================================
``clk``                in    1      clock, 1.0625 GHz in functional mode
``rst_n``              in    1      reset, active low, asynchronous at the pin
``scan_en``            in    1      scan shift enable
``scan_in``            in    16     scan chain inputs
``scan_out``           out   16     scan chain outputs
``west_req_valid``     in    1      request beat offered
``west_req_ready``     out   1      request beat taken
``west_req_data``      in    96     request beat (traffic or configuration)
``west_wr_valid``      in    1      write data offered with the beat
``west_wr_ready``      out   1      equal to ``west_req_ready`` in every cycle
``west_wr_data``       in    704    extended codeword of the beat's write slot
``west_rsp_valid``     out   1      read response offered
``west_rsp_ready``     in    1      read response taken
``west_rsp_data``      out   704    extended codeword of a read
``west_rsp_tag``       out   7      tag of the read
``west_rsp_status``    out   2      response status
``east_cmd_valid``     out   1      command beat offered
``east_cmd_ready``     in    1      command beat taken
``east_cmd_data``      out   96     command beat
``east_wr_valid``      out   1      the command beat carries write data
``east_wr_ready``      in    1      must equal ``east_cmd_ready``
``east_wr_data``       out   640    line of the beat's write slot
``east_ret_valid``     in    1      read return offered
``east_ret_ready``     out   1      read return taken
``east_ret_data``      in    640    line read from DRAM
``east_ret_tag``       in    9      tag of the command that read it
``east_replay_valid``  out   1      replay request offered
``east_replay_ready``  in    1      replay request taken
``east_replay_tag``    out   7      read tag that the scheduler must issue again
``east_idle``          in    1      the scheduler holds no command of this block
=====================  ====  =====  ==========================================================

Joint handshakes
~~~~~~~~~~~~~~~~

A request beat and its write data are one transfer. ``west_req_ready`` and
``west_wr_ready`` are driven from the same flop. A beat transfers at an edge where
``west_req_valid`` and ``west_req_ready`` are high. Its write slot counts only when
the slot's valid bit and ``west_wr_valid`` are both high, and ``west_wr_data`` is then
taken in the same cycle. The front end must raise ``west_wr_valid`` exactly when it
offers a beat whose write slot is valid, so a write's data is never taken twice or
left behind.

A command beat and its write data are also one transfer. The block offers both in
the same cycle and holds them until they are taken. The scheduler must drive
``east_cmd_ready`` and ``east_wr_ready`` from one flop. The block counts a transfer
only at an edge where ``east_cmd_valid``, ``east_cmd_ready`` and ``east_wr_ready`` are
all high. ``east_wr_valid`` is high only while ``east_cmd_valid`` is high.

Port timing
-----------

The block and its neighbours share each cycle of 941 ps as follows.

=============  ===========  ============  =========  =====================  ======
Ports          Input delay  Output delay  Minimum    Driver                 Load
=============  ===========  ============  =========  =====================  ======
``west_*``     376 ps       376 ps        0 ps       ``BUFx4_ASAP7_75t_R``  4 fF
``east_*``     424 ps       424 ps        0 ps       ``BUFx4_ASAP7_75t_R``  4 fF
=============  ===========  ============  =========  =====================  ======

Delays count from the mean clock arrival at the flops of the block. An input must settle within
its input delay of that arrival, and an output settles within 941 ps less its output delay
(565 ps west, 517 ps east), which leaves the neighbour the output delay. After the 28 ps of setup
uncertainty, the block has 537 ps inside for a west port and 489 ps for an east port. The minimum
of 0 ps means that inputs may change at the arrival and that the neighbour must not need the
block's outputs held after it. ``east_idle`` is timed as an east input. ``rst_n`` is asynchronous
and is timed only by a maximum delay of one period to the synchronizer. The scan ports are timed
at the west budget in both modes.

Addresses
---------

A line address is 32 bits and names a 64-byte line. A page is 4 KB, so 64 lines.

=============  =============  ================================================
Field          Bits of addr   Use
=============  =============  ================================================
line in page   5:0            selects the spare line (5:3) and slice (2:0)
set            13:6           remap table set, 256 sets
tag            31:14          18-bit page tag kept in the remap entry
=============  =============  ================================================

The tag hash is two bits, the XOR of the nine two-bit groups of the tag:
``hash = tag[1:0] ^ tag[3:2] ^ ... ^ tag[17:16]``.

Request beat
------------

``west_req_data[95:94]`` gives the kind of the beat. Kind 0 is a traffic beat, kind 1
a configuration packet. A beat of kind 2 or 3 is taken and ignored.

Traffic beat
~~~~~~~~~~~~

==========  =====================================================
Bits        Field
==========  =====================================================
31:0        read slot line address
38:32       read tag
39          read slot valid
71:40       write slot line address
72          write slot valid
93:73       zero
==========  =====================================================

The read slot is older than the write slot of the same beat. A beat with neither slot
valid is taken and has no effect. The front end must not reuse a read tag until the
read's response has been taken.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

``west_req_data[93:90]`` is the operation. Operations 0 and 1 exist from release 1.0,
operation 2 from release 1.2. Packets with other operations are taken and ignored.
Bits outside an operation's fields are ignored. A configuration packet takes effect after
every traffic slot that was taken before it, and before every slot taken after it,
including the deferred remap lookups of earlier writes (see Ordering).

Operation 0, table entry write:

==========  ============================================================
Bits        Field
==========  ============================================================
7:0         set
9:8         way
27:10       tag
37:28       spare pointer
38          valid
39          flip A enable
45:40       flip A bit position in the stored word
46          flip B enable
52:47       flip B bit position in the stored word
==========  ============================================================

The entry is encoded as below, then the enabled flips invert bits of the 64-bit word
before it is stored. Flips exist so that a test can plant a one-bit or two-bit error.
The block's own copy of the entry's valid bit and tag hash is taken from the fields,
before any flip.

Operation 1, region base write:

==========  ============================================================
Bits        Field
==========  ============================================================
1:0         region
33:2        base line address of the region
==========  ============================================================

Region bases must be written before any table entry that points into the region is
made valid. Changing a base later has no defined effect on spare lines already cached.
Writing a base with the value that it holds changes nothing.

Port-closed time. For a table entry write or a region base write taken at edge k,
``west_req_ready`` is low from edge k until the packet has taken effect. The packet takes
effect once every lookup of an earlier slot has run, every earlier read whose lookup found
its page remapped has been answered, and every earlier write to a remapped page has had its
slice update written, because a new pointer can give their spare lines to another page. The
next beat is taken at edge k+3 at the earliest. A read taken at edge k-1 or k-2 delays it by
2 or 1 cycles. A write taken at edge k-1, k-2, k-3 or k-4 whose set has a candidate way
delays it by 4, 3, 2 or 1 cycles, and a deferred lookup that waits for a macro delays it
until the lookup has run. An earlier remapped read delays it to the edge four cycles after
the return that answers the read is taken. A slice update is not seen at the ports, and the
next beat is taken no earlier than two cycles after the last such update writes its cache
word. Each cycle in which an output register is full adds one cycle. When the port has no
other reason to close (see Latency and throughput), the next beat is taken at exactly the
latest of these edges.

Operation 2, table clear (from release 1.2).

The clear writes every one of the 1,024 remap entries invalid, exactly as the clear
after reset does: the encoding of all-zero data goes into all four ways of all 256 sets,
and the block's own copy of each valid bit and tag hash is cleared. Region bases, cache
lines (free, filling, valid, dirty or pinned), buffered writes and reads in flight are
left alone.

- It orders like every configuration packet. A lookup that ran before the clear keeps
  its outcome: a read in flight is answered with its slice, and a buffered write of a
  remapped page still updates its slice. Every slot taken after the packet sees the
  cleared table. A write taken after the clear never combines into an entry taken
  before it.
- A scrub write found by a lookup before the clear is dropped.
- Returns, responses and drains of earlier traffic go on while the clear runs.
- A reset during the clear wins: the reset's own clear starts again from set 0. The
  drain after reset (``east_idle``) belongs to reset alone, and a table clear does not
  enter it.

Port-closed time. For a table clear taken at edge k, ``west_req_ready`` is low from
edge k until the clear has written its last set. The clear starts when a packet of
operation 0 or 1 taken at edge k would take effect, and then writes one set in each of
the next 256 cycles in which the block does not wait for an output. The next beat is
therefore taken 257 cycles after the edge at which it would be taken behind such a packet.
This is edge k+260 at the earliest, and k+262 or k+261 behind a read taken at edge k-1 or
k-2. Behind an earlier remapped read it is no earlier than 261 cycles after the return
that answers the read. The next beat is taken at exactly k+260 when a packet of operation
0 or 1 would be followed by one at exactly k+3.

Remap entry
-----------

The table has 1,024 entries, 4 ways of 256 sets. Way w of set s is word s of macro w.
An entry holds 57 data bits and 7 check bits.

===========  ===============================
Data bits    Field
===========  ===============================
17:0         tag
27:18        spare pointer
28           valid
56:29        zero
===========  ===============================

The check code is an extended Hamming (64,57) code. Bit i of the stored word is bit
position i of the codeword. Positions 1, 2, 4, 8, 16 and 32 hold Hamming parity bits,
and the 57 data bits fill the other positions from 3 to 63 in increasing order (data
bit 0 at position 3, data bit 1 at position 5, data bit 56 at position 63). The parity
bit at position 2^k makes the XOR of all positions whose index has bit k set equal to
zero. Position 0 makes the XOR of all 64 bits equal to zero.

On a read the syndrome is the XOR of the indices of the set bits, and the overall
parity is the XOR of all bits. Zero syndrome and zero parity is a clean word. Odd
parity is a one-bit error at the syndrome's position, which is corrected. A nonzero
syndrome with even parity is a two-bit error, which cannot be corrected.

After reset every entry is written with the encoding of all-zero data, so every way is
invalid.

Lookup
~~~~~~

A way is a candidate for an address when the block's copy of its valid bit is set and
its copy of the tag hash equals the address's hash. Only candidate ways are read.
After correction a way hits when its decoded valid bit is set and its tag equals the
address's tag. The configuration never makes two valid entries of one set with the
same tag. The outcome of a lookup is one of:

=============  ================================================================
Outcome        Condition
=============  ================================================================
remapped       a candidate way hits, with or without a corrected one-bit error
not remapped   no candidate way hits and none holds a two-bit error
uncorrectable  no candidate way hits and at least one holds a two-bit error
=============  ================================================================

A corrected one-bit error in a candidate way is written back corrected (a scrub
write) in a later cycle in which no lookup uses that way's macro. The scrub write is
dropped when a configuration write to the same entry was taken after the lookup that
found the error.

Spare region
------------

A remapped page keeps its remote slices in eight spare lines. The spare line that holds
the slice of line address ``a`` of a page whose entry has pointer ``p`` is at

``spare = base[p[9:8]] + {p[7:0], a[5:3]}``

in 32-bit arithmetic, and the slice is bits ``64*a[2:0] + 63`` to ``64*a[2:0]`` of that
spare line. A spare line travels east as a 640-bit line whose bits 511:0 are the eight
slices. The block writes bits 639:512 of a spare line as zero and ignores them when it
reads one.

Command beat
------------

==========  ==================================================================
Bits        Field
==========  ==================================================================
31:0        read slot line address (home line, or spare line)
40:32       read slot tag
41          read slot kind: 0 read, 1 spare read
42          read slot valid
74:43       write slot line address (home line, or spare line)
75          write slot kind: 0 write, 1 spare write
76          write slot valid
95:77       zero
==========  ==================================================================

The 9-bit command tag is ``{0, spare, index}``. For a read, spare is 0 and index is the
7-bit read tag. For a spare read, spare is 1 and index is the 5-bit cache line number
with two zero bits above it. The scheduler returns each read with its tag. Bit 8 is
reserved and always zero. A return with bit 8 set is taken and dropped.

``east_wr_data`` carries the line of the write slot. For a write it is bits 639:0 of
the front end's codeword. For a spare write it is the spare line, with bits 639:512
zero. While the write slot is not valid, ``east_wr_valid`` is low and the data is not
defined.

The scheduler must perform commands to one line address in the order in which they
leave the block. Within one beat the read slot comes first.

Response and status
-------------------

``west_rsp_data[639:0]`` is the line and ``west_rsp_data[703:640]`` the remote slice.

==========  =====================================================================
Bit         Meaning of ``west_rsp_status``
==========  =====================================================================
0           slice present: the page is remapped and bits 703:640 hold its slice
1           table entry uncorrectable: the lookup was uncorrectable
==========  =====================================================================

When bit 0 is low the slice field is zero. Both bits are never set together.

The response data
~~~~~~~~~~~~~~~~~

A read is answered when the return that answers it is taken. The response to a read
of line ``a`` gives, for the line, the data of the last write to
``a`` that was taken before the read, or the line in DRAM if there was none. The read
slot of a beat is taken before the write slot of the same beat. For a remapped page
the slice is, likewise, the slice of the last earlier write to ``a``, or the slice in
the spare region. The outcome of the lookup is the one given by the table as the
configuration packets taken before the read left it. A configuration write that changes
a page's pointer does not move slices. After it, reads of the page take their slices
from the new spare lines, and the slices written under the old pointer stay where
they are. A read that forwards takes the slice of the write it forwards from, whatever
pointer its own lookup found. A line written while its page had no valid entry, or
whose write's lookup was uncorrectable, has no defined slice until it is written again
under a valid entry.

A response is not tied to request order. Responses leave in the order of their
returns.

Latency and throughput
----------------------

Without contention, the block takes one request beat and one return, and offers one
command beat and one response, in every cycle.

==============================  ==============================================
Path                            Latency without contention
==============================  ==============================================
request slot to command slot    5 cycles (taken at edge k, leaves at edge k+5)
return to response              4 cycles (taken at edge k, leaves at edge k+4)
==============================  ==============================================

A read's command always leaves in the read slot of the command beat formed from its
request beat. A write's home write leaves in the write slot of that beat, unless the
write is held, combined or displaced by a forward (see Ordering).

Once a request beat or a return has been taken, only a low ready at an output can
delay it. Every output has a two-entry output register, and while one of them is full
the whole block waits. Everything else that needs a free cycle is made by holding an
input's ready low a cycle ahead, so it delays only transfers not yet taken:

- a bubble, a cycle in which the request port takes no beat so that the command slots
  can carry a spare read, a spare write or a released write.
- a configuration packet. The request port takes no further beat until the packet has
  taken effect.
- a write-combining buffer without a free entry for the next beat.
- a pause of the return port, in which it takes no return so that the cache macro can
  serve a victim's reads, a fill or an aged slice update.
- the table clear and the drain after reset.

Every output offers its transfer until it is taken and holds its data stable while it
waits.

A write that is held or combined, and a read that is replayed, have no fixed latency.
How long slice updates, fills and write-backs go on after the last response is not
bounded.

Ordering
--------

Reads and writes to one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ==========================================================
Case                                       Outcome
=========================================  ==========================================================
write W, then read R of the same line,     R's command leaves at its latency. At R's return the
while W is in the buffer                   response takes W's line and slice (a forward). W's entry
                                           is pinned until then. W's home write still leaves.
read R in flight and not forwarded, then   W is held. Its home write and its slice update wait until
write W of the same line                   every such older read has been answered. Its write slot
                                           leaves empty. It then drains in a later bubble.
read and write of one line in one beat     the read is older, so the write is held behind it, unless
                                           the read forwards from an older buffered write
write W2 while W1, the youngest buffered   W2 is combined into W1's entry, which now holds W2's data.
write of the line, is held and has no      One home write leaves, with W2's data. W2 never combines
forward pending                            into an entry taken before a configuration packet that W2
                                           follows, because that entry's lookup predates the packet.
write W2 while an older buffered write     W2 takes a new entry and is held behind every older held
of the line is held with a forward         write of its line. W2 never drains, and its slice is never
pending                                    written, before theirs.
read R while W1 and W2 of its line are     R forwards from W2, the youngest write taken before it.
in the buffer                              When a write takes a new entry, the older entries of its
                                           line stop matching reads, although they still drain.
two writes to one line, neither held       both home writes leave in order, each at its latency, and
                                           their slices are written in the same order
=========================================  ==========================================================

Remote slices and the cache
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check-symbol cache holds 32 spare lines. A line is free, filling (its spare read
is in flight) or valid, and a valid line may be dirty. Each line counts the reads in
flight that will take a slice from it, and the slice updates that have probed it and
not yet written it. A line with either count above zero is pinned and is never chosen
as a victim.

A read of a remapped page that does not forward probes the cache after its lookup. On
a hit, or on a line that is filling, the line is pinned for the read. On a miss the
read allocates an unpinned line, and a spare read of that line is issued in the read
slot of a bubble. If every line is pinned the read waits for a line (below). The
read's own command leaves at its latency in every case. A forwarded read takes no
cache line and is never replayed.

At the read's return the slice is taken from the line if it is valid. Otherwise the
return is not answered: the block offers ``east_replay_tag`` with the read's tag, and
the scheduler must issue the read command again with the same address and tag. A
replayed read keeps its line pinned until it is answered.

A write to a remapped page updates its slice in the cached line, which becomes dirty.
The update probes the cache once the write's deferred lookup is done, the write is not
held, and every older buffered write of its line has written its slice, so slices of
one line are written in the order of their writes. On a filling line it waits for the
fill, and on a miss it allocates a line and waits for the fill. The write's buffer
entry is kept until the update is written.

Reads and updates that find no line to allocate wait in age order. A line that loses
its last pin goes to the oldest waiting request. While any request waits, the line
that the oldest one claims and every line without pins take no new pin from another
request, so a waiting request is never overtaken for ever and every replay ends.

A dirty victim is read into the write-back register first, and its spare write leaves
in the write slot of a bubble. A dirty line is chosen as a victim only while the
write-back register is empty, and the fill's spare read leaves only once it is empty,
which keeps every spare read behind the write-back of its own line.

A spare read's return fills its line and is not answered west.

The cache macro makes one access a cycle. A remapped return takes one, a slice update
two (a read and a write, since the macro has no write mask), and a fill or a
write-back two. Returns come first. A slice update that has waited 16 cycles for the
port takes it. While every output is ready, the return port pauses for at most five
cycles in a row. It does so when the second word of a fill, the two reads of a dirty
victim and such a slice update follow one another. Slice updates start at most one
every four cycles. With a warm cache, the rates hold with remapped reads up to a third
of the traffic together with remapped writes up to a sixth.

Remap lookups of writes
~~~~~~~~~~~~~~~~~~~~~~~

A read's lookup uses the remap macros in the cycle after its beat is taken. A write's
lookup is deferred. It completes at once when the write's set has no candidate way,
which is the common case. Otherwise it runs in a later cycle on macros that no older
lookup uses in that cycle, and up to two deferred lookups run in one cycle. Only the
write's remote slice waits for the lookup. A configuration packet waits until every
deferred lookup of an earlier write has run, so that an earlier write never sees the
new entry and a later one always does.

Reset
-----

``rst_n`` is asynchronous at the pin. It passes a three-flop synchronizer, and every
reset behind it is synchronous. The synchronizer's last stage resets the port ready
flops, and one more flop delays it for the rest of the logic, so a ready is always
low before the logic behind its port enters reset. ``rst_n`` must stay low for at
least four cycles of a running clock.

==========================================  =====================================
Edge, counted from the first edge at which  What is seen at the ports
``rst_n`` is sampled low (edge 1)
==========================================  =====================================
edges 1 to 4                                transfers still take place; every
                                            transfer before edge 5 is taken before
                                            the reset and may be lost
after edge 4                                every ready is low
after edge 5                                every valid is low
==========================================  =====================================

Release follows the same count: readies may rise after the fourth edge at which
``rst_n`` is sampled high, and the logic leaves reset one edge later. A reset of the
block alone does the following.

- Every read taken and not answered is lost and gets no response. Every write not yet
  sent east, and every dirty slice not yet written back, is lost. A remapped line
  written shortly before the reset can therefore read back later with a slice of an
  older write.
- After reset the block writes every remap entry invalid, which takes 256 cycles, and
  clears the region bases to zero.
- ``east_ret_ready`` rises after the fourth edge at which ``rst_n`` is sampled high.
  Every return taken up to the edge at which the drain below ends is dropped.
- The drain ends at the first edge, from the 260th at which ``rst_n`` is sampled high
  (the one at which the clear writes its last set), at which ``east_idle`` is sampled
  high. ``west_req_ready`` rises within four cycles after that. ``east_idle`` must be high only while the
  scheduler holds no command of this block that it has not performed, and no read that
  it has not returned.

Because a command from before the reset can be returned only before the drain ends,
no such return is ever taken as the answer to a newer read, whatever number of resets
came between. A one-bit epoch in the tag could not ensure this, since it repeats after
two resets.
