Verification
============

The RTL of ``rmc`` is verified by one self-checking testbench, which plays the front end, the
scheduler and the DRAM and predicts every transfer at the ports from a reference model. The
sign-off command builds it in Verilator and runs it twelve times for its bench, coverage, mutant
and gate-level checks. The ordering rules were checked on two protocol models before the RTL was
written, two formal proofs cover the mutants that the bench cannot catch, and two further benches
check unknown values after reset and the scan chains of the final netlist. Netlists are proved
equal to the RTL by the equivalence checker.

===============================  =====================================  =========================
Item                             Result                                 Run
===============================  =====================================  =========================
bench runs                       12 of 12 pass                          tb-s4-2, commit 4783f1c
read and write rate, workload    68.01 GB/s each way                    tb-s4-2, commit 4783f1c
request and return latency       5 and 4 cycles, constant               tb-s4-2, commit 4783f1c
lines covered                    983 of 983                             tb-s4-2, commit 4783f1c
branches covered                 475 of 475                             tb-s4-2, commit 4783f1c
mutants caught, all              29 of 30 (survivor 24, proved)         tb-s4-2, commit 4783f1c
mutants caught, control          19 of 20 (survivor 107, proved)        tb-s4-2, commit 4783f1c
gate-level runs                  24 of 24, synthesized and final        tb-s4-3, layout r4
                                 netlist
===============================  =====================================  =========================

Testbench
---------

The bench (``tb/rmc_tb.sv``) drives every input and checks every output of one ``rmc``
instance. It drives its inputs and samples the outputs a quarter period after each rising edge.
Every output comes from a flop, so a netlist without delays shows no race. Inputs that carry no
transfer are driven with random data.

The reference package (``tb/rmc_ref_pkg.sv``) holds the models that the bench compares against:

===================  ============================================================================
Model                Contents
===================  ============================================================================
``remap_model``      the remap table as written by configuration packets, the region bases, the
                     last write of each home line and the history of each spare slice, all in
                     request order, from which it gives the line, slice and status of each read
``dram_model``       home and spare lines as the block's commands leave them, with a fixed
                     pattern for lines never written
``cache_model``      the 32 lines of the check-symbol cache for accesses made one at a time, with
                     the victim rule of Microarchitecture, section Check-symbol cache
SEC-DED functions    the (64,57) code of a remap entry, for packets with planted errors
packet builders      table entry and region base packets (Interface and behaviour, section
                     Configuration packet)
``random_source``    a 64-bit xorshift generator, the only source of randomness
===================  ============================================================================

The slice of a read is taken from the spare line that its page's entry names at the time of the
read. When the entry changed after the line's last write, a forwarded read may still carry that
write's own slice, and a line last written while its page was not remapped has no defined slice.
The bench counts both cases and does not fail them.

The scheduler answers each home read after a delay drawn between the test's limits, and each
spare read and replay likewise. A test can hold a return back, deliver returns from before a
reset after it, or offer a return that no command asked for.

Runs
~~~~

A run is selected by plusargs. Without ``+seed`` the generator starts from a fixed state, so the
sign-off runs repeat exactly.

=====================  ============================================================================
Plusarg                Use
=====================  ============================================================================
``+test=A,B``          tests run in turn, with a wait for quiet, a DRAM check and a reset of the
                       block between them (default ``workload``)
``+seed=N``            start state of the generator, mixed from N
``+period_ns=T``       clock period in ns (default 0.941). The sign-off command adds the period of
                       design.json last.
``+trace``             prints every transfer at the ports
=====================  ============================================================================

The sign-off command accepts twelve runs, so a run may name several tests. The own bench's runs
(``tb/own/runs.txt``) are these:

==============================  =================================================================  ======
Run                             Checks                                                             Cycles
==============================  =================================================================  ======
``workload``                    32 pages over a full table, four of them remapped, then 4,400      7,968
                                beats of a read and a write. Over a window of 4,000 cycles reads
                                and writes must each reach 68 GB/s with constant latency, and
                                only the 32 warm-up fills may reach the spare region. The run
                                prints the rate and latency figures.
``remap,clear_held``            sixteen remapped pages: a miss storm over 128 spare lines, reads   21,396
                                of unwritten lines met by their writes, dirty victims under
                                remapped returns, every access remapped on a warm cache (300
                                beats within 2,400 cycles) and forwards from buffered writes,
                                then a write behind a clear to a line whose older write is held,
                                which takes an entry of its own
``ordering,clear_deferred``     the ordering cases on a plain page, a remapped page and one with   22,331
                                a cold spare line, every buffer entry taken in turn by a held
                                write, and released or displaced drains against younger writes,
                                then a clear behind 16 waiting write lookups
``config,clear_traffic,``       packets among random traffic (one every 25 beats, unused kinds     26,323
``pointer_handoff``             and operations among them), a page remapped while older writes
                                wait for their lookups, a page moved to a second pointer and
                                back, and a packet behind 20 waiting write lookups, then clears
                                in random traffic, and a pointer handed from one page to another
                                by an invalid entry, another pointer or a clear, with and without
                                a read of the old page in flight
``ecc,second_lookup_error,``    one-bit and two-bit errors planted in the hit way and in other     11,469
``clear_scrub``                 ways, a one-bit error in every used data bit of every way, a
                                table write right after the lookup that met an error, a one-bit
                                error met only by the second of two write lookups in one cycle,
                                then a one-bit error found just before a clear
``backpressure,clear_port``     random ready on every output, gaps on both inputs and periodic     12,712
                                stalls over 1,400 beats. Held writes, replays and stalls on both
                                inputs must occur. Then the port-closed time of a clear at its
                                exact edges, behind reads, remapped reads in flight and stalled
                                outputs.
``reset,clear_reset,``          a reset of the block alone in mid-traffic and two resets 50        10,904
``clear_after_reset,``          cycles apart, with older returns delivered late, and returns with
``dropped_return``              tag bit 8 set after the drain, which must be dropped, a reset
                                during a clear and a clear right after the clear of reset, then
                                dropped returns among full-rate remapped traffic, which must
                                leave every response 4 cycles after its return and the return
                                port open
``fulltable,clear_edges``       all 1,024 entries valid: rate and latency with every page a        13,091
                                candidate that misses and with one remapped page in every set,
                                two reads on every entry, and stalls when every lookup needs way
                                0, then table writes and accesses at the first and last edges of
                                a clear
``evict_race``                  slice updates racing the eviction of their line, the last          30,344
                                unpinned line taken by a miss, victim reads under a stream of
                                remapped returns, and forty clean spare lines
``superseded_forward,``         a read forwards only from the youngest write of its line           4,646
``spare_bubble``                (protocol counterexample 1), then misses of remapped pages in a
                                stream of reads that fills every read slot. A spare read waiting
                                alone must close the request port exactly once, and two waiting
                                from adjacent beats exactly twice.
``waiting_request``             a request waiting for a cache line is never overtaken for ever     7,490
                                (counterexample 2), with a read age limit of 2,000 cycles
``update_order,``               slices of one line written in the order of their writes            16,828
``victim_order,slice_chain``    (counterexamples 3 and 5), the victim of every miss against the
                                cache model, then writes of one line around an entry made invalid
                                or given a two-bit error and made valid again, after which every
                                buffer entry must be free and a read must take the newest write's
                                slice
==============================  =================================================================  ======

Cycles are those of run main-bench. Each test ends by reading back every line that it wrote.

In ``second_lookup_error`` six reads of a set whose four ways are all candidates keep every remap
macro busy, so the lookups of two writes in the beats before them wait and then run in the same
cycle. The older one meets a clean way and the younger one a way with a planted one-bit error,
which loads the scrub register from the second lookup. Each write's slice must reach the spare
line of its corrected entry, which the read back checks.

``victim_order`` follows the victim rule: free lines first, then clean lines, then dirty ones,
with the lowest and the highest index taken in turn. A fill takes 40 cycles and a read 8, so a
read that misses is replayed and a read that hits is not. Each miss must send one spare read
whose tag names the model's line, and a dirty victim must be written back.

``spare_bubble`` checks the bubble rule of Microarchitecture, section Request pipeline. Each
miss, or pair of misses, is followed by 40 beats that read a page that is not remapped, so a
spare read can leave only in a bubble and is sent before the next miss. The 32 misses take every
cache line once, 16 of them alone and 16 in pairs, and the request port may close only for the
bubbles that the rule asks.

Checks of every run
~~~~~~~~~~~~~~~~~~~

A run passes when its last line is ``BENCH PASS``. Any failed check prints ``ERROR`` with the
cycle, and the run ends with ``BENCH FAIL`` and the count. A check that fails on every transfer
prints its first five cases only.

==================  ===============================================================================
Group               Check
==================  ===============================================================================
reset               no valid or ready unknown after the first five edges, readies low from edge 4
                    and valids low from edge 5 of a reset, ``east_ret_ready`` high at the fifth
                    edge after ``rst_n`` rises, and ``west_req_ready`` rising only after the 256-cycle table
                    clear with ``east_idle`` high, within four cycles of ``east_idle`` rising
handshakes          ``west_wr_ready`` equal to ``west_req_ready``, ``east_wr_valid`` only with
                    ``east_cmd_valid`` and equal to the command's write valid bit, and a command,
                    response or replay held unchanged until it is taken
commands            reserved bits zero, home reads in request order with their address and tag,
                    home writes matching a write taken and not yet sent, spare reads and writes
                    only to lines that the table names, one fill at a time on each cache line
ordering            a held write leaves only after the older reads of its line have had their
                    answering return, no replay after that, and no write combined across a
                    configuration packet
responses           tag in flight, after a return that was not replayed, in return order, with
                    the status, line and slice of the model
replays             only of a read of a remapped page that has had a return
latency             five cycles from request to command for every read and every uncontended
                    write, four from return to response (not held in ``backpressure``), never
                    fewer
progress            every read answered within 5,000 cycles, every wait for quiet within its
                    limit, and the run within 40,000 cycles
end                 every DRAM line equal to the last write taken for it
==================  ===============================================================================

Three assertions in the RTL, in the configuration unit, the output register and the
write-combining buffer, also run in every bench run.

Reads past an array's end
~~~~~~~~~~~~~~~~~~~~~~~~~

Eight arrays in the RTL are read by an index wider than the array, and the equivalence proof
takes each read past the end as any value (Tools, section Equivalence). The proof therefore
covers no state in which one of these indices is out of range while its read is needed.

================================  ====================  ====================  ======================
Read                              Line                  Index                 Needed while
================================  ====================  ====================  ======================
``queue_q`` (24 entries)          ``rmc_wcb.sv:354``    ``queue_head_q``      ``drain_pending``
``wait_drain_q``, ``older_q``     ``rmc_wcb.sv:384``    ``own_drain_entry``   ``own_drain_valid``
``addr_q``                        ``rmc_wcb.sv:387``    ``queue_head_entry``  ``drain_pending``
``pointer_q``                     ``rmc_wcb.sv:412``    ``update_entry``      ``update_valid``
``fifo_entry_q`` (24 entries)     ``rmc_remap.sv:230``  ``head_q``,           deferred lookups
                                                        ``head_next``         waiting
``fifo_cand_q``                   ``rmc_remap.sv:237``  ``head_q``,           deferred lookups
                                                        ``head_next``         waiting
``csc.wait_q`` (129 entries)      ``rmc_csc.sv:195``    ``wait_head_q``       ``waiting``
================================  ====================  ====================  ======================

As the RTL is written, each index stays in range from reset. The head pointers are cleared by
reset and wrap at the last entry. The entry numbers are taken from one-hot vectors of 24 bits,
and each is read only after it has been loaded. Each module asserts this where the value is used
(``assert property`` at the end of ``rmc_wcb.sv``, ``rmc_remap.sv`` and ``rmc_csc.sv``), so every
bench run checks all eight reads. Synthesis ignores the assertions, and the synthesized netlist is
unchanged by them. Each module's assertions were seen to fail on a copy of the RTL with one
reset value out of range (``queue_head_q`` at 24, the deferred lookup head at 24, ``wait_head_q``
at 129): every one of the twelve bench runs stopped at the module's assertion (runs
assert-bad-wcb, assert-bad-remap and assert-bad-csc, at commit 39e4e56).

Protocol models
---------------

The ordering and replay rules of the buffer, the in-flight read table and the cache are checked
by two Murphi models in ``model/``, with Rumur (``make model``, about 20 minutes, outside CI). The
message model takes every transfer as one atomic event in any order that the ports allow, and the
pipeline model steps both pipelines cycle by cycle. Both found no error, and each of the five
counterexamples that their first versions found is now a directed test of the bench. Their
contents, sizes and results are given in Protocol models.

Formal proofs
-------------

Two mutants of the sign-off draw survive every run and are proved equivalent instead
(``tests/formal/prove.sh``, k-induction with sby and Yosys on copies made at run time). CI runs
both proofs.

=============================  ==================================================  =====
Mutant                         Proved                                              Time
=============================  ==================================================  =====
107, ``rmc_skid.sv:38``,       against the RTL at the east skid's 649 bits:        131 s
push stuck at 1 in load0       ``in_ready``, ``out_valid`` and ``empty_next``
                               always equal, ``out_data`` equal while
                               ``out_valid`` is high
23 (24 in run tb-s4-2),        the term changes ``class_two[0]`` only while line   10 s
``rmc_csc.sv:319``,            29 is the one free line, and from reset the free
``class_lines[28]`` stuck at   lines are always one run that loses its lowest
1 in the victim-class term     and highest line in turn, whatever the inputs
=============================  ==================================================  =====

The mutant of the skid loads the empty head entry in every cycle, which is seen only on
``out_data`` while ``out_valid`` is low, and the interface defines no data there. The cache
mutant cannot be reached by any test. After k allocations from reset the free lines are
ceil(k/2) to 31 - floor(k/2), so the last free line is 16, never 29. A second fill word lands
only on a line that is filling, so no return frees a line or takes a free one.

Each proof is run once on a bad input. Pop stuck at 1 in the last term of load0
(``tests/cases/formal/skid_not_equivalent.sed``) fails at step 9 on ``out_data``, and a victim
turn that starts at the high end (``tests/cases/formal/victim_turn_high.sed``) fails at step 1.

Four-state and scan benches
---------------------------

``make xcheck`` runs ``tb/xcheck/rmc_xcheck_tb.sv`` on the RTL in the simulator, in four states
with the kit's models of the sequential cells. From six cycles after reset no control output
(the readies, the valids and the scan outputs) may be unknown. The bench waits up to 400 cycles
for ``west_req_ready``, sends eight beats of a read and a write and returns every read, and passes
with ``XCHECK PASS``.

``make scan-sim`` shifts a random pattern through the sixteen chains of the final netlist with
``tb/scan/rmc_scan_tb.sv``, at a 10 ns shift clock. Tap, filler and decap cells are removed, and
the LVT and SLVT cells take the kit's RVT models under their own names. Each chain's length comes
from the layout's chain report, and the pattern must come out of ``scan_out`` after exactly that
many cycles, true or inverted, for twice the longest chain plus 64 cycles. The bench passes with
``SCAN PASS``.

Equivalence
-----------

The synthesized netlist is proved equal to the RTL (``make eq-synth``), and so are the placed and
final netlists (``make eq-place``, ``make eq-final``). The placed netlist is also proved against
the synthesized one register by register (``make eq-gates-place``). CI runs ``eq-synth`` and
``eq-gates-place``. Scan is compared in functional mode, with ``scan_en`` held at 0 and
``scan_out`` left out. The jobs, their set-up, their times on run r4 and their bad inputs are
given in Tools, section Equivalence.
