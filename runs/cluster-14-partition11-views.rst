Cluster 14: the top on partition 11's routed views
==================================================

Run: ``openroad`` on ``flow/csu_cluster/partition_insertion.tcl``,
``floorplan.tcl``, ``pdn.tcl``, ``place.tcl``, ``scan_stitch.tcl``,
``cts.tcl`` and ``grt.tcl`` of commit 3544486 with ``NUM_CORES=5``, then
``route.tcl`` of commit 2f62f9d with ``ROUTE_THREADS=10`` and
``ROUTE_ITERATIONS=8``, in ``build/h-cluster4``. The partition is
partition 11 routed without ECO. Its views were written one corner a
session from its ``6_final.odb`` and SPEF, and their LEF abstract is the
same file as partition 10's. Its insertion, measured on that database, is
230.1 ps at SS and 160.9 ps at FF. The top's synthesized netlist is the
one make builds from this commit (18,503 cells). The stages were run by
hand with make's settings, because the Makefile's top rules take the
partition from ``build/csu_partition``.

Stages
------

The table gives each stage's figures from its own report (setup at SS
with 5% OCV and 30 ps of uncertainty, hold at FF with 8 ps).

.. table:: Cluster 14 by stage

   ========================  ====================  ====================
   Stage                     Cluster 13            Cluster 14
   ========================  ====================  ====================
   Placement, wall time      16 min 0 s            18 min 7 s
   Placement, WNS            -3.3 ps (TNS -24.3)   -11.3 ps (-90.2)
   Clock tree, wall time     12 min 6 s            12 min 45 s
   Clock tree, WNS           -0.1 ps               +2.7 ps
   Clock tree, hold FF       +7.4 ps               +0.3 ps
   Clock tree, hold cells    1,707                 2,585
   Lag error, SS and FF      -5.3, -25.6 ps        +2.0, -24.9 ps
   Global route, wall time   34 min 0 s            18 min 4 s
   Extra iterations          19                    12
   Overflow, M2 to M7 usage  0, 12.36%             0, 12.18%
   Routed, WNS               -36.3 ps (-70.7)      -17.5 ps (-109.1)
   Repaired, WNS             -13.6 ps (-28.8)      -9.9 ps (-19.2)
   Repaired, hold FF         +0.2 ps               +2.3 ps
   Slew misses, repaired     1 (492.1 ps)          1 (419.2 ps)
   ========================  ====================  ====================

Placement's eight misses are again the ``engine*_restore_ready`` inputs.
After repair at global route the two worst paths are those of review
finding R12, from ``cluster_request_ready`` to the clock gates of request
queue entries 1 and 5 (-9.9 and -9.3 ps), and no partition pin misses
(worst +23.3 ps). The partitions' fill inputs exceed the top's part of
their budget by 95.5 to 205.6 ps and the hint inputs by 125.7 to
292.4 ps (design review L1).

Column 3's partition clock
--------------------------

Column 3's pins are late again after global route, by 40.8 ps at SS on
partition 3 and 31.1 ps on partition 7, against 12.6 ps on column 2::

    u_partition_0/core_clk                            slow  296.8  fast  205.5
    u_partition_2/core_clk                            slow  309.4  fast  212.9
    u_partition_3/core_clk                            slow  337.6  fast  238.5
    u_partition_7/core_clk                            slow  327.9  fast  229.9

On cluster 13's global route the east branch net ``partition_clock_east``
runs from (420.7, 137.9) down to y = 55.9 um, across partition 7 on M6 and
back up to the leaf at x = 490 um, and the branch to leaf 3 crosses
partition 3 on M6 at y = 221.7 um. Its wire is 90.9 fF against 41.2 fF on
the west branch, and from branch output to leaf output it takes 129.8 ps
at SS for partition 3 against 59.4 ps for partition 0. A larger branch
driver (BUFx16f) moved columns 2 and 3 both about 25 ps earlier, so the gap
is in the detoured wire. Routing the 16 ``partition_clock_*`` nets alone
before the signals gave them direct M4 and M5 routes and brought the eight
pins within 7.7 ps at SS and 4.6 ps at FF on cluster 13's database. Both
trials that put this into the stage crashed in the first repair round's
incremental route (signal 11 in ``GlobalRouter::endIncremental``), once
with the tree routed first and once with the tree routed again after the
signals, which also dropped the route parasitics of every other net. A
route limited to a list of nets does not mix with the stage's incremental
repair in this OpenROAD. Routing the partition tree with real wires at
the end of the clock-tree stage, so that global route keeps it as it
stands, was not tried. Bringing column 3 on time would lower the mean pin
arrival by about 18 ps at SS, which the register tree's delay must follow.

Slew miss at global route
-------------------------

The one slew miss is again on a spill input of column 3's stage, driven
from a partition 7 pin beside the notch (cluster 13: 492.1 ps against
320 ps at ``_1000_/B1`` on ``spill_data[19]``'s net, 47.3 fF of wire).
``repair_design`` does buffer nets driven by a partition pin. Run again on
cluster 13's final database, it put a BUFx6f on that net, and the wire
load fell to 3.3 fF. The miss most likely comes from the closing
incremental route, which reroutes the net after repair has met it, but
this was not confirmed. A trial of ``grt.tcl`` with
``repair_design -slew_margin 40 -cap_margin 10`` in each round, and a
closing electrical repair when a miss remains, was still in the first
round's ``repair_design`` after 42 minutes on cluster 14's clock-tree
database, against 11 minutes for the whole round without the margin. It
was stopped and is not kept.

Detailed route
--------------

A first route on four threads (the stage's fixed count then) took 59 min
for its first pass, keeping 3.9 cores busy, and was stopped. The stage
now takes ``ROUTE_THREADS`` (commit 2f62f9d). On 10 threads with 8 passes
at most, the route took 94 min and 12.1 CPU hours and ended with two
spacing violations, one on M2 and one on M4::

    Number of violations = 15181, 2904, 2100, 221, 40, 34, 34, 2, 2

The routed wire is 754,010 um with 389,013 vias (M2 161,822, M3 157,527,
M4 236,315, M5 57,523, M6 117,888 and M7 22,931 um).

Partition clock nets and SPEF
-----------------------------

The stage's own extracted timing read -101.5 ps setup at SS and -95.0 ps
hold at FF (TNS -103.8 ns), with all eight partition clock pins at
136.2 ps at SS. The tree stage named each net of the partition clock tree
after its buffer, so the SPEF's internal nodes of those nets (such as
``partition_clock_east:118``) were read as pins of the buffer of the same
name and dropped::

    [WARNING STA-1652] build/h-cluster4/6_2_route.spef line 125827, pin partition_clock_east:118 not found.

With 1,001 such warnings, the tree's wires carried no parasitics and every
partition pin took the same buffer delays. The tree stage now gives these
nets the ``clknet_`` prefix (commit 214e18a). On this run the 16 nets were
renamed on the routed database by a one-off script
(``build/h-cluster4/rename.tcl``, the head and extraction of
``route.tcl`` around a rename), and the same layout then read::

    extracted    slow   setup worst    -15.5 tns      -30.5  hold worst     23.1 tns        0.0
    extracted    fast   setup worst    154.3 tns        0.0  hold worst     -2.9 tns      -17.3

The worst setup path is again R12's, ``cluster_request_ready`` to the
clock gate of request queue entry 1. Column 3's partition pins read 348.4
and 331.3 ps at SS against 301.4 ps at column 0, and the slew miss at
``_0705_/B1`` reads 443.1 ps. The partition's own SPEF had no such
warning.

Finishing
---------

``finish.tcl`` ran on the renamed routed database, with partition 12's
views and GDS (whose LEF abstract is the same file as partition 11's), and
found no antenna violation. With partition 12's views the final timing
reads -15.5 ps at SS and -7.3 ps at FF (TNS -19.1 ps). The ECO was run
beside it on the same database, with sizing only for setup. It resized
8 cells, added 36 hold cells and routed 127 nets again, but its router's
first pass over the whole top ended at 993 violations after about 35
minutes, and it was stopped. As in partitions 10 and 11, the router
leaves hundreds of violations on a routed database after a small repair,
and why was not traced.

Sign-off
--------

``signoff run signoff/csu_cluster.toml -j 6 -D
odb=build/h-cluster4/6_final.odb -D gds=build/h-cluster4/6_final.gds``
with every check but drc, gatesim and the function group (``--only``)
took 39 minutes::

    figures: synth_cells=18495 cell_area_um2=4569.3 wire_length_um=7.5401e+05
             power_mw=241.83 setup_slack_ns=-0.003321 hold_slack_ns=-0.011711
    SIGNOFF FAIL csu_cluster (not signed off): 16 passed; failed: routing, ir,
    slack, clocks, electrical, levels

Equivalence, the RTL match, structure, crossings, LVS, parasitics, power,
corners, sdc, constrained and exceptions pass. The misses, each now a row
of the pending list:

.. table:: Misses of cluster 14's partial sign-off

   ==========  ====================================================================
   Check       Figure
   ==========  ====================================================================
   slack       setup -3.3 ps at SS (R12's path), hold -11.7 ps at FF on 32 inputs
   electrical  56 slew pins over 320 ps at SS (worst 441.9 ps), 3 at TT
   clocks      8 of 5,791 register clock pins over 60 ps at TT, worst 122.15 ps
   ir          1.996% on VDD and 2.713% on VSS against 1.6%
   routing     the router's two spacing violations
   levels      the partition's whole run did not pass
   ==========  ====================================================================

The 32 hold misses are ``engine3_save_data`` inputs of partition 3, whose
clock pin is the latest. The static IR estimate of the placed floorplan
read 1.353% and 1.254%, so it reads low by 0.6 to 1.5 points, and the
worst drops sit over partitions 4 and 7.

Flat timing and layout check
----------------------------

``make check-flat-sta`` with the top's final netlist and SPEF of this run
and make's partition 12 failed its truncated case as it must. Its first
run stopped on the hold-cell count (``ref_cell`` is not a property in this
OpenSTA), which ``tools/flat_sta.tcl`` now reads as ``ref_name``. At SS the
flat timing reads setup -3.7 ps on two endpoints from
``cluster_request_ready`` and hold +13.3 ps, spine to partition setup
+72.0 ps and hold +92.3 ps, and partition to spine setup +316.6 ps and
hold +13.3 ps, with 2,342 HB4xp67 hold cells in the top. At FF it reads
hold -3.8 ps on 7 endpoints, partition to spine -1.4 ps and spine to
partition +14.9 ps. The check fails
on its own parasitics test as well: 2,776 drivers have no parasitics and
9,192 only part, so these figures are not a clean flat sign-off.

``make check-layout-cluster`` on this run's databases found 75.7%
utilization (no bounds are written for the top), 2.3% SLVT in the top and
2.6% over the cluster, and register arrivals of 482.0 to 587.8 ps at SS.
It fails on the residual skew of every partition (+42.1 to +89.1 ps at
SS against 25 ps, worst at partition 3) and on the layer RC of M2 (C
+9.6%), M5 (C -11.9%), M6 (C -15.6%) and the clock wire (R +8.5%), since
the top estimates with the partition's fitted values. Margins were
written from this run's medians (76, 15 and 8 ps), after which the mean
errors are 31.6, 11.4 and 6.9 ps against 40 ps. They were fitted on the
run they are judged on, so only the next run tests them.

Static IR estimate
------------------

``make check-ir-estimate IR_CLUSTER_ODB=build/h-cluster4/4_place.odb
IR_PARTITION_VIEWS=build/p11-noeco/views`` with the placed partition of
make's build (commit 3544486) rejected its sparse-strap case and passed
both grids::

    PASS VDD: 0.384 mV, 0.055% of 0.700 V against 0.4% (worst in the SRAM footprints)
    PASS VDD: 9.470 mV, 1.353% of 0.700 V against 1.6% (mesh solved in 897 iterations, partitions at 17.00 mW logic)
    PASS VSS: 8.781 mV, 1.254% of 0.700 V against 1.6% (mesh solved in 926 iterations, partitions at 17.00 mW logic)

Logic power is vectorless and the SRAM view is typical-only, so these
figures are estimates.

Not checked
-----------

The top's DRC, gate-level simulation and mutants on the routed netlist
were not run. The grouped stray buffers of the partition (commit
f667e23) and the top's renamed partition clock nets (commit 214e18a) were
not rebuilt through make, and ``make cluster-route`` has not run. Column
3's late partition clock was not fixed, and routing the partition tree
with real wires at the end of the clock-tree stage was not tried.
