Synthesis count and the write buffer size
=========================================

The Block plan put the block at about 50,000 cells and 17,500 flops, below a locked ceiling of
100,000 cells, and left ``WCB_ENTRIES`` (16 to 64) to be set at the first synthesis. The first
synthesis (s1) took the first RTL at 32 entries and gave 94,134 cells, nearly twice the
estimate.

The fixes that the testbench brought (see bench-latency) added about 5,200 cells at 16 entries
and 9,800 at 32. The counts below are those of synthesis, before layout.

=====  =======  =======  =======
Run    RTL      Entries  Cells
=====  =======  =======  =======
s2     b5a4738  16       82,450
s1     b5a4738  32       94,134
s3     7962d5f  16       87,663
s3     7962d5f  32       103,946
s3     7962d5f  64       122,109
s4     9549648  24       94,325
=====  =======  =======  =======

Sixteen entries come nearest 50,000, and 7962d5f set the RTL to 16. At 16 the ``workload`` and
``fulltable`` runs met 68 GB/s on the bench's own seed, but missed the read or write rate on 3
of 200 random table layouts of the workload and on 5 of 200 of the full-table run. Commit
3ad3c02 records that 24 entries held on all of them but one, in which one remap macro carries 53%
of all lookups, a load that no design with one lookup a macro can serve. ``WCB_ENTRIES`` was
therefore set to 24, about 6,700 cells above 16.

At 24 entries (s4, commit 9549648) synthesis gives 94,325 cells, 23,603 flops and 20,675 um²
including the macros. The cell count is about 1.9 times the estimate of 50,000 and below the
ceiling. The flops are 23,603 against the 17,500 of the plan. Counted from the netlist of s4,
they fall into the units below.

=======================================================  ======  ===============================
Unit                                                     Flops   Largest part
=======================================================  ======  ===============================
in-flight reads                                          6,784   line addresses of 128 reads,
                                                                 4,096
remap table                                              4,112   valid and hash copy, 3,072
check-symbol cache                                       2,846   waiting queue 1,032, write-back
                                                                 register 512
write buffer                                             2,266   line addresses of 24 entries,
                                                                 768
west skid register                                       1,569   two entries of 783 bits
command register                                         1,477   two entries of 737 bits
response register                                        1,428   two entries of 713 bits
merge stations                                           1,364   codeword 704, line 640
east skid register                                       1,301   two entries of 649 bits
request and return pipelines, configuration, replay      456
register, reset synchronizer
total                                                    23,603
=======================================================  ======  ===============================

The plan does not break its 13,200 flops of named structures down by unit, so the excess of
about 6,100 flops cannot be set against items of its estimate.

The 200-layout sweeps are not among the bench's twelve runs, which use one seed, so a change that
costs throughput only on other table layouts is not caught by them. The one layout that misses
at 24 entries was not pursued further. The flop count of s1 was not recorded.
