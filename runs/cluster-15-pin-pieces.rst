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
input. The ECO and sign-off of this database are recorded below when run.

Not checked
-----------

The IR drop of record for the pieces stays open until a routed top is
signed off; the solver's figures on cluster 14 with the same pieces are
in ``cluster-14-ir-trials.rst``.
