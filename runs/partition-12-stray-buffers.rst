Partition 12: stray clock buffers, and the first make-built partition
=====================================================================

Run: ``make THREADS=8`` from the clock tree to the views and pictures in
``build/csu_partition``, with the clock-tree stage of commit 67b9ccb and
the ECO stage of commit 3544486, then ``signoff run
signoff/csu_partition.toml -j 6 --record --out build/signoff/csu_partition``
on make's own ``6_final.odb`` and GDS. Corners slow and fast, func SDC,
estimated parasitics up to global route and extracted after detailed
route. SRAM paths rest on the typical-only view, so their figures are
estimates. Placement and scan chains are those of partition 11.

Stages
------

The tree stage gave every register more than 30 um from its leaf buffer a
buffer of its own, one for each leaf, at the centroid of that leaf's
strays (144 registers in 50 groups). The table gives each stage's figures
from its own report.

.. table:: Partitions 11 and 12 by stage (ps)

   ================  ==================  ==================
   Stage             Partition 11        Partition 12
   ================  ==================  ==================
   Clock tree        +4.6 SS, +6.4 FF    +7.8 SS, +6.4 FF
   Global route      +2.8 SS, +6.6 FF    +8.3 SS, +8.8 FF
   Detailed route    -3.1 SS, +1.7 FF    +3.8 SS, +0.9 FF
   Router passes     11, 155 min         22, 149 min
   ECO               stopped in router   nothing to repair
   ================  ==================  ==================

Global route used 45.0% of the M2 to M5 tracks with no overflow. The
router ran on 8 threads for 149 minutes and 17.0 CPU hours, and its last
nine passes worked on one violation::

    Number of violations = 16923, 4557, 3995, 300, 103, 73, 55, 55, 9, 8, 7, 7, 2, 1, ..., 1, 0

The routed wire is 346,666 um with 464,361 vias. With +3.8 ps at SS and
+0.9 ps at FF on the flow's extraction and no slew or load miss, the ECO
stage found nothing to repair (``FLW-0330``), so make's ``6_3_eco``,
``6_final`` and views were built for the first time, and the pictures
``runs/partition-route.png`` and ``runs/partition-congestion.png`` come
from this run.

Sign-off
--------

The whole run took 37 minutes beside the top's detailed route::

    figures: synth_cells=30506 die_area_um2=14067 cell_area_um2=5288.6
             wire_length_um=3.4667e+05 power_mw=29.493 setup_slack_ns=0.015416
             hold_slack_ns=0.007293 timed_endpoints=22868 exceptions=3
    SIGNOFF FAIL csu_partition (not signed off): 26 passed; failed: record;
    open: clocks

Slack (+15.4 ps at SS, +7.3 ps at FF), electrical, DRC, LVS, equivalence,
gate-level simulation, IR (0.30% on VDD), power and mutants pass. Record
failed only on its pending row, which the run's own row in
``runs/signoff.csv`` replaces, so the row is gone from the list.

Clocks is open at 10 register clock pins over the 60 ps edge at TT, worst
101.25 ps at ``u_state_table/g_entry[14].stored_priority[1]``. The stray
buffers made the far registers worse. Placement puts the
``stored_priority`` registers of several state table entries near
x = 112 um, while the rest of each entry's registers stand near x = 20 um
and the entry's leaf buffer near x = 44 um. Both groups are strays of the
same leaf, so one buffer went to their centroid, which is farther from the
priority registers than the leaf was::

    u_state_table/g_entry[12].stored_priority[1]  at (114.7, 20.5) um  on stray_clock_40
    stray_clock_buffer_40                          at (28.6, 37.5) um   7 stored_tag loads near x = 16 um

On the routed database 28 registers stand more than 30 um from the cell
that drives their clock, the worst 103.1 um.

Fix
---

The tree stage now splits a leaf's strays into groups within 20 um of the
farthest stray left, each with its own buffer (commit f667e23). On the
same scan database it buffered 144 registers in 60 groups. No register
stands more than 30 um from its clock driver (worst 29.9 um), and the
tree ended at +7.8 ps at SS and +6.4 ps at FF with a register skew of
85.5 ps at SS, against 94.8 ps with one buffer a leaf. Its global route,
run on the same settings in ``build/h-stray2``, read +3.8 ps at SS and
+10.0 ps at FF with no overflow (45.0%). This tree has not been routed.

Layout check
------------

``make check-layout-partition`` on make's database found every layer's RC
within 2.7% of extraction, 58.3% utilization and 2.6% SLVT (900 of 34,381
cells). Register arrivals at SS were 239.9 to 351.8 ps (skew 111.9 ps).
It fails on the insertion (278.5 ps against 250 ps) and on the placement
margin, whose mean error is 52.8 ps against 40 ps (clock tree 20.4 ps and
global route 16.1 ps pass). The margins, fitted on partition 10, were not
fitted again.

Not checked
-----------

The grouped stray buffers are not routed or signed off. The ECO stage's
sizing-only repair did not run, because nothing failed. Cluster 14 was
built on partition 11's views and finished on this run's views and GDS,
whose LEF abstract is the same file.
