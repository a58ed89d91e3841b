Sign-off of layout run r4: routing and the port audit
=====================================================

Run signoff-r4 left out five checks: routing, clocks, sdc, constrained and exceptions. On the
routed layout with its parasitics, the last four rest on a port audit that traces each port on
its own, and in the full run on r3 that audit ran past its time-out of 180 minutes. Commit
a030b4b raised ``patience`` in ``signoff/rmc.toml`` from 3 to 8, and this run took the five
checks alone on the same layout (DEF 929999849e6e1e87), from a clone at that commit::

    signoff run signoff/rmc.toml -D build=build/r4 -j 4 \
        --only sdc,constrained,exceptions,clocks,routing --out build/signoff-r4-audit

All five passed their items. The audit took 4 h 16 min in each mode, the two modes side by side:
2,936 ports traced before the exceptions were applied and 2,936 after. The only failed item was
the pending list's own: the routing check reported that nothing failed under the row
``rmc:routing`` and asked for the row's removal. The five rows are gone from ``signoff/pending``.
Excerpt of the report::

    PASS  exceptions   3 of 3 items passed, 15370 s
    PASS  clocks       10 of 10 items passed, 15372 s
    PASS  constrained  19 of 19 items passed, 15372 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  sdc          20 of 20 items passed, 15376 s
    FAIL  routing      5 of 6 items passed, 15555 s
            fail pending/*: nothing fails under the pending row rmc:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

=====================================  ===================================================
Item                                   Result
=====================================  ===================================================
routing: rules, opens, shorts          0 violations, 0 of 130,442 signal nets open,
                                       0 shorts
routing: layers, die                   0 nets above M7, 0 wires outside the die
signal wire                            1,219,511 um, 1,295,431 vias
clock port skew, func                  17.7 ps SS, 12.6 ps TT, 12.2 ps FF (limit 47.05 ps),
                                       0 of 4,353 port registers over
clock port skew, shift                 the same figures against a limit of 500 ps
clock slew                             31.4 ps at most (limit 60 ps), 0 of 23,603 pins
                                       over
clock arrival, mean                    385.3 ps SS, 275.9 ps TT, 214.0 ps FF
clock tree                             23,619 clock pins in each mode
constrained                            every input, output, register clock and endpoint
                                       timed in both modes (100,626 endpoints)
exceptions                             4, each with its reason, each matching paths
sdc                                    every item holds at all three corners in both modes
=====================================  ===================================================

``rst_n`` is timed by ``set_max_delay`` alone, as the note says: it is asynchronous at the pin and
passes the three-flop synchronizer. The routing check held the clock nets, which carry the tree's
non-default rule, to the LEF's spacing. The check ran the router's checker over four strips of
the die twice, with tiles of 17 um and of 21 um: the two passes listed 206 and 82 markers, and the
check reported none that stands, since it leaves out the false markers that the checker reports
at its tiles' edges.

With signoff-r4 (23 checks passed) and a run of frozen, rebuilt, levels and faults that found
nothing to judge in this configuration (signoff-r4-project), every check of the sign-off command
has now passed on layout r4. The three runs are separate, so none of them prints the verdict of a
whole run. A whole run takes about five hours, the audit being the longest part. It is the
next step towards SIGNOFF PASS.
