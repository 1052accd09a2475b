Partition 14: ECO slew mend on the clean make's routed partition
================================================================

Run: ``make THREADS=4 ROUTE_THREADS=4 partition-route`` in a clone at
commit 9f8f399, with the partition's stages up to ``6_2_route`` copied from
run signoff-01 (commit e961129), so that make ran only the ECO and
finishing stages again, now with the slew mend (9f8f399). Then
``signoff run signoff/csu_partition.toml --only routing`` and, in a run of
its own, ``--only electrical,slack,clocks -j 1`` on the new final
database. SRAM paths rest on the typical-only view, so their figures are
estimates.

Why
---

signoff-01's whole ``signoff run`` failed electrical on 5 loads of one
net, ``u_hint_match/net3381``: a BUFx10 driving 22 XOR inputs over 40 by
33 um read 333.9 ps of slew at FF against 320 ps. The ECO's
repair_design, which decides on estimated wires, had left it. The slew
mend reads ``report_check_types -max_slew -violators`` on the extracted
SPEF, splits the failing net's loads into groups of at most 8 by
bisection, and puts a BUFx4 at each group's centre, before repair_design.

What it did
-----------

::

    FLW-0061  u_hint_match/net3381: 22 loads, buffers up to slew_mend_3
    ECO router   113, 3, 0 violations (12, 18 and under 1 minutes)
    ECO and finishing stages   41 minutes on 4 threads
    flow's extraction   setup +14.6 ps SS, hold +2.5 ps FF (unchanged)

``signoff run`` on the new final database (the routing item in one run,
the others in a second)::

    routing     6 of 6 items pass
    electrical  13 of 13 items pass; worst slew 298.0 ps at SS, 287.2 ps
                at FF, at u_hint_match/_10582_/B (at most 320)
    slack       36 of 36 items pass; setup +17.6 ps, hold +6.7 ps
    clocks      10 of 11 items pass; clock edge 42.1 ps, skew 90.8 ps;
                the one failure is the stale pending row
                csu_partition:clocks of the clone's commit

Drc, lvs, ir and the rest of the whole run were not run on this database.

Decision
--------

The slew mend stays in the ECO at both levels. It has not yet been through
a whole run at either level: run signoff-01 predates it, so its partition
verdict keeps the slew miss, and the pending row csu_partition:electrical
stays until a whole run has been made with the mend.
