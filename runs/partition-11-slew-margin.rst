Partition 11: slew margin before routing and a tighter clock edge
==================================================================

Run: ``make THREADS=4`` to global route and ``make THREADS=8`` from
detailed route on, in ``build/csu_partition``, at the content of commit
058bc2e (the flow) with the bench of b88395d. Corners slow and fast, func
SDC, estimated parasitics up to global route and extracted after detailed
route. SRAM paths rest on the typical-only view, so their figures are
estimates.

Cause
-----

The whole sign-off of partition 10 failed electrical and clocks::

    113 pins over the 320 ps slew limit at SS, worst 435.4 ps at u_staging_buffer/_3844_/A
    8 of 5,226 register clock pins over the 60 ps edge at TT, worst 72.5 ps

The slew misses sat on five nets, each a long net of 19 to 69 loads behind
one buffer (``u_staging_buffer/net2650``, ``net3413``, ``net3242``,
``u_records/net2667``, ``u_records/net3149``). Their wire capacitance
matched extraction (32.4 fF estimated, 32.3 fF extracted on ``net2650``),
but the extracted edge at the far loads came out up to 1.58 times the
global-route estimate (435 ps against 275 ps). Over all 8,521 nets with an
edge above 50 ps, no net estimated under 200 ps exceeded 320 ps once
extracted, while 5 of the 95 nets above 200 ps did::

    estimate (ps)   nets   extracted/estimate median   p90    max    over 320 ps
    50 to 150       7780   0.99                         1.10   1.54   0
    150 to 200       646   1.05                         1.23   1.48   0
    200 to 250        76   1.04                         1.28   1.46   2
    250 to 300        19   1.06                         1.53   1.58   3

The clock misses were on one gated leaf net of 17 flops. The tree had been
built and repaired to 72 ps at SS on the assumption that TT edges are a
fifth faster, and the routed leaf read 72.5 ps at TT.

Fix
---

* ``repair_design`` runs with a 40% slew margin (192 ps) at placement,
  clock tree and global route, and keeps 10% in the ECO, which reads the
  extracted parasitics.
* ``limit_clock_slew`` builds and repairs the tree to 60 ps at SS, for
  both levels.
* The func SDC names ``make check-scan-paths`` as the proof behind its
  setup cut from ``scan_in``.

A trial that raised M2's global-route adjustment from 0.25 to 0.5, to move
demand off the layer that held most first-pass violations, took 15 min to
converge in global route against 2 min, with 5.5% more wire and -67.0 ps
at SS before repair against -45.0 ps. It was stopped before detailed route
and is not kept.

Stages
------

The table gives each stage's figures from the stage's own report.

.. table:: Partition 11 by stage (ps)

   ================  ==========  ========  =======  ===========================
   Stage             Setup SS    Hold FF   Wall     Notes
   ================  ==========  ========  =======  ===========================
   Placement         +148.3      n/a       10 min   ideal clocks, 55%
   Clock tree        +4.6        +6.4      5 min    774 hold cells
   Global route      +2.8        +6.6      10 min   no overflow, 179 hold cells
   Detailed route    -3.1        +1.7      155 min  extracted, 0 violations
   ================  ==========  ========  =======  ===========================

Placement buffered 35 nets with 876 buffers (the scan enable's among
them), against 565 in 2 nets in partition 10, and the area rose from 7,670
to 8,157 um2 by global route, as in partition 10 (8,133 um2). The tree's
register arrivals at SS were 249.1 to 309.6 ps (mean 279.4) after repair,
and 238.6 to 308.5 ps (mean 278.6, skew 69.9) once extracted.

Global route used 44.9% of the M2 to M5 tracks with no overflow after 9
extra iterations, and read -26.1 ps at SS and -27.5 ps at FF before
repair. The router needed 11 passes and 155 minutes on 8 threads, beside
the top's own route on 4::

    Number of violations = 16801, 4388, 3815, 269, 98, 67, 65, 65, 2, 2, 0

The routed wire is 346,626 um (M2 75,833, M3 132,348, M4 90,491, M5
47,954) with 464,693 vias. The flow's extracted timing read -3.1 ps at SS
on one endpoint and +1.7 ps at FF, with no slew or load miss.

ECO
---

The ECO read -3.1 ps at SS on one endpoint and three hold endpoints inside
its 5 ps margin, resized two cells, added hold cells and routed 12 nets
again. Its router's first pass ended at 523 violations after about 25
minutes, and the ECO was stopped in its second pass, so make's
``6_3_eco`` target is unbuilt again. A trial on partition 10's routed
database that ran each routing attempt in a session of its own hit the
same ``DRT-1231`` on the same SE pin, and the same 485 violations a third
of the way into its first pass, so the stall is not a matter of the
session. Those 485 violations sit on the nets that repair created on the
five wide nets (``net5735`` to ``net5751``) and on the supply rails. The
split was not kept. The finishing stage ran on the routed database
instead, outside make, into ``build/p11-noeco``, with no antenna
violation and the same extracted timing. The pictures
``runs/partition-route.png`` and ``runs/partition-congestion.png`` now come
from that database and from this run's global route.

Sign-off
--------

``signoff run signoff/csu_partition.toml -j 4 -D
odb=build/p11-noeco/6_final.odb -D gds=build/p11-noeco/6_final.gds`` at
the content of commit b88395d took 57 minutes beside other runs::

    figures: synth_cells=30506 die_area_um2=14067 cell_area_um2=5285.8
             wire_length_um=3.4663e+05 power_mw=29.508 setup_slack_ns=0.006795
             hold_slack_ns=0.006424 timed_endpoints=22868 exceptions=3
    SIGNOFF FAIL csu_partition (not signed off): 25 passed; failed: electrical;
    open: clocks, record

Electrical failed only on its own pending row, under which nothing failed
any more, so the row is gone from the list. The slew misses are cured at
every corner.

.. table:: Sign-off of partitions 10 and 11, both routed without ECO

   =========================  ===============  ===============
   Item                       Partition 10     Partition 11
   =========================  ===============  ===============
   Setup at SS                +26.1 ps         +6.8 ps
   Hold at FF                 +4.2 ps          +6.4 ps
   Slew pins over 320 ps, SS  113              0
   Clock pins over 60 ps, TT  8 (72.5 ps)      8 (87.5 ps)
   Clock insertion, SS mean   278.0 ps         278.6 ps
   Power                      29.46 mW         29.51 mW
   IR drop, VDD               0.303%           0.303%
   DRC, LVS, gate simulation  pass             pass
   Mutants                    29/30, 17/20     30/30, 17/20
   =========================  ===============  ===============

The clock edge misses moved, not shrank. The worst is
``u_state_table/g_entry[12].stored_priority[1]``, which timing-driven
placement put at (114.7, 20.5) um, 86 um from its leaf buffer, while the
other 15 loads of that gated leaf lie within 23 um of it. The tighter tree
limit cannot mend one long leaf wire whose estimate reads well under the
limit. The tree stage now gives every register more than 30 um from its
leaf buffer a buffer of its own (commit 67b9ccb). On this run's scan
database it buffered 144 registers in 50 groups, 46 of them on the state table's gated
leaves, and ended at +7.8 ps at SS and +6.4 ps at FF after repair, with
register arrivals of 249.1 to 343.9 ps at SS (skew 94.8 ps, against 60.5
ps without).

Layout check
------------

``make check-layout-partition`` on the same database found every layer's
RC within 3.5% of extraction, 58.3% utilization and 2.5% SLVT (849 of
34,378 cells). It fails on the insertion (278.6 ps against 250 ps) and on
the placement margin, whose mean error is 57.5 ps against 40 ps (the
clock tree's 24.0 ps and global route's 12.5 ps pass). The margins were
not fitted again.

Not checked
-----------

The stray-sink buffers have not been routed, so the clocks item is not
shown mended. The ECO's stall was not traced past the nets it names, and
the detailed router's pace (16.9 CPU hours for 11 passes) was not
explained. No views were written from this database, and the top has not
been built on it.
