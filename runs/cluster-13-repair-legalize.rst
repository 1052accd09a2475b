Cluster 13: repair legalized by the stage, on the routed partition's views
==========================================================================

Run: ``openroad`` on ``flow/csu_cluster/partition_insertion.tcl``,
``floorplan.tcl``, ``pdn.tcl``, ``place.tcl``, ``scan_stitch.tcl``,
``cts.tcl``, ``grt.tcl``, ``route.tcl``, ``eco.tcl`` and ``finish.tcl`` of
commit 2d8391d, then ``abstract.tcl`` once a corner, all with
``NUM_CORES=4`` (detailed route on its own four threads), in
``build/h-cluster3``. The partition is partition 10 routed without ECO: its
views were written one corner a session from its ``6_final.odb``, and its
insertion was measured on that database with its extracted SPEF (230.2 ps
at SS, 160.6 ps at FF, against 222.9 and 153.2 ps on the clock-tree
database that cluster 12 used). The top's synthesized netlist is that of
cluster 12, which equals the one make builds from this commit (18,503
cells). The stages were run by hand with make's settings, so make never
touched the partition's build.

Repair at global route
----------------------

With global-route parasitics, every repair command routes the nets that it
changes as it goes. While the router must remove overflow, an update that
leaves overflow runs the router's rip-up rounds and then its own
legalization at the default reach. A long-wire buffer that repair puts
over a partition or over a hard blockage beside the notch has no layer
below M6 for its pins, so the overflow it causes cannot go, every later
update repeats the rounds, and the closing legalization cannot move the
buffer out. That is what cluster 12
met: 50 minutes in ``repair_design`` on one thread, then a legalization
that was not the stage's own (the stage asks for 2,777 sites and 222 rows)::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0035]  u_spill_arbiter/gen_column\[3\].u_column/wire18954
    [ERROR DPL-0036] Detailed placement failed.

The stage did move cells off the blockages, but only after all three
repairs. Repair now runs with congestion allowed. After ``repair_design``
and again after setup and hold repair, the stage moves cells off the
blockages and legalizes with a reach of 150 by 60 um, and the incremental
route that closes the round removes the overflow as before. On cluster 12's
own clock-tree database the stage then finished both rounds in 25 min 32 s
with the route (11 min 2 s), with no legalization failure::

    [INFO FLW-0423] 3 cells moved off the spine beside the notch
    max displacement           47.0 u
    round 2      slow   setup worst     -7.0 tns       -7.0  hold worst     34.9 tns        0.0
    round 2      fast   setup worst    196.2 tns        0.0  hold worst     -8.4 tns       -8.4

That trial stopped at the stage's gate on 8.4 ps of hold at
``u_partition_7/engine_restore_ready``, which hold repair left
(``RSZ-0064``). It read cluster 12's database with the routed partition's
views, so its tree was balanced to another insertion. Why repair stopped
short on that pin was not traced.

Setup after the clock tree
--------------------------

Cluster 12's -75.9 ps at SS was ``cluster_response_data[103]`` into
``u_return_path/edge_data[103]``. The input delay counts from the register
nearest the mean arrival, ``u_request_queue/gen_entry[6].payload[96]``,
clocked at 548.0 ps late, while the capturing register was clocked at
513.5 ps early, so 34.5 ps of the loss is the 5% OCV on a tree that an input
delay shares with nothing. The rest is three HB4xp67 hold cells that took
417.5 ps at SS::

    600.0 1148.0 v input external delay
    137.6 1294.1 v hold18924/Y (HB4xp67_ASAP7_75t_R)
    162.0 1457.0 v hold15955/Y (HB4xp67_ASAP7_75t_R)
     46.3 1504.5 v input54/Y (BUFx2_ASAP7_75t_L)
    117.9 1623.3 v hold15956/Y (HB4xp67_ASAP7_75t_R)
                  -50.5   slack (VIOLATED)

The slack above was read again in a separate session on the routed
partition's views, which gives -50.5 ps against -75.9 ps in the stage. The
last setup repair of the stage had found no violation
(``RSZ-0098``), and only legalization followed. It moved cells by up to
14.2 um, and 724 of the 3,102 hold cells stand within 20 um of the west
edge, where these cells zigzag between x = 1.5 and 13.1 um. An HB4xp67 at
SS takes 79 ps into 0.7 fF but 162 ps into 4.0 fF, so the spread alone
turned a met path into a miss. The partitions were not involved: their
pins lagged the planned insertion by -6.4 ps at SS and -24.2 ps at FF, and
no partition pin was among the worst paths. The stage now legalizes the
hold cells and repairs setup once more, without removing buffers, before
its final legalization. In cluster 13 that repair took the legalized tree
from -6.5 ps to -0.8 ps, and the stage ended at -0.1 ps. This tree needed
1,707 hold cells rather than 3,102, so the legalization cost less than in
cluster 12.

Column 3's partition clock
--------------------------

At global route the partition pins of column 3 are clocked 45.5 to 60.7 ps
after those of columns 0 and 1 at SS, where the tree stage had them within
1.5 ps on placement estimates::

    u_partition_0/core_clk                            slow  308.7  fast  213.0
    u_partition_3/core_clk                            slow  369.4  fast  262.9
    u_partition_7/core_clk                            slow  354.2  fast  249.0

The branch buffer of the east half stands 6 um west of the notch's face,
and its net reaches the leaf buffers of partitions 3 and 7 through the
half-spines beside the notch, whose M4 to M6 tracks carry column 3's buses.
The router sent it out over partitions 2, 3, 6 and 7 on M6 instead (guides
from y = 55.9 to 221.7 um, about 660 um of guide against 266 um for the
west branch), so the net carries 94.3 fF against 44.6 fF, and the leaf
buffer of partition 3 takes 129.8 ps against 59.3 ps at partition 0. The
two worst setup paths after repair, from ``u_partition_3/spill_data[55]``
and ``[54]`` into column 3's spill stage, start from that late clock. The
flow does not yet balance the partition tree on routed wires, so this is
left open.

Results
-------

The table compares the stages of cluster 12 and cluster 13 (setup at SS
with 5% OCV and 30 ps of uncertainty, hold at FF with 8 ps, standard cells
without taps and partitions). Cluster 12 ran on the partition's clock-tree
views and cluster 13 on its routed views, so the two differ in their views
as well as in the flow.

.. table:: Top stages of clusters 12 and 13

   ========================  ==================  ====================
   Stage                     Cluster 12          Cluster 13
   ========================  ==================  ====================
   Placement, wall time      17 min 43 s         16 min 0 s
   Placement, WNS            +2.4 ps             -3.3 ps (TNS -24.3)
   Placement, cells          26,621              26,727
   Clock tree, wall time     11 min 31 s         12 min 6 s
   Clock tree, WNS           -75.9 ps (-487.3)   -0.1 ps (-0.1)
   Clock tree, hold FF       +7.9 ps             +7.4 ps
   Clock tree, hold cells    3,102               1,707
   Clock tree, cells         30,416              29,892
   Lag error, SS and FF      -6.4, -24.2 ps      -5.3, -25.6 ps
   Global route, wall time   14 min 22 s         22 min 17 s
   Extra iterations          15                  19
   Overflow, M2 to M7 usage  0, 12.22%           0, 12.36%
   Routed, WNS               -55.8 ps (-117.6)   -36.3 ps (-70.7)
   Routed, hold FF           -78.3 ps (-17,782)  -11.0 ps (-290.4)
   Repair                    stopped (DPL-0036)  1 round
   Repaired, WNS             n/a                 -13.6 ps (-28.8)
   Repaired, hold FF         n/a                 +0.2 ps
   Repaired, cells           n/a                 30,226
   Stage wall time           about 65 min        34 min 0 s
   ========================  ==================  ====================

Placement's misses are the eight ``engine*_restore_ready`` inputs, one port
buffer each, as in cluster 11. After global route the worst path of
review finding R12, ``cluster_request_ready`` to
``gen_entry[5].u_entry_gate/u_icg/ENA``, is at -1.8 ps. The partitions' fill
inputs still exceed the top's part of their budget by 93.3 to 299.6 ps and
the hint inputs by 88.0 to 274.1 ps (design review L1). One slew miss
remains after repair, 492.1 ps against 320 ps at
``u_spill_arbiter/gen_column[3].u_column/_1000_/B1``. Its net is driven by
partition 7's ``spill_data[19]`` pin at x = 460.8 um, beside the notch, and
runs 68 um west to the merge gate, and repair put no buffer on it::

    repaired     slow   setup worst    -13.6 tns      -28.8  hold worst     31.9 tns        0.0
    repaired     fast   setup worst    191.3 tns        0.0  hold worst      0.2 tns        0.0
    u_spill_arbiter/gen_column[3].u_column/_1000_/B1  320.00  492.08 -172.08 (VIOLATED)

The clock trees were built to 60 ps at SS, as the common flow procedures have set them
since commit 058bc2e. Cluster 12 ran the flow of commit 7245248, where the
limit was 72 ps. The core_clk registers spread over 124.4 ps at SS after the
tree stage (483.9 to 608.3 ps), against 83.8 ps in cluster 12.

Detailed route
--------------

``route.tcl`` started from the repaired global route on four threads. Its
first pass took 57 min and its second 83 min, and the violations fell from
15,664 to 2,824, most of them end-of-line keep-outs on M2::

    [INFO DRT-0199]   Number of violations = 15664.
    [INFO DRT-0199]   Number of violations = 2824.
    eolKeepOut           0    873      0    230      0    190      0     39      0     15      0

The router was in its third pass when this record was written, so the
routed figures, the ECO, finishing, the GDS and the views of this run are
not in it.

Not checked
-----------

The routed top, its extracted timing, its DRC count, the ECO stage, antennas,
fill, the GDS merge with the partition's layout, the top's views and
``runs/cluster-route.png`` are not in this record. Whether the late clock of
column 3's partitions stays after routing was not seen on extracted wires,
and no fix for it was tried. The stage margins and the layer RC check of
the top were not run. ``make cluster-final`` was not used: with
``CLUSTER=build/h-cluster3`` it would still rebuild the partition in
``build/csu_partition`` (its views, database and GDS are prerequisites of the
top's rules), and the floorplan, power grid and placement rules of the
Makefile write to ``build/csu_cluster`` whatever ``CLUSTER`` says.
