Cluster 15: top stages on partition pins in pieces
==================================================

Run: ``make THREADS=6`` from the floorplan to global route in a clean
clone at commit 22cea3d (build folder ``c15/build``), with
``make -o`` on the partition's views, GDS and final database so that make
took partition 12's routed outputs as given. The partition's LEF was
written again by the new ``abstract.tcl`` from partition 12's database,
with its supply straps also in pieces, and its Liberty views came out
unchanged. Detailed route followed with ``ROUTE_THREADS=6``. Corners slow
and fast, func SDC, estimated parasitics with the top's own RC fit
(``flow/csu_cluster/rc.tcl``, fitted on cluster 14).

Stages
------

The tree stage gave 76 registers in 34 groups buffers of their own, since
the spine's leaf clusters had spanned up to 163 um. The table gives each
stage's figures from its own report, against cluster 14.

.. table:: Clusters 14 and 15 by stage (ps)

   ===============  =====================  ======================
   Stage            Cluster 14             Cluster 15
   ===============  =====================  ======================
   Placement        -11.3 SS               -9.0 SS
   Clock tree       +2.7 SS, +0.3 FF       +1.7 SS, +11.4 FF
   Global route     -9.9 SS, +2.3 FF       -3.2 SS, +1.3 FF
   Tree hold cells  2,585                  1,615
   Detailed route   2 left after 8 passes  none after 32 passes
   ===============  =====================  ======================

Global route used 12.17% of the resources with no overflow, and its repair
added 571 hold buffers. Its first
estimate read -6.2 ps at SS and -24.9 ps of hold at FF, and the first
repair round brought these to -0.9 ps and -13.7 ps, the latter on a
partition 3 input with the 15 ps of extra margin that column 3 now gets.
Without that margin the stage ended at +1.3 ps.

Column 3's partition clock
--------------------------

With the top's own RC, global route already shows column 3 as late as
cluster 14's extraction did::

    u_partition_0/core_clk   slow 316.8  fast 222.8
    u_partition_2/core_clk   slow 315.7  fast 216.2
    u_partition_3/core_clk   slow 351.3  fast 248.8
    u_partition_7/core_clk   slow 353.3  fast 250.8

The east branch's net runs 177 um on M6 and 229 um on M7, between
y = 80 um and y = 213 um over partitions 3 and 7, because the spine
beside the notch leaves only the 4 um gap at their pins below M6. A
trial in ``build/h-col3`` gave the leaves of columns 0 to 2 one more
buffer. Column 3 then came 20 ps early at the clock tree and 21 ps late at
global route, against 35 ps without it, but one partition input ended at
-25.3 ps of setup, so the change was not kept.

Detailed route
--------------

The router ran 32 passes in 146 minutes on 6 threads (12.8 CPU hours) and
ended with no violation. It held at 3 from its 8th pass to its 20th, and
the passes after the 8th took about 15 of the 146 minutes::

    Number of violations = 15060, 2993, 2434, 156, 65, 36, 36, 3, ..., 3,
                           2, 2, 1, ..., 1, 0

An earlier version of this record said that the run was stopped in its
17th pass. The stop did not take: the log shows the route ending, its
database, DEF and SPEF written at 07:18, and the stage's reports. The
top's route keeps the router's limit of 64 passes since f1e232d.

The flow's extraction of the routed top gave::

    extracted  slow  setup worst -32.7 ps  tns -1215.8   hold worst +19.6 ps
    extracted  fast  setup worst +116.5 ps               hold worst -24.0 ps  tns -76.5
    registers        17,373 endpoints, 106 failing at SS
    partition pins   5,440 endpoints, worst setup +29.9 ps
    core_clk at SS   register arrivals 471.2 to 576.6 ps, mean 514.7
    partition pins   columns 0 to 2: 318.7 to 322.6 ps; column 3: 358.9, 359.8 ps

The worst setup paths end on the request queue's ``cluster_request_data``
registers and clock-gate enables, from ``cluster_request_ready`` (review
finding R12). One slew miss stands at 457.3 ps on a request queue gate
input.

ECO and finish
--------------

Run: ``make -o ... -o build/csu_cluster/6_2_route.stamp THREADS=4
ROUTE_THREADS=4 cluster-route`` in the same clone, brought to commit
d463b2b, so that make took the routed database as given and ran the ECO
(with the tree's non-default rules cleared before its route) and the
finishing stage. ECO and finish took 102 minutes on 4 threads.

The ECO repaired 39 slew misses with 26 buffers and 4 resized cells,
setup by 26 resized cells (23 of them Vt swaps) and 12 pin swaps, and
hold with 116 buffers. Repair left one hold endpoint,
``u_partition_3/engine_restore_ready``, at -24.0 ps at FF (RSZ-0064). It
routed 378 nets again, and the router took 6 passes and 89 minutes to
reach no violation::

    Number of violations = 1612, 75, 63, 6, 6, 0

The finishing stage's extraction gave::

    final  slow  setup worst  -7.5 ps  tns -33.4   hold worst +20.2 ps
    final  fast  setup worst +141.7 ps             hold worst -23.9 ps  tns -23.9

The worst setup is on ``cluster_request_ready`` into the request queue's
entry clock gates (R12), and the one hold miss is the endpoint that repair
left. Its path runs from ``engine3_restore_ready`` through one input
buffer to partition 3's pin, whose clock comes through the detoured east
branch. An HB1 delay cell put at that pin in a scratch session on the
routed database gave +7.7 ps of hold at FF with setup there going from
149.2 ps to 77.7 ps at SS; the ECO now does this for each endpoint that
repair leaves (``flow/common/eco_hold.tcl``, 81dad92), which this run
predates.

Sign-off
--------

Run: ``signoff run signoff/csu_cluster.toml -j 5 --out build/signoff/c15``
in the clone, on make's finished database, whole. The clone lies outside
the folder that holds the locked limits, so its lock check did not
compare them (N/A). Items as the run reported them::

    PASS  placement, size, design, structure, grid, equiv, crossings,
          parasitics, corners, macros, bench, power, lvs, coverage, rtl,
          exceptions, constrained, sdc, gatesim, mutants
    OPEN  electrical  slew/func/SS: 9 pins over, worst u_hint_router/_308_/Y 350.9 ps;
                      slew/func/FF: 20 pins over, worst
                      u_spill_arbiter/gen_column[3].u_column/_0974_/A1 327.1 ps
    OPEN  slack       setup/func/SS: -9.1 ps, cluster_request_ready to
                      u_request_queue/gen_entry[1].u_entry_gate/u_icg/ENA,
                      12 of 17,007 endpoints, 51.5 ps in all;
                      hold/func/FF: -22.0 ps, engine3_restore_ready to
                      u_partition_3/engine_restore_ready, 1 of 16,997 endpoints
    FAIL  routing, ir, clocks: only their pending rows, under which nothing
          fails any more
    OPEN  levels      the partition's report in this clone, partition 12's,
                      says FAIL
    ERROR record      no row in runs/signoff.csv (run without --record)
    IR    0.99% VDD, 0.90% VSS against 1.6%
    clock edge at TT, worst 49.6 ps (at most 60); skew 104.7 ps
    drc   passes on 320 of the die's 1,596 windows (the tool's draw), 3 h 3 min
    power 242.0 mW, of which the partitions' 235.9 mW

    SIGNOFF FAIL csu_cluster (not signed off): 22 passed; failed: routing,
    ir, clocks, record; open: slack, electrical, levels

The whole run took 183 minutes on 5 threads, most of it in drc.

The partition supply straps in pieces bring the top's drop from 1.996%
and 2.713% (cluster 14) to 0.99% and 0.90%, as the trials on cluster 14
had read (1.05% and 0.87%). The stray clock registers' own buffers close
the clock edge at TT. The top's routing check passes. The slack misses
are review finding R12 and the one hold endpoint that repair left; the
slew misses are on nets whose estimate, on which the ECO repairs, read
under the limit.

Own layout check
----------------

``make check-layout-partition check-layout-cluster`` in the clone, on
partition 12's and this top's finished databases, gave for the top::

    utilization     75.8% (no bounds written for the top)
    residual skew   partition registers less the top's at SS: +82.4 to
                    +86.3 ps in columns 0 to 2, +121.8 and +122.4 ps in
                    column 3 (limit 25 ps)
    rc              M2 to M6 and the clock wire within 2.9%; M7 C +14.4%
    margins         placement 31.0, clock tree 27.4, global route 13.4 ps
                    mean error (limit 40)

The top's RC fit (``flow/csu_cluster/rc.tcl``) brings M2, M5 and M6 within
3% where cluster 14 was 9.6 to 15.6% off. The partition's registers come
about 85 ps after the top's because the top's partition branch reaches
the pins at about 320 ps, where the top's registers average 514.7 ps and
the partition's own insertion is about 278 ps; the plan's lead of the
partition pins is not met.

Column 3's clock route
----------------------

In the finished database the east branch's net, from its buffer at
(420.1, 138.0) um west of the notch's face, runs north on M7 along
x = 424.6 um to y = 212.6 um over partition 3, east on M6 to
x = 459.2 um and back south to the leaf in the clock-pin gap at
x = 490 um: 214 um of M7 and 138 um of M6 in all. The upper half-spine
above the notch, which the direct path would cross, holds only two M6
straps of each supply there; its horizontal tracks carry the spine's
nets to partition 3's pins.


Not checked
-----------

The IR drop of record for the pieces stays open until a routed top is
signed off; the solver's figures on cluster 14 with the same pieces are
in ``cluster-14-ir-trials.rst``.
