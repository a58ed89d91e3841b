Protocol models
===============

The ordering and replay rules of the write-combining buffer, the in-flight read table and the
check-symbol cache are checked with two Murphi models before their RTL is written. The message
model (``model/messages.m``) treats every request, command, return, replay, fill and write-back as
one atomic event, in any order that the ports allow. The pipeline model (``model/pipeline.m``)
steps the request and return pipelines cycle by cycle with the tables that they read and write.
Both are explicit-state models at the smallest size at which requests collide, and both are
checked with Rumur.

``make model`` generates each checker with ``rumur --threads 4``, compiles it with
``cc -O2 -mcx16 -pthread`` into ``build/model/`` and runs it. The target fails unless every
checker exits with status 0 and reports no error. A cover property that is never reached counts
as an error, so a model that stops exercising a case fails as well.

Message model
-------------

Contents
~~~~~~~~

The block, the front end and the scheduler are three groups of rules over one state.

============================  ==================================================================
Part                          Modelled as
============================  ==================================================================
front end                     a read of either line with a free tag, or a write of either line
                              with either value, whenever the block is not draining
in-flight read table          one context per tag: line, forward source or cache line, whether
                              the read waits for a line, and the data it must be answered with
write-combining buffer        entries with line, value, age, held, superseded, forward pins,
                              slice update state and the set of older reads that hold them
check-symbol cache            lines that are free, filling or valid, with spare line, slice,
                              dirty bit, reader count, update count and spare read issued
write-back register           one dirty victim on its way to a spare write
waiting requests              reads and slice updates that found no line, in age order, and the
                              line claimed by the oldest of them
scheduler                     a queue of commands per line address, performed in order within
                              one address and in any order across addresses, and a pool of
                              returns taken in any order
reset                         any time, once per run: block state cleared, and returns dropped
                              until the scheduler holds no command from before the reset
                              (``east_idle``)
============================  ==================================================================

The model has a variable ``epoch`` that the design does not have. It names the generation of a
command, before or after the reset, so that a late return of an old command can be recognized as
an error. Each command records the epoch in which it was sent, a reset inverts it, and the
scheduler keeps returns by epoch so that an old and a new return of one tag can both be pending.
The block's rules never read it. They drop every return taken during the drain, and only the
assertions compare the epoch of a return taken after it. The design's east tags carry no epoch,
and their bit 8 is reserved.

A read's home command is sent when it is taken, and a write's home write when it is taken unless
it is held. A read whose return finds its slice missing is issued again by the scheduler at once,
behind the commands already queued to its line. A slice update runs when its write is not held,
probes the cache, and writes the slice once the line is valid.

Size
~~~~

=================================  =====
Item                               Size
=================================  =====
home lines in one remapped page    2
spare lines                        2
read tags                          2
buffer entries                     2
cache lines                        1
data values                        2
scheduler queue depth per address  2
resets per run                     1
=================================  =====

Lines, tags, entries, cache lines and values are scalarsets, so states that differ only by a
renaming are explored once. Unused entries, contexts, queue slots and returns are undefined.

Properties
~~~~~~~~~~

==================================  ===============================================================
Property                            Checked as
==================================  ===============================================================
one owner per spare line            invariant: no two cache lines hold the same spare line
pinned line never evicted           assertion when a line is allocated
no spare read before its            assertion when a spare read is sent
write-back has left
data of every read                  assertion at every answer: the line and the slice equal those
                                    of the last write of the line taken before the read, or of
                                    DRAM and the spare region after a reset
no dirty slice lost                 invariant: the newest copy of every slice (cache, write-back
                                    register, queued spare write, spare region) equals the last
                                    write's, unless a buffered write of the line has not written
                                    its slice yet
writes to one line in order         assertion when a home write is sent: every older write of its
                                    line has left
write never overtakes an older      assertion when a home write is sent and when a slice is
non-forwarded read                  written, and the data check at a replayed read
unexpected message                  assertion on a return or fill that no context expects, and on
                                    a return or fill of a command from before the reset that is
                                    taken after the drain
pin counts                          invariant: every count equals the number of its holders
deadlock                            Rumur's deadlock check (no rule leads to a new state)
every request completes             liveness: from every state the block can reach a state with
                                    no read, no buffered write, no fill and no command left
every replay ends                   bounded progress: a waiting request is never overtaken (a
                                    line without pins goes to the oldest waiting request, and the
                                    line it claims takes no new pin), and every waiting request
                                    finds no line free to take
==================================  ===============================================================

Rumur's liveness check proves that a path to completion exists from every state. It says nothing
about an unfair scheduler, so the bounded-progress assertions carry the proof that every replay
ends: the claimed line's pin count only falls, each pin ends with a return or a slice write that
the scheduler must eventually allow, and the line then goes to the oldest waiting request, which
is answered at its first return after the fill.

Liveness is checked on the states from which no reset is left. Each state from which a reset is
still possible has the same block state as one reached after the drain, where the model's epoch
is renamed to 0 once no command from before the reset remains.

The cover properties must each be reached, and are: a dirty victim, a read and a slice
update waiting for a line, a line handed to a waiting request, a read forwarded from a held write,
a write combined, a pinned held write superseded, a held write released behind an older write, a
return dropped in the drain, and a replayed read.

Result
~~~~~~

=====================  ======================================
Item                   Result
=====================  ======================================
states                 4,925,308
rules fired            27,922,012
run time, 4 threads    181 s (76 s search, 105 s liveness)
errors                 none
=====================  ======================================

Not modelled
~~~~~~~~~~~~

The message model leaves out timing and everything that does not order messages: the remap
lookup and configuration packets (the page stays remapped and its lookup is immediate), pages that
are not remapped, uncorrectable entries and scrub writes, cache port contention and update
combining, bubbles and the joint handshakes, backpressure from the west response port, and the
eight slices of a spare line (each spare line holds the slice of one modelled line). The
scheduler's queues take two commands per address, and a full queue holds the block back as a low
``east_cmd_ready`` would.

Decisions
---------

Each rule below had to be decided to write the models. Each is a rule that Interface and
behaviour must state, and D1, D4 and D7 change what it says now.

D1
  Only the youngest buffered write of a line forwards. When a write takes a new entry, the
  youngest entry of its line is marked superseded and no longer matches a read, although it still
  drains, writes its slice and is released as before. Counterexample 1 shows why.

D2
  A write combines only into the youngest entry of its line, and only while that entry is held
  and has no forward pending.

D3
  A write that takes a new entry is held behind every older held write of its line, pinned or
  not, as well as behind older reads that do not forward.

D4
  Slice updates of one line are written in the order in which their writes were taken. An update
  probes the cache only after every older buffered write of its line has written its slice.
  Counterexample 3 shows why.

D5
  A forwarded read takes no cache line and is never replayed. Its line and slice come from the
  buffer entry.

D6
  A read or update whose spare line is filling pins the line. The read is replayed until the fill
  has arrived, and the update waits for it.

D7
  Requests that find no line to allocate wait in age order, reads and slice updates alike. A line
  that loses its last pin goes at once to the oldest waiting request. While any request waits, the
  line that the oldest claims, and every line without pins, take no new pin from another request:
  a hit on such a line waits as a miss does. Counterexample 2 shows why.

D8
  A dirty line can be chosen as a victim only while the write-back register is empty. Otherwise
  the request waits as in D7. A fill's spare read is sent only once the write-back register is
  empty, which also keeps a spare read behind the write-back of its own line.

D9
  A replayed read keeps its cache line pinned until it is answered.

D10
  Every return taken during the drain is dropped, whatever its tag.

D11
  After a reset, the line of a write that had left east and the slice in the spare region can come
  from different writes, because the slice update is lost with the dirty line. Interface and
  behaviour, section Reset, should state that a remapped line written in the last cycles before a
  reset may read back with a slice that does not match it.

D12
  The ordering decision is made in row 2 from the compares of row 0. A write is held while a read
  older than it that does not forward is unanswered, or while an older write of its line is held
  or waits for a free slot. An older write of its line that is ahead of it in rows 2 and 3 is no
  reason to hold it, so two writes to one line that are not held both leave at their latency.

D13
  A write combines only into an entry whose ordering decision has been made and found it held,
  and never into an entry taken before a configuration packet that the write follows.
  Counterexample 4 shows why.

D14
  A slice update probes the cache only after its write's ordering decision, not as soon as its
  deferred lookup ends. Counterexample 5 shows why.

D15
  A drain displaced by a forward makes the write wait for a free write slot, as a released write
  does, and D12 then holds every younger write of its line.

D16
  A buffer entry is released only in a cycle in which no read slot in row 0 matches it.

D17
  Return row 0 decides from the context and the line's valid bit registered at the start of the
  cycle. A read that is handed a line in that cycle is replayed.

D18
  A slice update is written no earlier than the cycle after its line was given to it, and only
  while that line is valid.

D19
  The table write of a configuration packet waits until no deferred lookup is pending, every
  earlier read that found its page remapped is answered, every slice update of an earlier write
  is written and no remapped result is in the last lookup station (design review row G3). The
  request port takes no beat from the packet until the cycle after the table write.

D20
  A forwarded read's status comes from its own lookup. The slice of a line written while its page
  had no valid entry is not defined until the line is written again under a valid entry, and
  Interface and behaviour should say so in its section on the response data.

D21
  Spare reads take any free read slot in row 2, and spare writes and released writes any free
  write slot, not only the slots of a bubble. A spare write goes before a released write.

Counterexamples
---------------

Each counterexample is written as a bench sequence. Lines A and B are in one remapped page with
different spare lines, and the cache has one line, so any two spare lines compete for it. ``S(A)``
is the spare line of A.

Counterexample 1: a forward from a write that is no longer the newest
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model as first written, against Interface and behaviour, section Ordering
("R forwards from the youngest write taken before it").

#. Write W1 of A with value 0, then write W2 of A with value 1. Neither is held, so both home
   writes leave in order.
#. W1's slice update probes, misses and allocates the cache line. After the fill it writes its
   slice, and W2's update then probes, hits and writes.
#. W2's entry has nothing left to do and is released first. W1's entry is still buffered.
#. Read R of A matches W1's entry, the only one left, and is answered at its return with W1's
   value 0. The last write before R was W2 with value 1.

Fix: D1. With the superseded mark, R matches no entry and reads DRAM and the cache, both of which
already hold W2's data. A bench run must hold one entry back (a pending forward will do) while a
younger write to its line is released, then read the line.

Counterexample 2: a waiting request is overtaken for ever
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against the Block plan, section Ordering and replay ("A read that found no line allocates one at
its return, so every replay ends"), and against Interface and behaviour, section Remote slices and
the cache, which states the same rule. Design review finding R9 is not closed by it.

#. Read R1 of A misses and allocates the only cache line for ``S(A)``.
#. Write W of B is not held. Its slice update probes, finds the line pinned by R1, and waits for a
   line.
#. Read R2 of A hits the line and pins it again, although W's update waits for it. The check that
   the line claimed by the oldest waiting request takes no new pin fails here.
#. While reads or writes of A keep arriving before the last pin ends, the line never loses its
   pins. W's entry is never released, and a read of B that finds no line meanwhile is replayed for
   as long. With the rule of the plan the checker also shows the other form of the fault: R1 is
   answered, the line has no pins for a moment, and a younger request takes it before the waiting
   one comes back at its return.

The rule in the plan lets a waiting read try again only at its own return, so it loses every time
a younger request takes or keeps the line first. Fix: D7. A bench run keeps more distinct spare
lines in use than the cache holds while one line is hit in every cycle, and checks that every read
is answered and every write's slice is written within a bound.

Counterexample 3: slice updates of one line out of order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against Interface and behaviour, section Ordering, which orders the slices of two writes to one
line only when the older is held and pinned.

#. Write W1 of A with value 0, then write W2 of A with value 1. Neither is held.
#. Both slice updates probe, W2's first. One allocates the line and the other hits it while it
   fills.
#. The fill returns. W2's update writes value 1 and then W1's writes value 0.
#. The cached slice of A is 0, and the last write of A had 1. The invariant that no dirty slice is
   lost fails.

Fix: D4. A bench run writes one remapped line in two adjacent beats while its spare line misses,
then reads it back after the fill.

Counterexample 4: a write combined across a configuration packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model, against Interface and behaviour, sections Ordering and Remap lookups
of writes. The page starts with no valid entry.

#. Cycle 1: a beat with read R of A and write W1 of A with value 0. W1's set has no candidate, so
   its lookup ends at once (not remapped). In row 2 W1 is held behind R.
#. Cycle 2: a configuration packet makes the page's entry valid. The table write follows at once,
   because no deferred lookup is pending.
#. Cycle 4: write W2 of A with value 1. W1 is held and has no forward, so W2 combines into it.
#. W1's entry drains with W2's data and writes no slice, because its lookup found the page not
   remapped. W2 was taken after the packet, so its slice should have been written. The invariant
   that no dirty slice is lost fails.

Fix: D13. A bench run writes a line, sends the configuration packet that remaps its page while
the write is held behind an older read, writes the line again, and reads it after the buffer has
drained.

Counterexample 5: a slice update ahead of the ordering decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model, against the Block plan, section Ordering and replay, and Interface
and behaviour, section Remote slices and the cache ("the update probes the cache once the write's
deferred lookup is done and the write is not held"). The page is remapped.

#. Cycle 1: read R1 of A. In cycle 3 its probe misses in row 2 and allocates the line.
#. Cycle 2: write W of A. R1 is in flight and does not forward, so W must be held, but that is
   decided in row 2 in cycle 4.
#. Cycle 3: read R2 of A forwards from W. W's beat is in row 1 with no read slot beside it, so its
   deferred lookup runs and ends. W is not yet held, so its update probes the line and pins it.
#. The fill returns and W's update writes the slice while R1 is still in flight. R1's response
   would carry W's slice with the old line.

Fix: D14. A bench run reads a remapped line whose spare line misses, writes it in the next beat,
and reads it again in the beat after, then checks the first read's slice.

Wrong rules
~~~~~~~~~~~

Each rule was broken once in a copy of the model, to see a check fail, and then restored. None of
these copies is kept.

=====================================  ===============================  =============================
Rule broken                            Check that failed                Scenario
=====================================  ===============================  =============================
a write is never held behind older     read answered with a stale       R of A misses and allocates
reads, with the order assertions       slice                            the line. W of A is not held.
taken out                                                               Its slice update hits the
                                                                        filling line and writes after
                                                                        the fill, and R is answered
                                                                        with the old line and W's
                                                                        slice.
same, with the order assertions kept   home write before an older read  W of A leaves while R of A,
                                       was answered                     taken before it, is in
                                                                        flight.
a pinned line may be evicted           unexpected fill                  R1 of A allocates the line.
                                                                        R2 of B evicts it while the
                                                                        fill of ``S(A)`` is in
                                                                        flight, and the fill arrives
                                                                        in a line that waits for
                                                                        ``S(B)``.
a fill's spare read does not wait for  spare read issued before its     The dirty line of ``S(A)`` is
the write-back register                write-back left                  evicted for a read of B. When
                                                                        the line is later given to
                                                                        an update of A, its spare
                                                                        read of ``S(A)`` leaves while
                                                                        the write-back of ``S(A)`` is
                                                                        still in the register.
a write combines into any held entry   read answered with a stale       W1 of A is held and forwards
of its line without pins               line                             to a read, W2 takes a new
                                                                        entry behind it. Once the
                                                                        forward is done, W3 combines
                                                                        into W1, and a read forwards
                                                                        W2's older value.
a one-bit generation in the tag in     unexpected read return           A read's return from before
place of the drain, two resets                                          two resets carries the
                                                                        current value of the bit
                                                                        again and is taken.
a write is not held behind an older    home writes of one line out of   W1 of A is held behind R,
write of its line that waits for a     order                            released when R is answered
free slot (pipeline model)                                              and waits for a free slot.
                                                                        W2 of A reaches row 2 and is
                                                                        not held, so it leaves
                                                                        first.
an entry is released in the cycle in   a forward source is a live       W of A leaves in row 3 in the
which a read slot matches it           entry                            cycle in which R of A matches
(pipeline model)                                                        it in row 0. The entry is
                                                                        freed and R's forward has no
                                                                        source.
the table write does not wait for      deferred lookup saw the wrong    W of A's lookup is deferred
deferred lookups (pipeline model)      table                            behind R of the same beat.
                                                                        The packet that follows
                                                                        writes the table first, and
                                                                        W's lookup then sees it.
return row 0 reads the context as      read of an undefined value       The line is handed to a
updated in the same cycle (pipeline                                     waiting read in return row
model)                                                                  2, and row 0 takes that
                                                                        read's return as a slice
                                                                        hit on a line whose fill has
                                                                        not been sent.
=====================================  ===============================  =============================

The pipeline model also fails with D13 or D14 taken out, as counterexamples 4 and 5 show.

Pipeline model
--------------

Contents
~~~~~~~~

One rule fires one clock edge of the block. In it the front end offers a beat (a read slot, a
write slot, both, a configuration packet or nothing) or the scheduler offers one return, and every
row of both pipelines acts once, the oldest row first. Each row reads the state that the rows
after it have left, except return row 0, which decides from the in-flight context and the cache
line's valid bit as they stood at the start of the cycle. The scheduler's rules are the same as in
the message model and fire between cycles.

=================  ==============================================================================
Row                Modelled as
=================  ==============================================================================
request row 0      a new context for the read slot, with its forward match. For the write slot,
                   a combine into the youngest entry of its line or a new entry, the older
                   entry marked superseded, the reads in flight that it is ordered behind, and
                   the candidate check (an immediate lookup when the page has no valid entry, a
                   deferred one otherwise)
request row 1      the read slot's remap lookup, the configuration table write once no deferred
                   lookup is left, no earlier remapped read is unanswered, no slice update is
                   owed and no remapped read is in the last lookup station, and up to two
                   deferred lookups when the read slot leaves the macros free
request row 2      the read slot's cache probe, the write slot's ordering decision (held, or
                   displaced by a forward on the buffer read port, or leaving), and spare work
                   put into free slots: a spare read into a free read slot, a spare write or
                   the oldest released write into a free write slot
request row 3      both command slots into the scheduler's queues
return row 0       the context by tag: forward, slice, no slice (page not remapped), replay, or
                   fill
return row 1       the forward read, the slice read or the fill write
return row 2       the response checked against the read's expected data, or the replay issued
buffer entries     as in the message model, with the ordering decision, whether the entry was
                   taken before the last configuration packet, whether its home write is held,
                   in a slot, waiting for a free slot or gone, and the newest older entry of
                   its line. An entry is done, and freed, only when its lookup and its update
                   are done and that older entry was done at the start of the cycle
cache and waiters  as in the message model. One slice update probes each cycle, after the read
                   slot's probe. One slice update writes each cycle in which no return in row 1
                   uses the cache port, and one that found the port busy pauses the next return.
remap table        one entry for each page: a valid bit and a pointer to one of two spare
                   lines. A packet writes one entry with a pointer or invalid, or clears both.
                   An entry write that takes the other page's pointer overwrites that page's
                   way, so the pointer moves with reads and updates of the old page in flight.
                   The clear's walk takes two cycles
=================  ==============================================================================

The stalls are those that the plan and Interface and behaviour state, and no others. The request
port takes no beat while a configuration packet waits for its table write or the clear walks,
while the buffer has no entry for the write slot, and when spare work waits and no empty slot is
in rows 1 and 2 (a bubble). The return pipeline takes no return in a cycle after a slice update found the cache port
busy. A full output register holds the whole block, so no state changes in that cycle. The model
shows it as cycles that do not fire while the scheduler acts, and a cycle whose commands find a
scheduler queue full does not fire.

Size
~~~~

=================================  ==========================================
Item                               Size
=================================  ==========================================
pages                              2, one home line each
spare lines                        2
tags, entries, cache lines         as in the message model
data values                        2
configuration packets              up to two per run, starting with both pages
                                   remapped or none
run                                3 request slots, then the block must go idle
                                   before the front end starts another run
=================================  ==========================================

Runs follow one another without end, so the state carried from one run to the next (DRAM, spare
region, cache contents, remap table) takes every value that it can reach. Packets that would
leave an entry as it is are not offered.

Properties
~~~~~~~~~~

The pipeline model checks every property of the message model except liveness, and two more:

- Configuration order: every read's lookup and every write's lookup, deferred or not, sees the
  table exactly as the configuration packets taken before the slot left it.
- Slice status: a response has its slice present exactly when the read's lookup found the page
  remapped.
- Slices across packets: a read that does not forward takes the slice of the last earlier write
  through the pointer that its lookup found, or the spare region's, and no spare line loses a
  dirty slice.

Rumur's liveness check did not finish within the time allowed on this model, so only its deadlock
check runs. The message model carries the liveness of the same rules.

Result
~~~~~~

=====================  ======================================
Item                   Result
=====================  ======================================
states                 26,331,930
rules fired            99,487,436
run time, 4 threads    893 s
errors                 none
=====================  ======================================

The figures are those of run model-1.3b. The cover properties are all reached: a dirty victim,
a read and a slice update waiting for a line, a replayed read, a held write, a drain displaced by
a forward, a released write draining in a free slot, a deferred lookup, a configuration packet, a
read forwarded from a held write, a combined write, a superseded entry, a packet waiting on the
last lookup station, a page taken out and a pointer handed over with a read in flight, a pointer
handed over with a slice update owed, and the table clear with remapped traffic in flight, whose
slice answers, fills, replays, write-backs and slice updates all end while it waits. The pause for
an aged slice update is in the model but is never reached, and has no cover property for that
reason.

With the packet's wait of release 1.2 (deferred lookups alone), the model fails "no dirty slice
is lost" 13 rules from the start (``make model-bad-input``, which expects that failure): a packet hands the spare line of one page to the other while an
update of the old page still pins the filling cache line, and the old page's slice is written
last. Without the buffer's wait for the older entry's done state (design review row G1) the model
finds no error and reaches the same states, because a slice chain that mixes a remapped and an
unmapped entry needs an uncorrectable lookup, which the model does not have. The bench test
``slice_chain`` covers that case.

Not modelled
~~~~~~~~~~~~

The skid and output registers (a fixed offset of the latency), reset and the drain (covered by
the message model), SEC-DED correction and scrub writes, the victim's two reads (taken as done
when the victim is chosen, since no one reads or writes the line until its fill), fills as two
words, combining of slice updates to one word (so the refusal of an occupied slot, design review
row G2, is not modelled), and the age limit of 16 cycles (one cycle here). Deferred lookups that
found a page remapped count as owed slice updates at once, so only reads stand for the last
lookup station. Two valid pages never share a pointer, which would be a configuration error.
A cycle takes either a beat or a return, never both. The replay is issued by the scheduler in the
cycle that it leaves return row 2.
