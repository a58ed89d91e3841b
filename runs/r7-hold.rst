r7h, r7g and r7d, where the hold buffers come from (trials)
===========================================================

Record r4 (Added cells) counts 18,932 hold buffers in the final netlist and estimates that about
12,600 of them could go with no negative hold slack at any corner. Three trials test the three
causes that the flow itself could change, one at a time, for the next layout:

- r7h: the hold margins of the flow halved or more, 6 ps at each stage in place of 12 ps after
  the tree, 10 ps at global route and 8 ps at detailed route;
- r7g: no hold repair after the tree, so that hold is first repaired on global routes, whose
  wires are closer to the final ones than the placement estimates;
- r7d: the margins of r4, with the kit's delay cells ``HB1xp67`` to ``HB4xp67`` free for hold
  repair. The flow's list of cells not to use bars every ``*xp*`` cell, and so these too.

Each trial is a clone of commit 5f44a79 with only that change, not committed. Its build folder
took the synthesized netlist and the first four stages (floorplan to placement) from the release
run's rebuilt layout r4, so each trial starts at the clock tree, at the default six threads, and
ran to detailed routing (r7g) or to GDS (r7h and r7d). None of them was adopted.

Hold buffers inserted
---------------------

Counts are those that the layout tool reports at each stage. The 502 after the tree in every
run come from the tree's own repair, before the flow's hold repair.

==================  ===========  ===========  ===========  ===========
Stage               r4           r7h          r7g          r7d
==================  ===========  ===========  ===========  ===========
after the tree      14,090       12,820       502          10,038
global route        2,996        2,093        16,341       3,696
detailed route      1,817        1,868        1,964        2,570
all stages          18,903       16,781       18,807       16,304
==================  ===========  ===========  ===========  ===========

Result
------

Figures of the layout tool's own, after detailed routing; sign-off slack where that was run
(``signoff run ... --only slack`` in the trial's clone).

===========================  =============  =============  =============  =============
Figure                       r4             r7h            r7g            r7d
===========================  =============  =============  =============  =============
cells                        127,125        124,659        126,477        124,563
standard-cell area           18,430.7 um²   18,249.1 um²   18,409.0 um²   17,944.3 um²
setup, layout tool           +17.9 ps       +29.3 ps       +32.5 ps       +23.4 ps
hold, layout tool            +9.9 ps        +8.8 ps        +8.3 ps        +11.3 ps
setup, sign-off SS           +24.1 ps       +38.0 ps       not run        +29.5 ps
hold, sign-off FF            +10.8 ps       +7.5 ps        not run        +11.1 ps
global-route overflow        16 tracks      12 tracks      14 tracks      11 tracks
===========================  =============  =============  =============  =============

- **Margins (r7h).** Halving the margins saved 2,122 inserted buffers (11%), 2,466 cells and
  182 um², and took 3.3 ps off the hold slack at sign-off. The margins are not the cause.
- **Repair on global routes (r7g).** Without hold repair after the tree, the tree stage ends at
  -55.5 ps of hold slack (TNS -49,060 ps) on placement estimates, and global route then inserts
  16,341 buffers. The total is the same as r4's: the later estimate finds the same need.
- **Delay cells (r7d).** With the delay cells free, 15,964 of the final cells are delay cells.
  The count falls by 2,562 cells, little more than in r7h, but the area falls by 486 um² (2.6%)
  with the margins of r4 kept, and sign-off reads more slack than on r4: +29.5 ps of setup at
  SS and +11.1 ps of hold at FF.
- The overflow moves between 11 and 16 tracks with the placement, as in records r5t and r6.

Where the need lies
-------------------

The hold slack of r7g after the tree, before any hold repair, shows what the repair has to mend.
Of the 7,469 ends under the 10 ps margin at the fast corner:

=================================  =====  ================  ===============
Path                               Ends   Under 0 ps        Sum of the
                                                            shortfall to
                                                            10 ps
=================================  =====  ================  ===============
input port to register             1,998  1,740             57,798 ps
register to register               5,007  1,549             38,316 ps
register to macro pin              448    282               7,302 ps
``scan_in`` to register            16     0                 663 ps
=================================  =====  ================  ===============

The input ports carry more than half of the shortfall. Their minimum input delay is 0 ps from the
mean clock arrival at the flops (Interface and behaviour, Port timing), and the registers behind
them are clocked after that mean. The worst, ``west_wr_data[519]`` into
``west_skid.entry1_q[519]``, has its capture clock at 253.0 ps against the reference register's
206.2 ps, and misses hold by 49.0 ps before repair. At a buffer of about 10 ps of delay at the fast
corner, the shortfall of the input ports alone asks for some 5,800 buffers.

For the next layout
-------------------

- Free the delay cells for hold repair (r7d): 486 um² less with the same margins.
- Clock the registers behind the input ports earlier. The sign-off command's clock check wants
  the registers at the ports near the mean arrival, with a port skew of at most 47.05 ps, of
  which r4 uses 17.7 ps at SS. Setup at the input ports has +44.9 ps (east) and +49.4 ps (west)
  at SS under the block's constraints (Integration notes, Port timing). An earlier clock there
  takes from that setup slack what it gives to hold.
- Lower margins gain little and cost hold slack that the design that takes the block needs: flat
  timing at the top can read hold a few ps worse than the block alone.
- The estimate of record r4 (about 12,600 buffers that could go on the final netlist) is not
  reached by any of these changes. It removes buffers one at a time on final wires, where every
  data path is longer than in the estimates that the repair works from.
