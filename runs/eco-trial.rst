eco-trial, the ECO stage on r4 and on two trials
================================================

Commit b676765 adds the stage ``6_3_eco`` (``flow/eco.tcl``) between detailed routing and the
finish. It reads the routed database and times it on extracted wires at the slow and fast
corners. Where setup or hold slack is under its margin, or a slew, capacitance or fanout limit is
broken, it repairs the design, legalizes the new and resized cells while every other cell is
locked, takes the wires off each net whose pins changed and routes those nets again by
incremental global and detailed routing. Otherwise it writes the database as it was read. Its
report ``6_3_eco_eco.rpt`` gives slack and violations before and after, the changed cells by
master, the nets routed again and the router's violations.

All three runs below started from a copy of r4's routed database and ran at four threads.

Margins
-------

r4 reads +17.9 ps of setup and +9.9 ps of hold in the layout tool, and sign-off reads +24.1 ps
(SS) and +10.8 ps (FF), so on r4 the layout tool is the more pessimistic, by 6.2 ps and 0.9 ps.
The stage keeps 5 ps of setup and 5 ps of hold in hand, because routing the touched nets again
moves wires of their neighbours as well. r4 then lies 12.9 ps above the setup margin and 4.9 ps
above the hold margin.

r4 through the stage (eco-s4)
-----------------------------

r4 needed nothing, and the stage left its database as it was. The finish and the GDS then ran
as usual. The copied stamps were made in r4's folder at six threads, so ``-o`` marks the routed
database and the constraints as done, and make starts at the ECO stage::

    cp -a build/r4/pnr build/r4/synth build/eco-s4/
    make BUILD=build/eco-s4 NUM_CORES=4 -o build/eco-s4/pnr/6_2_route.odb \
        -o build/eco-s4/synth/rmc.sdc gds

The table gives the first 16 hex digits of each file's SHA-256.

=================  ==================  ==================
File               r4                  eco-s4
=================  ==================  ==================
6_2_route.def      c2de28377a6b5b49    the same copy
6_3_eco.def        none                c2de28377a6b5b49
6_final.def        929999849e6e1e87    929999849e6e1e87
6_final.gds        f468e89e25376f2b    1cb391fa8e4246e7
=================  ==================  ==================

r4's GDS was written with dates. The GDS of eco-s4 is the date-free file of record r4-rebuild.
The stage took between 27 and 36 s, with a peak of 2.3 GB, and the finish 29 s.

The whole flow with the stage in place was also run from synthesis at the default six threads
(run gds-s4, commit 7812eb1, 8 min 57 s). Every stage's DEF equals r4's, the stage reported
``needs nothing`` and routed no net, and the final DEF is again 929999849e6e1e87.

Trial eco-t1, setup
-------------------

The trial read a copy of the constraints with 58 ps of setup uncertainty in place of 28 ps. The
copy stayed in the build folder, and the finish and GDS ran on the same copy::

    sed 's/^set_clock_uncertainty -setup 28 /set_clock_uncertainty -setup 58 /' \
        build/r4/synth/rmc.sdc > build/eco-trial/synth/rmc_trial.sdc
    make BUILD=build/eco-trial NUM_CORES=4 PNR_SDC=build/eco-trial/synth/rmc_trial.sdc \
        -o build/eco-trial/pnr/6_2_route.odb gds

Before the stage 11 ends failed, and 35 were under the 5 ps margin. The worst five:

=================================  =========
Endpoint                           Slack
=================================  =========
``csc.write_back_addr_q[31]``      -12.12 ps
``csc.readers_q[78]``              -12.01 ps
``csc.readers_q[79]``              -10.86 ps
``csc.readers_q[223]``             -5.39 ps
``csc.member_entry_q[2]``          -5.25 ps
=================================  =========

The repair resized 43 cells and added, removed or moved none:

=========================================  =====
Change                                     Cells
=========================================  =====
RVT to LVT, same size                      15
LVT to SLVT, same size                     21
RVT to SLVT, same size                     1
``SDFHx1`` to ``SDFHx4``, SLVT             2
``BUFx3`` to ``BUFx6f``, SLVT              1
``SDFHx2`` LVT to ``SDFHx1`` SLVT          1
``AND4x2`` LVT to ``AND4x1`` SLVT          1
``XOR2x1`` to ``XOR2x2``, RVT              1
=========================================  =====

It routed 142 nets again in 7.8 s, and the router left no violation and no antenna violation.
The layout tool's own wiring check found no fault in the ECO database (it names the one open
when a routed net's wire is taken off). Setup then read +5.2 ps at the ECO stage and after the
finish, with no failing end, and hold stayed at +9.9 ps. The worst paths after:

=================================================================  ========
Path                                                               Slack
=================================================================  ========
``wcb.pc3_valid_q`` to ``wcb.count_q[26]``                         +5.2 ps
``csc.front_line_q[1]`` to ``csc.victim_choice_q[1]``              +5.3 ps
``wcb.addr_q[517]`` to the slice register file's ``raddr_in[3]``   +5.3 ps
``wcb.addr_q[389]`` to ``csc.front_tag_q[2]``                      +5.9 ps
=================================================================  ========

The SLVT share of the final netlist rose from 4.80% to 4.82%. The stage took 47 to 52 s with a
peak of 3.2 GB.

Trial eco-t2, hold
------------------

A second copy of the constraints raised the hold uncertainty from 8 ps to 18 ps, and the stage
ran alone::

    sed 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 18 /' \
        build/r4/synth/rmc.sdc > build/eco-trial-hold/synth/rmc_trial.sdc
    make BUILD=build/eco-trial-hold NUM_CORES=4 PNR_SDC=build/eco-trial-hold/synth/rmc_trial.sdc \
        -o build/eco-trial-hold/pnr/6_2_route.odb eco

Before it, one end failed (``response_reg.entry0_q[481]/SI``, -0.1 ps), and 465 ends were under
the margin. The repair added 2,270 hold buffers, resized 701 cells and moved 10 that it did not
resize, and 5,968 nets were routed again in 9.1 s. The router left no violation and no antenna
violation, and the wiring check found no fault. Hold then read +5.0 ps and setup +17.8 ps. The
stage took 50 s with a peak of 3.6 GB. Its first attempt was stopped at detailed routing when
the memory that the layout jobs share was full, and it was run again later. From its report::

    needs hold
    hold wns before -0.1 ps, after 5.0 ps
    hold failing ends before 1, after 0
    cells before 134811, after 137081
      added BUFx2_ASAP7_75t_R 2270
      moved AO32x1_ASAP7_75t_R 2
      moved BUFx2_ASAP7_75t_R 3
      moved INVx1_ASAP7_75t_R 5
      resized BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R 700
      resized BUFx3_ASAP7_75t_R to BUFx2_ASAP7_75t_R 1
    nets routed again 5968
    router violations 0

==========================  ==========  ==========  ==========  ==========
Figure                      eco-t1      eco-t1      eco-t2      eco-t2
                            before      after       before      after
==========================  ==========  ==========  ==========  ==========
setup slack                 -12.1 ps    +5.2 ps     +17.9 ps    +17.8 ps
hold slack                  +9.9 ps     +9.9 ps     -0.1 ps     +5.0 ps
failing ends                11          0           1           0
cells                       134,811     134,811     134,811     137,081
nets routed again                       142                     5,968
router violations           0           0           0           0
==========================  ==========  ==========  ==========  ==========

Not checked
-----------

- Neither trial was signed off. Every slack above is the layout tool's own, under the trial's
  constraints.
- The trial netlists were not proved equal to the synthesized netlist.
- A detailed route after an ECO can stop on a pin without an access point, on a net that was
  not touched. Neither trial met that, and the stage has no cure for it.
- Up to release 1.0 the stage did not stop when its repair left a miss or the router left
  violations, and neither did the routing stage. Both now stop (trial eco-t3 below).
- The layout tool's wiring check ran by hand in trials eco-t1 and eco-t2. The stage has since
  run it from the hook ``pnr_eco.tcl`` in the tool folder, which reports 0 wiring faults on r4 in
  the release run.
- The repairs of trials eco-t1 and eco-t2 ran at four threads only. At the flow's default six
  threads the stage has run only on r4, where it needed nothing (run gds-s4 and the release
  run).

Trial eco-t3, a miss that the repair cannot mend
------------------------------------------------

After release 1.0, ``scripts/check_stage_report.py`` reads the reports of the routing stage and
of the ECO stage as each stage ends. Routing must leave no router violation, no antenna violation
and no wiring fault. The ECO stage must also leave no negative setup or hold slack, no failing
end and no slew, capacitance or fanout violation. A line that the script does not understand, or
a figure missing from the report, fails it too. A stage that fails the check loses its database
and DEF, so the next make runs it again. The check is part of the stage's make rule and not of
its inputs, so no stage's hash changes and r4's stages are not redone.

On r4's own reports, from the release run's rebuilt layout, the routing stage passes 3 of 3
items and the ECO stage 10 of 10. The reports of trials eco-t1 and eco-t2 above fail one item
each, since they were written before the wiring check's hook existed and lack its line.

The trial copied the release run's routed layout and added to its constraints a limit that no
repair can meet, 100 ps from any start point to one register's data pin::

    set_max_delay 100 -to [get_pins {csc.write_back_addr_q[31]$_DFFE_PP_/D}]
    make BUILD=build/eco-t3 NUM_CORES=4 PNR_SDC=build/eco-t3/synth/rmc_trial.sdc \
        -o build/eco-t3/pnr/6_2_route.odb eco

The stage read -823.1 ps on that one end, found no repair and routed no net. Its check passed 8
of 10 items and failed on ``setup wns after -823.1`` and ``setup ends after 1``. Make stopped with
an error after 44 s, and the stage's database and DEF were gone. CI runs the check once more on a
committed ECO report with a hold miss and router violations, and on a routing report with a line
that it does not understand (``tests/cases/bad_stage_report``); both must fail.

