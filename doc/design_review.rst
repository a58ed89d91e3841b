Design review
=============

Each row is a fault found in the plan, with the case that shows it, its severity, the fix now
in the design or the reason for none, and the runs that cover it. R1 to R13 come from the review
of the plan before design work, C1 to C6 from the review of its revised form, F1 to F4 from
the findings on the first full pass of layout and sign-off, E1 to E3 from the review of the
plan of release 1.2, which adds the table clear as an ECO, and G1 to G4 from simulation of
release 1.2 at the block's ports. Bench runs are
named as in the testbench, and the protocol models are described in Protocol models. Results of
synthesis and layout are kept in the run records, which give each run's figures. A row marked
open names what no run covers yet, and why.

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
     - Bench run ``workload`` (read and write rates at least 68 GB/s over 4,000 cycles). Runs
       ``remap`` (every access remapped) and ``fulltable`` (every lookup on one remap macro)
       must see backpressure, and every write taken is then found in DRAM or read back.
   * - R2
     - The request path had six flops and the return path five, one more each than the stated
       latency.
     - serious
     - Five flops for requests, with the drain read address in row 2 and the command and drain
       data loaded into the output register in row 3. Four flops for returns.
     - Every bench run except ``backpressure`` checks five cycles from request to command on
       every read and every uncontended write, and four from return to response. Run
       ``workload`` reports both figures. Sign-off's gatesim check runs every bench run on the
       synthesized and the final netlist from three random starts and from all ones, and passed
       24 of 24 on layout run r3.
   * - R3
     - Under a stream of remapped returns the slice reads always won the cache port, so a dirty
       victim was never read out and its fill overwrote the slices without error. The victim's
       spare write also had no command slot.
     - serious
     - A dirty victim is read into a 512-bit write-back register while the return pipeline
       pauses. Its spare write leaves in a bubble through a mux ahead of the east write data
       register, and the fill follows.
     - Message model (a dirty victim through the write-back register, no dirty slice lost) and
       pipeline model (its spare write in a free write slot). Bench runs ``remap`` (dirty
       evictions under remapped returns, every spare write checked) and ``evict_race`` (victim
       reads while a remapped return arrives in every cycle). Neither model has the victim's
       two reads on the cache port.
   * - R4
     - A one-bit error in a stored tag made the compare miss. A replay never repeats the lookup,
       so the read replayed forever or lost its slice. A late scrub write could also overwrite a
       newer configuration write of the same entry.
     - serious
     - A flagged way is corrected and compared again. The scrub write is dropped when a
       configuration write to the entry was taken after the lookup. A two-bit error answers with
       status bit 1 and no slice.
     - Bench run ``ecc`` (one-bit and two-bit errors in hit, candidate and other ways, a
       configuration write right after the lookup that found an error, and a one-bit error in
       every used bit of every way).
   * - R5
     - A spare read sent before a reset of the block alone returned after it, with a tag that a
       new miss had reused, and filled the new line with the old line's data.
     - serious
     - The drain after reset keeps every return from before the reset out (C6). East tags are
       nine bits. Bit 8 is reserved and always zero, and a return with bit 8 set is taken and
       dropped.
     - Bench run ``reset`` (reads and spare reads outstanding at a reset, their returns
       delivered during and after the table clear, and returns with tag bit 8 set after the
       drain).
   * - R6
     - With synchronous resets the ready flops still read 1 in the first cycle of reset, so a
       write was taken and then cleared.
     - serious
     - A three-flop reset synchronizer. The port ready flops take their reset from its last
       stage and the logic from one more flop, so every ready is low before the logic behind
       it enters reset.
     - Bench run ``reset``, and the reset checks of every run (every ready low from the fourth
       edge of reset and every valid from the fifth). Run ``reset`` also checks that the beat
       offered when west ready rises is taken in that cycle.
   * - R7
     - A write followed by a read of its line was held behind the later read, so its write slot
       went empty and its latency varied without contention.
     - serious
     - A write is held only behind older reads of its line. A pinned entry still drains on time,
       and a forward that displaces a drain is contention.
     - Bench run ``ordering`` (write then read of one line in adjacent cycles, both at five
       cycles, on a plain page and on a remapped page with a warm and a cold spare line).
   * - R8
     - The cache macro has no write mask, so a slice update is a read and a write. With slice
       reads first, a stream of remapped returns starved the updates until waiting slices filled
       the buffer.
     - serious
     - Updates count as two accesses and updates to one word combine. An update that has waited
       16 cycles pauses the return pipeline and takes the port. Block plan, section Throughput,
       derives the remapped share that the port sustains.
     - Bench run ``workload`` (one page in eight remapped), and run ``remap`` with every access
       remapped, three times the share that the port sustains (300 beats within 2,400 cycles,
       every line read back). The 16-cycle limit itself is not seen at the ports and is not
       measured.
   * - R9
     - A read whose miss found every line pinned got no line, and its return replayed without
       end.
     - serious
     - Reads and slice updates that find no line wait in age order. The oldest claims a line,
       which takes no new pin, and gets it when its last pin ends. A waiting read is replayed
       until its line is valid.
     - Message model (every request completes, and a waiting request is never overtaken) and
       pipeline model (the same bound, cycle by cycle). Bench runs ``remap`` (128 spare lines
       in flight, four times what the cache holds) and ``waiting_request`` (one spare line hit
       in every beat while 47 others compete for the rest).
   * - R10
     - Both buffer columns face west, so the west column also carried the east column's write
       data and forwards, about 1,670 wires on about 2,190 M6 tracks, more than global routing
       can use.
     - serious
     - A 20 um channel between the columns holds the merge for the east column's bits. The west
       column then carries about 1,350 signal wires, 1,394 with the power via stacks, on 2,187
       tracks (64%). No M6 power strap runs over the columns. The line macros stand in spread
       bands at a pitch of 38.88 um, and a soft placement blockage 4.32 um wide keeps global
       placement off the pin edge of each register file.
     - Global route of the current layout run, with its congestion report and map. Spread bands
       against stacked columns in r1, and the pin-edge overflow of r2 brought from 31 tracks to
       4 in r3 (run records). In r4, 16 gcell edges exceed the adjusted capacity by one track,
       all with free tracks, so this row stays open in the pending list. Trial r5t showed that
       the power via stacks of r4 take no M6 capacity from the global router, and that placement
       alone moves the count (9 edges there). Trials r6a and r6b, each with one grid pitch of r3,
       left 11 and 9 edges at the same edge, where wires crossing the column climb to M6.
   * - R11
     - The flops that the named structures need come to about 13,200, not 11,500.
     - minor
     - Estimate raised. With the later fixes the plan counts about 17,500 flops, an outline of
       about 160 by 239 um and chains of about 1,100 flops (Block plan, section Floorplan).
     - First synthesis at 32 entries, 94,134 cells. At 24 entries synthesis gives 23,603 flops
       against the plan's 17,500, and the 16 chains of the layout hold 1,475 or 1,476 flops
       (run records).
   * - R12
     - The IR drop was to be judged at the typical corner, while the targets hold at the slow
       one.
     - minor
     - The drop is judged at the slow corner, as the locked limits state.
     - Sign-off IR check. Run r3 failed it at 8.31% (the register files' via stacks), and run r4,
       with the denser grid of Block plan, section Power grid, reads 1.63% on VDD and 1.70% on
       VSS.
   * - R13
     - The locked ceiling of 100,000 cells lets a synthesized netlist reach 150,000.
     - none
     - No change. The ceiling is twice the estimate because synthesis settings alone move the
       count by half. ``WCB_ENTRIES`` is 24, the smallest size that keeps the read and write
       rates, rather than 16, which comes nearest 50,000. The count is reported against 50,000.
     - First synthesis at 32 entries, 94,134 cells. At 24 entries 94,325 cells, about 1.9 times
       the estimate and below the ceiling (run records).
   * - C1
     - With one valid entry in every set, the set summary marked every set occupied. A write's
       lookup then ran only in a cycle with an empty read slot, and the beat rate halved.
     - serious
     - The valid bit and 2-bit tag hash of every entry are kept in flops, and only candidate
       ways are read. A read and up to two deferred write lookups share the four macros in a
       cycle, and a write whose set has no candidate finishes its lookup at once.
     - Bench run ``fulltable`` (68 GB/s each way with every entry valid, and again with one
       valid entry in every set).
   * - C2
     - A configuration packet remaps a page while earlier writes still wait for their lookups,
       and a later write to that page follows. The later write's lookup ran before the table
       write, so its slice was dropped although its page was now remapped.
     - serious
     - A configuration packet holds every later beat until the deferred lookups of earlier
       writes and its own table write are done.
     - Bench run ``config`` (a page remapped while older writes to it wait for their lookups,
       then read back).
   * - C3
     - A write probed its spare line, and a read miss then chose that line as victim before the
       write's slice update was written. The update went into the refilled line or was lost.
     - serious
     - A spare line is pinned from a write's cache probe until its slice update is written, by
       an update count per line. A pinned line is never a victim.
     - Bench run ``evict_race`` (a write to the only unpinned dirty line and a miss that needs a
       victim, from two beats before to 14 after). Message and pipeline models (a pinned line is
       never evicted).
   * - C4
     - A write W1 is held behind a read and pinned by a forward, and a later write W2 of the same
       line takes a new entry. W2 could drain first, and DRAM ended with W1's data.
     - serious
     - A write is held behind an older held write of its line, and a read forwards from the
       youngest write taken before it.
     - Bench runs ``ordering`` (two writes behind a pinned entry, their order and DRAM
       checked), ``superseded_forward`` (a later read forwards from the youngest write) and
       ``update_order`` (slices of one line written in the order of their writes). Message and
       pipeline models (home writes of one line in order).
   * - C5
     - With separate handshakes for a request and its write data, a beat could be taken without
       its data, or its data taken with the next beat. On the east side a command could leave
       while its write data stayed.
     - serious
     - ``west_req_ready`` and ``west_wr_ready`` come from one flop, and the front end offers
       write data exactly with a valid write slot. The scheduler drives ``east_cmd_ready`` and
       ``east_wr_ready`` from one flop, and the block counts a command only when both are high.
     - Bench run ``backpressure`` (random readies on every output and gaps on every input).
       Every run checks that the two west readies are equal and that ``east_wr_valid`` follows
       the command's write slot.
   * - C6
     - Inverting one tag bit at each reset, the fix of R5 in the revised plan, repeats after two
       resets. A read command sent two resets earlier returns with the bit at its current value
       and is taken as the answer to a new read with the same tag.
     - serious
     - A new input ``east_idle``, high while the scheduler holds no command of the block. After
       reset every return is dropped and west ready stays low until the table clear is done and
       ``east_idle`` is high. The tag bit was removed, and bit 8 of the east tag is reserved.
     - Bench run ``reset`` (two resets 50 cycles apart, old returns delivered late). Message
       model (no return from before a reset is taken after the drain, one reset per run).
   * - F1
     - The gate netlist could not be proved against the RTL: six jobs of up to an hour ended
       without an answer. The RTL reads past the end of eight arrays, the reference holds an
       unknown for those reads, and the jobs asked the netlist to match every value of it.
       The synthesis hints also described the netlist before the script moved the test
       enables of the added clock gates to ``scan_en``.
     - minor
     - The proof takes the reference's unknowns as don't-care, proves the netlist as synthesis
       wrote it with its hints, and proves the test enable edit gate to gate. The counterexample
       on the register file's read enable and address was simulated on both sides: it holds an
       index of 24 in an array of 24 entries, which no bench run reached. Each module asserts
       that every such index stays in range where its read is used, so every bench run checks it.
     - CI (``make eq-synth`` and its bad input), run eq-s4 (the synthesized, placed and final
       netlists of r4 proved against the RTL in about two minutes each).
   * - F2
     - Two mutants of the sign-off draw survived every bench run: the victim-class term of the
       check-symbol cache and the head-entry load of the east skid.
     - minor
     - Neither can change a transfer, and each is proved so. The class term differs only while
       line 29 is the one free line, which k-induction shows is never reached from reset. The
       skid mutant loads the empty head entry, and a miter of the skid against its mutated copy
       shows every output equal and the data equal while ``out_valid`` is high. A directed test
       checks the victim of every miss against a cache model.
     - CI (``tests/formal/prove.sh`` for both, each also on a mutation that must fail), bench
       run ``update_order,victim_order`` (run tb-s4-2).
   * - F3
     - Lines 625 to 628 of ``rtl/rmc_remap.sv`` were never run: a one-bit error found only by
       the second of two deferred write lookups in one cycle.
     - minor
     - A directed test plants the error in the way that only the second lookup reads, with six
       reads keeping every remap macro busy so that both lookups wait and then run together.
     - Bench run ``ecc,second_lookup_error`` (run tb-s4-2, coverage 983 of 983 lines and 475
       of 475 branches).
   * - F4
     - The outline was computed from the netlist area at each floorplan, so a later synthesis or
       ECO could move it after it had been frozen.
     - minor
     - The floorplan settings hold the core at 173.880 x 260.820 um, and the floorplan check
       holds the core and the die to these numbers.
     - CI floorplan check and its bad input, and the whole sign-off run, whose layout equals r4
       at every stage.
   * - E1
     - The port is closed behind a configuration packet by the request pipe's configuration
       wait, which the top level's decode sets for operations 0 and 1 only. After a clear packet
       at edge k, beats would still be taken at k+1 and k+2, and a read of a remapped page at
       k+1 would look the old table up and be answered with its slice.
     - serious
     - Operation 2 joins the top level's packet decode, so the port closes at the packet's edge.
       The end of the clear gives the configuration-done pulse, so buffer entries taken before
       the clear stop combining.
     - Bench runs ``config,clear_traffic`` (reads of a remapped page offered in each of the two
       cycles after the packet, taken only at k+260, with no slice and status 0) and
       ``remap,clear_held`` (a write after the clear to a line whose older write is held takes
       a new entry), on the patched copy.
   * - E2
     - Copying whole fan-in cones of the changed registers (the buffer entries' same-table flags,
       the skid's ready, the scrub's valid) copies the 24-entry address compare, the free-entry
       count and the lookup arbitration: about 1,000 to 1,500 cells, a second load on the first
       flop of r8's worst setup path, and a miss of the plan's own cells-added goal.
     - serious
     - The ECO cuts each changed cone at nets that the equivalence checker proves equal in both
       netlists, and copies only the logic above the cut. The scrub's valid flag needs no
       change, since a waiting scrub is always written in the cycle in which the clear starts.
     - The ECO's cut proof and patch proof (``make clear-patch``), the ECO configuration's
       ``frozen`` check and cells-added goal, and setup at SS on the ECO's final netlist.
   * - E3
     - Repair after the incremental route leaves the cells that it adds without wires, so
       routing and LVS fail on opens.
     - minor
     - Repair runs inside the incremental global route, ahead of detailed routing, as the flow's
       own ECO stage does.
     - Sign-off routing and lvs on the ECO configuration.
   * - G1
     - A write waited only for the newest buffered write of its line. A write whose page had no
       valid entry counted as slice-done and was freed while it still waited for an older
       update, so the next write of the line could update its slot first.
     - serious
     - An entry's slice is done only when its own lookup and update are done and it no longer
       waits, and it is not freed before. A younger entry reads that state in every cycle.
     - Bench run ``update_order,victim_order,slice_chain`` (held writes taken after the
       sequence, and the slice of the newest write).
   * - G2
     - An update that joined the open cache word in a slot that already had a member replaced
       that member, which was never reported done, so its buffer entry was never freed.
     - serious
     - An update of an occupied slot waits for the next word.
     - Bench runs ``update_order,victim_order,slice_chain`` and
       ``config,clear_traffic,pointer_handoff`` (held writes after the pointer moved).
   * - G3
     - A configuration packet waited only for lookups. A pointer taken from a page by an invalid
       entry, another pointer or a clear and given to another page let that page's writes
       update slots that earlier reads and updates of the old page still used.
     - serious
     - The packet also waits until earlier reads of remapped pages are answered, earlier slice
       updates are written and no remapped result is in the last lookup station (Interface and
       behaviour, Configuration packet, gives the port-closed time).
     - Bench runs ``config,clear_traffic,pointer_handoff`` (each of the three ways, with and
       without a read in flight) and the clear's port tests in ``backpressure,clear_port``. The
       pipeline model hands a pointer between two pages and fails with the packet's old wait
       (Protocol models).
   * - G4
     - A dropped return (tag bit 8) took part in the race check of return row 0 and in the
       pause for a second fill word, which delayed the returns behind it by a cycle and paused
       the return port.
     - minor
     - Both ignore a return with tag bit 8 set.
     - Bench run ``reset,clear_reset,clear_after_reset,dropped_return`` (response edges and
       ``east_ret_ready`` after dropped returns).
