Design review
=============

Each row is a fault found in the plan, with the case that shows it, its severity, the fix now
in the design or the reason for none, and the run that covers it. R1 to R13 come from the review
of the plan before design work, and C1 to C6 from the review of its revised form. Results of the
runs are kept in the run records. A row marked open names a covering run that does not exist
yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - One request and one command a cycle carry a single line between them. With 128 reads in
       flight, reads plus writes over N cycles stay below N + 128, so reads and writes cannot
       both reach 68 GB/s.
     - serious
     - A beat carries a read slot and a write slot. The read takes the remap lookup, and a
       write's lookup is deferred because its home write needs none (candidate filter in C1).
     - Bench run ``workload`` (read and write rates at least 68 GB/s). Open: a run above the
       derived remapped share that shows backpressure without loss.
   * - R2
     - The request path had six flops and the return path five, one more each than the stated
       latency.
     - serious
     - Five flops for requests, with the drain read address in row 2 and the command and drain
       data loaded into the output register in row 3. Four flops for returns.
     - Bench latency check on every uncontended transfer, and the workload's latency figures.
       Open: the same on the final netlist.
   * - R3
     - Under a stream of remapped returns the slice reads always won the cache port, so a dirty
       victim was never read out and its fill overwrote the slices without error. The victim's
       spare write also had no command slot.
     - serious
     - A dirty victim is read into a 512-bit write-back register while the return pipeline
       pauses. Its spare write leaves in a bubble through a mux ahead of the east write data
       register, and the fill follows.
     - ``model/messages.m``, and bench run ``remap`` (dirty evictions under remapped returns,
       every spare write checked). Open: ``model/pipeline.m``.
   * - R4
     - A one-bit error in a stored tag made the compare miss. A replay never repeats the lookup,
       so the read replayed forever or lost its slice. A late scrub write could also overwrite a
       newer configuration write of the same entry.
     - serious
     - A flagged way is corrected in row 2 and compared again. The scrub write is dropped when a
       configuration write to the entry was taken after the lookup. A two-bit error answers with
       status bit 1 and no slice.
     - Bench run ``ecc``.
   * - R5
     - A spare read sent before a reset of the block alone returned after it, with a tag that a
       new miss had reused, and filled the new line with the old line's data.
     - serious
     - Every command tag carries an epoch bit that reset inverts, and a return of the other
       epoch is dropped. East tags are nine bits. C6 completes the fix.
     - Bench run ``reset``.
   * - R6
     - With synchronous resets the ready flops still read 1 in the first cycle of reset, so a
       write was taken and then cleared.
     - serious
     - A three-flop reset synchronizer. The port handshake flops take their reset from the
       second stage and the logic from the third.
     - Bench run ``reset`` (no handshake while in reset, an access in the first cycle after).
   * - R7
     - A write followed by a read of its line was held behind the later read, so its write slot
       went empty and its latency varied without contention.
     - serious
     - A write is held only behind older reads of its line. A pinned entry still drains on time,
       and a forward that displaces a drain is contention.
     - Bench run ``ordering`` (write then read of one line in adjacent cycles).
   * - R8
     - The cache macro has no write mask, so a slice update is a read and a write. With slice
       reads first, a stream of remapped returns starved the updates until waiting slices filled
       the buffer.
     - serious
     - Updates count as two accesses and updates to one word combine. An update that has waited
       16 cycles pauses the return pipeline and takes the port. Block plan, section Throughput,
       derives the remapped share that the port sustains.
     - Bench run ``workload`` (one page in eight remapped). Open: a run that checks the update
       bound at a heavy remapped share.
   * - R9
     - A read whose miss found every line pinned got no line, and its return replayed without
       end.
     - serious
     - A read that found no line allocates one at its return.
     - ``model/messages.m``, and bench run ``remap`` (more spare lines in flight than the cache
       holds).
   * - R10
     - Both buffer columns face west, so the west column also carried the east column's write
       data and forwards, about 1,670 wires on about 2,190 M6 tracks, more than global routing
       can use.
     - serious
     - A 20 um channel between the columns holds the merge for the east column's bits. The west
       column then carries about 1,350 signal wires, 1,394 with the power via stacks, on 2,187
       tracks (64%). No M6 power strap runs over the columns.
     - Open: global route of the first placement, with overflow and the congestion map.
   * - R11
     - The flops that the named structures need come to about 13,200, not 11,500.
     - minor
     - Estimate raised. With the later fixes the plan counts about 17,500 flops, an outline of
       about 160 by 239 um and chains of about 1,100 flops (Block plan, section Floorplan).
     - Open: cell and flop counts of the first synthesis.
   * - R12
     - The IR drop was to be judged at the typical corner, while the targets hold at the slow
       one.
     - minor
     - The drop is judged at the slow corner, as the locked limits state.
     - Open: sign-off IR check.
   * - R13
     - The locked ceiling of 100,000 cells lets a synthesized netlist reach 150,000.
     - none
     - No change. The ceiling is twice the estimate because synthesis settings alone move the
       count by half. ``WCB_ENTRIES`` is set at the first synthesis to come nearest 50,000, and
       the count is reported against 50,000.
     - Open: first synthesis count against 50,000.
   * - C1
     - With one valid entry in every set, the set summary marked every set occupied. A write's
       lookup then ran only in a cycle with an empty read slot, and the beat rate halved.
     - serious
     - The valid bit and 2-bit tag hash of every entry are kept in flops, and only candidate
       ways are read. A read and up to two deferred write lookups share the four macros in a
       cycle, and a write whose set has no candidate finishes its lookup at once.
     - Bench run ``fulltable``.
   * - C2
     - A configuration packet remaps a page while earlier writes still wait for their lookups,
       and a later write to that page follows. The later write's lookup ran before the table
       write, so its slice was dropped although its page was now remapped.
     - serious
     - A configuration packet holds every later beat until the deferred lookups of earlier
       writes and its own table write are done.
     - Bench run ``config``.
   * - C3
     - A write probed its spare line, and a read miss then chose that line as victim before the
       write's slice update was written. The update went into the refilled line or was lost.
     - serious
     - A spare line is pinned from a write's cache probe until its slice update is written, by
       an update count per line. A pinned line is never a victim.
     - Bench run ``evict_race``. Open: ``model/pipeline.m``.
   * - C4
     - A write W1 is held behind a read and pinned by a forward, and a later write W2 of the same
       line takes a new entry. W2 could drain first, and DRAM ended with W1's data.
     - serious
     - A write is held behind an older held write of its line, and a read forwards from the
       youngest write taken before it.
     - Bench run ``ordering`` (DRAM order checked). Open: ``model/pipeline.m``.
   * - C5
     - With separate handshakes for a request and its write data, a beat could be taken without
       its data, or its data taken with the next beat. On the east side a command could leave
       while its write data stayed.
     - serious
     - ``west_req_ready`` and ``west_wr_ready`` come from one flop, and the front end offers
       write data exactly with a valid write slot. The scheduler drives ``east_cmd_ready`` and
       ``east_wr_ready`` from one flop, and the block counts a command only when both are high.
     - Bench run ``backpressure``.
   * - C6
     - The epoch bit repeats after two resets. A read command sent two resets earlier returns
       with the current epoch and is taken as the answer to a new read with the same tag.
     - serious
     - A new input ``east_idle``, high while the scheduler holds no command of the block. After
       reset every return is dropped and west ready stays low until the table clear is done and
       ``east_idle`` is high. The epoch bit stays in the tags.
     - Bench run ``reset`` (two resets close together, an old return delivered late), and
       ``model/messages.m``.
