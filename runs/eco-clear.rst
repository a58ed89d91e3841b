Table clear ECO on layout r8 (eco-clear)
========================================

Release 1.2 adds configuration operation 2, the table clear (Interface and behaviour,
Configuration packet). The RTL of release 1.1 (commit 1453711) stays as it is, so that ``make``
still rebuilds layout r8. The change is a patch of the RTL and of the bench in
``eco/table_clear/``, which ``make`` applies to a copy under the build folder, and a stage that
patches r8's final database. This record covers run eco-clear at commit 04e27cd (``make clear``
from r8's final DEF e70e3f8cfe1bf63c, six threads), and the first run of the stage at b1b3afc,
whose layout the sign-off run SC1 judged.

The patched copy was synthesized with the base's script (``make clear-synth``): 94,163 cells,
23,605 of them flops, against 94,325 and 23,603 for the base. That netlist differs in structure
all through, since synthesis is global, so it is the reference of the ECO and not a netlist to
lay out.

The cut
-------

``make clear-patch`` compares the new netlist with r8's final netlist register by register, cuts
each changed cone at nets that r8 already holds, and proves both the cut and the patched netlist
with the equivalence checker (tools/README.rst, ECO patch). Round 8 of eight gave the patch:

==================================  =====================================================
Item                                Result
==================================  =====================================================
changed registers                   ``remap.clear_active_q``, ``req_pipe.config_wait_q``,
                                    ``west_skid.ready_q``
added registers                     ``cfg.clear_pending_q``, ``cfg.clear_running_q``
substituted nets                    ``_047206_`` (the configuration-done term, 2 loads),
                                    ``_060399_`` (data of ``remap.clear_active_q``, 1 load)
cells copied above the cut          28 (7 inverters, 21 gates of 12 kinds)
cut nets                            46, of which 5 are the operation bits of
                                    ``west_req_data`` and 11 register outputs
cut proof, patch proof              both EQUIVALENT, register by register
==================================  =====================================================

The first rounds copied the cones of the 24 same-table flags of the write-combining buffer as
well, which the new configuration-done pulse changes. Cut at nets proved equal, those cones
still took 264 cells with the buffer's address compares (XOR2 cells) in them, and the first
layout of that patch missed setup by 472 ps through the copied compares. The configuration-done
term has one net in r8 that feeds all 24 flags through two buffers, and the new netlist's term
equals it while the added registers hold their reset value. That net is substituted: its two
loads take the new term, and the flags keep their routed logic. The scrub's valid flag needs no
change, since a waiting scrub is always written in the cycle in which the clear starts, so the
RTL patch carries no drop of it (an assertion in the patched remap unit checks that none waits
when a clear ends).

The stage
---------

``eco/table_clear/eco.tcl`` adds the 28 cells and two flops (as ``SDFHx1`` scan flops), and a
``BUFx2`` behind each of the five request pins that the operation decode reads. It removes the 22
cells whose only loads were the old inputs, places each new cell at the mean of the centres of
the nets it meets, and legalizes with every other cell locked. Each added flop takes
the clock and scan enable of the nearest register of a shortest chain behind the same clock
enable, and goes into that chain just ahead of it: ``cfg.clear_pending_q`` into chain 11, 0.8 um
from ``wcb.pointer_q[236]``, and ``cfg.clear_running_q`` into chain 13, 30.1 um from
``remap.l4_deferred_valid_q[0]``. The chains are then 1,475 or 1,476 long, as in r8 (a first
version put both into one chain and the layout check failed its balance at 1,477), and the chain
report that the scan simulation reads is written again.

The patch is routed (105 nets), timed on extracted wires, and repaired inside a second
incremental global route ahead of its detailed route (70 nets), so that every cell the repair
changes is wired (design review, E3). The repair resized 29 cells (21 of them to another
threshold) and added 2 hold buffers. Hold is repaired to -0.01 ps, since from zero up the layout
tool also pads every end that meets hold narrowly: an earlier trial at 5 ps added 1,082 hold
buffers for one end at 4.8 ps.

=========================================  ======================  ======================
Worst path through the new logic           Before repair           After repair
=========================================  ======================  ======================
SS, ``west_req_valid`` to ready flop       -163.8 ps               +12.3 ps
SS, ``west_req_valid`` to config wait      -173.5 ps               +15.3 ps
SS, into ``wcb.same_table_q[16]``          -115.8 ps               +70.3 ps
FF hold, ``cfg.clear_pending_q`` to        +43.6 ps                +43.6 ps
``wcb.pointer_q[236]`` (scan)
FF hold, ``reset_sync.logic_q`` to config  +75.0 ps                +59.9 ps
wait
=========================================  ======================  ======================

The full paths are in the stage's reports ``6_final_new_logic_before_repair.rpt`` and
``6_final_new_logic.rpt``.

The config-arrival path starts at an input with 376 ps of input delay, so 365 ps remain for the
operation decode near the west pins, about 100 um of wire and the wait logic. A first placement
of each cell at the middle of the pins it meets on cells already placed ran the path from x =
90 um to the west edge and back, and left it 319 ps short after repair. The placement by net
centres, in rounds, took it to -204 ps before repair and the repair to +7 ps. Sign-off run SC1
on that layout then failed one item, the port buffers: the decode read five request pins with
no buffer between. r8's own logic reads three of those bits behind hold cells, so the decode now
has a ``BUFx2`` of its own behind each pin, and the path came to -174 ps before repair and
+15 ps after.

The stage's own report (``6_final_eco.rpt``) shows the whole block, 121,484 cells before and
121,499 after:

::

    setup wns before 33.7 ps, after 12.2 ps
    hold wns before 8.7 ps, after 10.2 ps
    cells before 121484, after 121499
    nets routed again 175
    router violations 0
    antenna violations 0
    wiring faults 0

It is not a metal-only ECO, since r8 has no spare cells. The picture marks the 35 cells that the
stage places; the 2 hold buffers of its repair, which make the frozen check's 37 added cells, are
not marked, since the ECO report does not name them. The picture comes from ``make clear-image``
(``scripts/mark_cells.py``, which writes the file committed as ``doc/images/layout_clear.png``).
It shows the pin buffers and two cells of the operation decode near the
request pins at the north-west, and the rest below the remap RAMs, beside the registers that
they drive.

.. image:: ../doc/images/layout_clear.png
   :width: 300
   :alt: layout r8 with the table clear ECO, its cells marked

The layout of this run passed the whole sign-off of ``rmc-clear`` in run SC2 (SIGNOFF PASS, 29
checks; record signoff-clear), where the config-arrival path is the block's worst setup path at
+26.8 ps.
