r4-rebuild, the layout of record rebuilt from a clean clone
============================================================

The repository was cloned afresh at commit a030b4b and built with ``make gds`` at the default
six threads, from synthesis on, in 9 min 44 s. Every stage's DEF has the same SHA-256 as in r4
(the table gives its first 16 hex digits), which sign-off judged:

=================  ==================  ==================
Stage              r4                  r4-rebuild
=================  ==================  ==================
synthesis netlist  same file           same file
1_floorplan.def    e671ba39e0b9c84b    e671ba39e0b9c84b
4_place.def        7aa6c0fef6dc69f8    7aa6c0fef6dc69f8
5_cts.def          0239f05f6a54b054    0239f05f6a54b054
6_1_groute.def     448ea62c91f02e1f    448ea62c91f02e1f
6_2_route.def      c2de28377a6b5b49    c2de28377a6b5b49
6_final.def        929999849e6e1e87    929999849e6e1e87
=================  ==================  ==================

The GDS differed only in the dates of its library and cell headers: with those fields left out of
the hash, both files give a1a2b83502829ce3. Since commit ed082cb the GDS is written without
dates, and two writes of it are the same file (1cb391fa8e4246e7). ``make own-checks`` then passed
on the rebuilt layout at ed082cb: scan shift simulation over 16 chains, the four-state check, SLVT
share 4.80%, the floorplan check (126 items) and the bus plan.

Since commit c2fb549 the GDS, the bus plan and the hand-off views follow content stamps like the
layout stages. On the same clone a second ``make views`` and a touched script redid nothing,
and a changed ``flow/views.tcl`` redid the three corners.
