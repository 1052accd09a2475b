Cluster 11: notch buffers beside the pins, hint stage and bump rows
===================================================================

Run: ``openroad`` on ``flow/csu_cluster/floorplan.tcl``, ``pdn.tcl``,
``partition_insertion.tcl``, ``place.tcl``, ``scan_stitch.tcl``, ``cts.tcl``
and ``grt.tcl`` with ``NUM_CORES=4``, on the netlist of cluster 10 (18,503
cells) and on partition views written one corner a session from the
clock-tree database of the partition's rebuild (``5_2_cts.odb``, insertion
236.2 ps at SS and 162.2 ps at FF, placement estimates). Timing is at SS
with 5% OCV and 30 ps of setup uncertainty, hold at FF with 8 ps, with the
flow's per-layer RC. The IR estimate is ``tools/ir_estimate.py`` as
``make check-ir-estimate`` runs it, on the placed top and the partition's
placed database.

Cause
-----

Cluster 10 split each net with loads in both partitions 3 and 7 at the
notch, but put the two buffers up to 40 um west of the face, so a fill bit
of column 3 runs from its register at the face back west to its buffer and
then about 100 um east to the fill pins. The half-spines beside the notch
are hard blockages, so no buffer can stand beside those pins. The hint tag
registers fan out to all eight partitions, and their wire length is the
same anywhere between the outer columns, so the placer pulls them to their
input stage at the notch, about 420 um from the pins of partitions 0 and 4.

The top's part of a partition's input budget is the latest arrival at its
pins at SS, counted from the mean clock arrival at the top's registers (0
on ideal clocks). It may be 205 ps for fill and 275 ps for hints, the
partition's input delays less the 25 ps of skew between the levels.
Placement, the tree and global route now report it for every partition,
with the worst path from ``cluster_request_ready``.

Buffers beside the pins
-----------------------

The trial opened two gaps in each half-spine beside the notch, found from
the abstract's pins: hint, configuration, reset and clock (58.6 to 71.6 um
from the partition's west edge) and fill (85.7 to 104.0 um), as soft
blockages with a tap in each inner row. Each split buffer stood at the mean
x of the pins it drives, in the gap of its own half-spine (386 nets, 775
cells east of the face). A second placement also moved each register that
drives hint pins in three or more columns, with the inverter behind its QN,
to the middle of its loads, removed the buffers that timing-driven
placement had left on those nets (96 registers, 298 buffers), and repaired
with slews under half the library limit and a repeater at least every
150 um. The table gives the worst excess over the top's part at placement.
Cluster 10's review found fill up to +117 ps and hint up to +61 ps on
partitions 3 and 7, on older views and wire estimates.

.. table:: Excess over the top's part of the input budgets at placement (ps)

   =========  ==========  ==========  ==========  ==========  ==========  ==========
   Partition  Fill,       Fill,       Fill,       Hint,       Hint,       Hint,
              first       second      kept        first       second      kept
   =========  ==========  ==========  ==========  ==========  ==========  ==========
   0          -11.2       -11.7       +2.9        +208.9      +91.7       +100.2
   1          +95.6       +99.7       +98.6       +119.4      -44.8       +29.3
   2          +30.3       +30.3       +51.5       -46.8       -46.8       -11.4
   3          +113.8      +104.6      +54.7       +50.1       +105.8      +134.3
   4          +13.9       -14.4       -16.4       +214.9      +93.5       +106.0
   5          +61.5       +61.5       +61.7       +125.2      -43.0       +32.0
   6          +50.7       +42.5       +62.1       -46.5       -52.4       -5.4
   7          +110.5      +100.7      +51.9       +47.5       +111.1      +134.1
   =========  ==========  ==========  ==========  ==========  ==========  ==========

The columns marked kept are the flow as it now stands (see below): cluster
10's split, west of the face, with the hint registers moved.

Moving the hint registers brought the hint tags of columns 1 and 2 within
their part. Those of columns 0 and 3 still miss, since the tag bus runs
about 210 um each way from the middle, and the worst of partitions 0 and 4
is now ``hint_valid``, whose per-partition registers were not moved. The
buffers beside the pins did not help fill, which missed by about 100 ps on
columns 1 and 3 with them and by 55 ps on column 3 with cluster 10's split. Those chains are built for the slack that
the partition's view gives, not for the budget. ``u_partition_3/fill_tag[3]``
arrives at 309.6 ps with 136.0 ps of slack, because the view's setup time at
that pin is -242.4 ps, so repair never shortens it::

     2    7.3   99.0   95.7   95.7 ^ u_return_path/gen_column[3].tag[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2   26.8   35.9   28.5  202.0 v wire15952/Y (BUFx6f_ASAP7_75t_L)
               131.8   42.1  244.0 v notch_upper_38515052/A (BUFx4_ASAP7_75t_L)
     1    4.1   25.8   64.8  308.9 v notch_upper_38515052/Y (BUFx4_ASAP7_75t_L)
                25.9    0.7  309.6 v u_partition_3/fill_tag[3] (csu_partition)

A ``set_max_delay -ignore_clock_latency 205`` to the fill pins, tried in a
scratch session, takes the view's setup time in as well (required -86.4 ps
at ``fill_beat[0]``), so it cannot hold the budget either. After the tree
the excesses grew by up to 77 ps, because the column and hint registers sit
at the late end of the spine's tree (arrivals 504.2 to 602.6 ps at SS,
mean 560.0 ps).

Global route then did not converge. Both placements with buffers in the
gaps took about a minute for each early extra iteration, against 20 s in
cluster 10, and the second had not converged after 20 extra iterations
(30 min, the last ones 3.5 min each) when it was stopped. The second
placement's repair had put 509 buffers over the hard blockages, which were
moved to the face, but the first placement, without that repair, kept the
same pace to its tenth iteration. The gaps and the split buffers beside the
pins are therefore out of the flow again. The flow keeps cluster 10's
split, the hint registers' move, the budget reports, and plain
``repair_design``. Its placement (13 min 18 s) leaves fill up to +98.6 ps
and hint up to +134.3 ps over the top's part, with setup at -4.6 ps on the
``engine*_restore_ready`` ports as before, so design review L1 stays
open.

Clock tree
----------

``cts.tcl`` now holds the tree to 72 ps at SS with ``limit_clock_slew``, as
the partition's does. On the second placement four delay buffers brought
the register lag within 1.2 ps of the partition's insertion at SS, but FF
follows 22.2 ps short (cluster 08: 3.6 ps)::

    register lag error after 4 delay buffers: slow +1.1 fast -19.5 ps
    tree         slow   setup worst   -124.6 tns     -810.6  hold worst    -78.1 tns   -23109.5
    repaired     slow   setup worst     -1.9 tns       -1.9  hold worst     25.1 tns        0.0
    repaired     fast   setup worst    196.1 tns        0.0  hold worst     10.7 tns        0.0

The earlier run of this stage had -42.4 ps of setup into column 3's spill
stage with a slew of 402 ps. Here no spill path is among the worst, and the
largest slew at the stage's merge inputs is 258 ps against 320 ps::

    u_spill_arbiter/gen_column[3].u_column/_0811_/A1  320.00  257.98   62.02 (MET)

The path of review finding R12,
``cluster_request_ready`` to ``gen_entry[1].u_entry_gate/u_icg/ENA``, is at
+9.4 ps after the tree on the second placement and +3.9 ps on the first.
On ideal clocks at placement the worst path from the port ends at a request
register (+67.1 ps).

Power
-----

With bumps on the square lattices of cluster 10, the estimate gave 2.29% on
VDD and 2.23% on VSS (partitions at 17.02 mW of logic each), worst at the
die's corners (x 555, y 270 and x 9, y 7 um), because the taller die leaves
the outer rows of a rail 25 to 51 um from its edges. VSS on the VDD rows
(x = 50 + 50i, y = 25 + 50j) left VSS at 2.27%. The bumps now stand in rows
50 um apart, symmetric about the die's middle (y = 12.97 to 262.97 um), so a
row of each rail lies over both SRAM bands. The rails alternate every 25 um
along a row and swap order from row to row, so each rail keeps a 50 um pitch
and has a bump within 25 um of every die edge. The rows also clear the
notch, so no bump beside it is lost.

.. table:: Static IR estimate of the top by bump layout

   ==========================================  =========  =========  ======
   Bumps                                       VDD        VSS        Points
   ==========================================  =========  =========  ======
   Square lattices, VSS offset in both axes    2.293%     2.225%     71, 71
   VSS moved to the VDD rows                   2.293%     2.267%     71, 71
   Shared rows, rails 25 um apart              1.691%     1.489%     90, 90
   Shared rows, order swapped row to row       1.356%     1.257%     87, 90
   ==========================================  =========  =========  ======

The last layout is in ``pdn.tcl``, and ``signoff/csu_cluster.toml`` carries
its points, which equal those that the stage's bump section writes on this
grid::

    PASS VDD: 9.490 mV, 1.356% of 0.700 V against 1.6% (mesh solved in 897 iterations, partitions at 17.02 mW logic)
    PASS VSS: 8.799 mV, 1.257% of 0.700 V against 1.6% (mesh solved in 926 iterations, partitions at 17.02 mW logic)

With the partition's clock-tree database (24.24 mW a partition) the same
layouts gave 2.55% and 2.48% before and 1.45% and 1.36% after.

Stage figures
-------------

The table gives each stage of the second placement's run and its wall time.

.. table:: Top stages of cluster 11, second placement

   ===============  ========  ========  =========  ========================  ===========
   Stage            WNS (ps)  TNS (ps)  Hold (ps)  Overflow                  Wall time
   ===============  ========  ========  =========  ========================  ===========
   Placement        -4.6      -38.1     n/a        n/a                       15 min 42 s
   Scan chains      n/a       n/a       n/a        n/a                       8 s
   Clock tree       -1.9      -1.9      +10.7      n/a                       11 min 7 s
   Global route     n/a       n/a       n/a        not converged, stopped    29 min 44 s
   ===============  ========  ========  =========  ========================  ===========

The placement's worst paths are the eight ``engine*_restore_ready`` ports
into their partitions, one port buffer each (-4.6 ps).

Not checked
-----------

Every figure rests on the partition's clock-tree views and on placement
estimates, not on the routed partition. No global route of this run
converged, so there is no routed top: detailed route, the ECO, finishing,
the top's views and ``runs/cluster-route.png`` did not run, and the ECO's
changes, taken from the partition's, are untested on the top. The
partition had no GDS yet. The flow as it now stands, with cluster 10's split
and the hint registers' move, was not taken past placement, so whether its
global route converges on these views is not known. A timed budget
for the partition pins, such as a budget view of the partition for the
top's repair, was not tried.
