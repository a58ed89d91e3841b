views-shift, the shift-mode SDC among the hand-off views
========================================================

After release 1.0, ``make views`` also writes ``rmc_shift.sdc``: the block's shift constraints
(``scan_en`` held at 1, the clock at 10 ns), with every port delay written as a number against
the same reference register as the functional SDC. It is written in two sessions, as the
functional SDC is: one with the three corners loaded that resolves the port delays, and one with
the slow corner alone that writes the file (``flow/view_sdc.tcl``). The timing models stay those
of functional mode.

``make check-views`` now also

- checks the shift-mode SDC as it checks the functional one: no file sourced, every port delay a
  number, a clock with its period and uncertainties;
- checks that the functional SDC holds ``scan_en`` at 0 and the shift-mode SDC at 1;
- reads the netlist and parasitics back under the shift-mode SDC at every corner, with no
  warning, and fails on any port with negative slack. The scan ports, which have no row in the
  port budgets, are judged as one group.

Run
---

A clone of the repository with the files of commit 1c9b88c, its build folder a copy of the release
run's layout and views, so that make redid no stage of the layout and no functional view::

    make check-views check-views-bad-input

Only the two shift-mode steps ran. The check passed 33 of 33 items in 65 s (22 of 22 before the
change). Under the shift-mode SDC 2,935 ports are timed at every corner and none is over its
budget; ``scan_en`` and the 17 unread ``west_req_data`` bits have no timing arc.

======  ===============  ===============  ===============  ===============
Corner  scan_in setup    scan_in hold     scan_out setup   scan_out hold
======  ===============  ===============  ===============  ===============
SS      +9,295.5 ps      +58.5 ps         +9,143.8 ps      +82.8 ps
TT      +9,402.1 ps      +37.0 ps         +9,274.7 ps      +54.2 ps
FF      +9,459.0 ps      +22.2 ps         +9,345.9 ps      +37.2 ps
======  ===============  ===============  ===============  ===============

The slack is the block's own, from its netlist, parasitics and shift constraints with their 5%
derates. The worst hold at each corner is at ``scan_in[15]`` and ``scan_out[15]``.

``make check-views-bad-input`` then passed: the check failed on the views with a setup arc over
budget (``east_cmd_ready``, -783.9 ps, 32 passed and 1 failed) and on views whose shift-mode SDC
holds ``scan_en`` at 0 (``tests/cases/bad_views/shift_mode.sed``: 10 passed and 1 failed, before
any session).
