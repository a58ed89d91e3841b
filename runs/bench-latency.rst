Latency of taken transfers
==========================

The testbench checks five cycles from a request to its command on every read and every
uncontended write, and four from a return to its response (Interface and behaviour, section
Latency and throughput). Its first full run found the request latency one cycle long in places.
Bubbles, configuration packets and return pauses held back transfers that the ports had already
taken, because row 0 of each pipeline waited on them instead of the port's ready flop. The same
run found two-bit errors at parity positions read as clean.

Commit 7962d5f fixed both. Row 0 now takes the head of its skid register in every cycle without
a hold, and whatever needs a port to stop is decided a cycle ahead in the value of its ready
flop. The change in the request pipeline shows it:

::

   -  assign take = beat_valid & drained_q & ~config_busy & ~bubble & free_available;
   +  assign take = beat_valid;
   +  assign west_open = drained_next & ~reset & ~config_wait_next & free_room & ~bubble;

The pauses of the return port are planned a cycle ahead in the same way. The decoder now flags
every nonzero syndrome with even parity, and deferred lookups take any of four waiting slots. The
commit also set ``WCB_ENTRIES`` to 16 and brought Microarchitecture up to date. It changes eight
RTL files and that chapter, with 439 lines added and 190 removed, the remap table the most.

==============================  ===================================  ===========================
Item                            Before 7962d5f                       After
==============================  ===================================  ===========================
request row 0 takes a beat      after the drain, with no packet      always
                                waiting, no bubble and a free entry
what stops a port               row 0, after the beat was taken      the ready flop, a cycle
                                                                     ahead
two-bit error at parity         read as clean                        flagged
positions
bench                           late transfers, two-bit errors       twelve runs pass at 16
                                missed                               entries, 68.01 GB/s each
                                                                     way
==============================  ===================================  ===========================

The commit does not record how many transfers were late or in which runs. The latency is checked
on the RTL only, and the netlist is not simulated for it (Design review, R2). The rates were met
on the bench's own seed, and other table layouts were tried later (see synth-entries).
