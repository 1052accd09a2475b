Signoff 12: layout mends after the held-restore run
===================================================

Run: a fresh clone of 9961b21 whose ``build/`` held signoff-11's clean
build as the stage cache, ``make partition-views`` (04:58 to 06:05 UTC on
2026-12-24), then ``make -j 2 signoff`` at d6d557b (07:17 to 09:18). Make
redid every stage whose inputs had changed: the partition from its
placement on, and the top from its partition insertion table and placement
on. Synthesis, both floorplans and both power grids are signoff-11's, whose
inputs did not change. Two earlier ``make -j 2 signoff`` runs in the same
clone, at 8fb376c and 1d8ff56, stopped on the top's global-route hold gate
(below), and the third reused their clock-tree database, whose inputs had
not changed. Stages ran on 11 threads, the partition's sign-off on 4 and
the top's on 14. SRAM paths rest on the typical-only view, so their figures
are estimates.

Causes and mends
----------------

**Partition placement margin.** Signoff-11's placement read 95.4 ps of mean
error against 40. 54 of the 200 worst extracted endpoints were
``engine_save_data`` inputs into ``u_save_input/move_data``, each behind
three HB4 hold cells (340 ps at SS) that the tree's hold repair added after
placement, and they read 365 ps worse extracted than placement predicted.
Every input's minimum budget is -25 ps from the reference register, and at
FF the tree's early launch there and late capture at ``move_data[225]``
were 40.6 ps apart (149.4 and 190.0 ps), so each input path needs about
55 ps of hold delay at FF. Placement now repairs the hold of every path
that an input launches, on its ideal latencies with a 40 ps margin (944
cells), and leaves register and SRAM launches to the tree. The clock
latencies are not the cause: signoff-11's placement re-timed with
latencies written from its own routed partition read 98.1 ps of error,
against 97.1 with the committed file from signoff-07, so the file was not
written again.

**Top setup after the ECO.** The ECO's slew buffers followed nets that
placement and global-route repair had already sent out and back. A repair
buffer beside the notch whose only load lay west of the face went into the
repeater lane at its own x (``place12694`` at x = 517 um, driving
``notch_lower_10714725`` at 388 um), and repair's long-wire buffers over
partitions 3 and 7 went to the face at the die's edge (``wire18805`` at
y = 270.8 um for a pin at 162.3 um). In signoff-11, 10 connections ran more
than 100 um further than the straight distance from their first driver
after placement, and 36 after the ECO. Before every top legalization,
each placed repeater more than 5 um outside the box of its own driver and
loads now goes to the box's nearest point, taken in the order of its depth
behind the first driver that is not a repeater. The ECO's slew mend puts
each group's buffer at the point of the group's box nearest the driver, in
place of its centre.

**Top clock edge.** The tree builder left nine registers on branch nets,
among the next level's buffers. The router keeps a clock net with a
register pin off the clock layers, so each such branch ran on M2 and M3,
and ``cluster_request_data[78]``'s (94 um under 15 leaf buffers) gave it
62.9 ps at TT. Each such register now moves to the nearest leaf under its
branch (8 in this run).

**Partition 3's residual skew.** Column 3's one branch buffer fed both
leaves, and its net went round over partitions 3 and 7 (364 um of M5 to
M7), so partition 3's pin came 35 ps after partition 7's. Each of leaves 3
and 7 now has a branch buffer at the notch's west face in its own half of
the spine. With both behind the east delay cell, a trial's global route
still read them 26 and 37 ps late, since each net goes round over its
partition where the fill buses fill the half-spines, so they hang ahead of
the delay cell.

**Top global-route hold gate.** The first two runs stopped there:
``cluster_request_ready``'s paths into the request queue's pointers ended
both rounds at -5.4 ps at FF with 41.6 ps of setup, where repair added
nothing at its 10 ps margin and, in a scratch session, nothing at zero
(RSZ-0064, RSZ-0066). A buffer at each such endpoint (second run) gave
+6.1 to +8.2 ps in the first round, but the second round's reroute left
``stored_count[1]`` at -24.2 ps. That buffer was taken out, and detailed
routing now starts with hold at FF within 10 ps of met, leaving the rest to
the ECO on the extracted wires.

Trials
------

The mends were judged at placement and global route on signoff-11's
floorplan and partition views, in scratch folders, 4 to 6 threads.

.. table:: Trials on signoff-11's inputs (SS setup, FF hold, ps)

   ============  ====================  =========================================
   Trial         Stage                 Result
   ============  ====================  =========================================
   partition-23  partition placement   944 input hold cells; mean error 34.9 ps
                                       against signoff-11's extracted endpoints
                                       (97.1 before)
   cluster-28    top placement to      no connection more than 100 um over its
                 global route          straight distance (10 before); partition
                                       7's fill part 326.2 ps (489.2); stage end
                                       -0.7, +3.6; pins 3 and 7 at 382.0 and
                                       392.4 ps against 355.8 to 361.1
   cluster-29    top tree and global   column 3's buffers ahead of the delay
                 route                 cell: pins 3 and 7 at 367.9 and 350.0 ps
                                       against 358.3 to 361.0; stage end +1.5,
                                       +2.9
   ============  ====================  =========================================

Partition
---------

.. table:: Partition stages in signoff-12 (ps; SS setup, FF hold)

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Placement         +91.3, n/a          944 input hold cells
   Clock tree        +7.7, +5.8          after repair; +4.9, -73.3 on the
                                         tree as built; 212 hold cells
   Global route      +7.2, +10.0         after two rounds; -24.7, -15.1
                                         before repair; 242 hold cells
   Detailed route    +1.4, +5.4          the flow's extraction; 0 router
                                         violations
   ECO               none                FLW-0330: nothing to repair
   ================  ==================  ==================================

``signoff run signoff/csu_partition.toml -j 4 --record``, whole, by make::

    SIGNOFF PASS csu_partition: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

    slack       setup +16.7 ps at SS, hold +5.4 ps at FF
    clocks      port skew 24.8 ps at SS (at most 55.6), 20.9 at TT, 21.1
                at FF; clock edge 38.2 ps at TT
    electrical  no pin over, worst slew 270 ps at SS
    ir          VDD 0.33%, VSS 0.31% (at most 0.4%)
    power       29.6 mW at TT on the workload (estimate)
    mutants     30 of 30, control 18 of 20

Own checks, all run by make on the final netlist:
``check-scan-final-partition``, ``check-scan-paths-partition``,
``check-reset``, ``check-reset-netlist-partition`` and
``check-layout-partition`` pass. The layout check's figures:

``check-layout-partition``::

    margin place    101.0 ps, mean |predicted - margin - extracted| 28.9 ps
                    over 200 endpoints (limit 40); predicted less extracted:
                    median +106.2, mean +106.4 ps
    margin cts      25.0 ps, mean |predicted - margin - extracted| 30.5 ps
    margin grt      -2.0 ps, mean |predicted - margin - extracted| 9.8 ps

Top
---

.. table:: Top stages in signoff-12 (ps; SS setup, FF hold)

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Placement         no miss             214 repeater moves before the two
                                         legalizations; no connection more
                                         than 100 um over its straight
                                         distance (10 in signoff-11)
   Clock tree        -10.5, -9.6         after repair; -72.0, -127.7 on
                                         the tree as built; 8 registers
                                         moved off branch nets
   Global route      -345.7, -20.3       before repair, on the
                                         configuration bits into partition
                                         7
   Round 1, 2        -16.3, -5.4;        repair left cluster_request_ready's
                     +0.6, -5.4          pointers short of hold (RSZ-0064)
   Stage end         -18.3, -5.4         within the -30 and -10 ps floors
   Detailed route    -22.3, -26.5        the flow's extraction; 0 router
                                         violations
   ECO and finish    -45.0, -6.0         123 driver and 67 load buffers,
                                         9 delay cells, 2,269 nets routed
                                         again, 0 violations
   ================  ==================  ==================================

``signoff run signoff/csu_cluster.toml -j 14 --record``, whole, by make::

    SIGNOFF OPEN csu_cluster (not signed off): 25 passed; open: slack,
    clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
    faults, record

    slack       setup -45.0 ps at SS (24 of 17,007 endpoints, 252.2 ps in
                all), u_partition_3/spill_data[25] to column 3's
                stage_data[25]; TT +130.0, FF +207.2; hold +5.1 ps at FF
    clocks      clock edge 49.9 ps at TT (0 of 5,791 pins over); port skew
                55.2 ps at SS, 59.9 ps at TT and 66.5 ps at FF against
                55.6, at u_reset_pipeline/reset_first
    electrical  111 pins over 320 ps at SS, 115 at TT, 114 at FF, worst
                771.2 ps at slew_mend_5019550/A
    ir          VDD 1.27%, VSS 1.25% (at most 1.6%)
    power       244.2 mW at TT on the workload (estimate)
    size        18,496 cells synthesized, 31,764 placed, 242,212 with the
                partitions; drc, lvs, routing and placement pass

The four figures that the mends aimed at, against signoff-11:

.. table:: Figures before and after (ps)

   ===============================  ===========  ===========  =========
   Figure                           Signoff-11   Signoff-12   Limit
   ===============================  ===========  ===========  =========
   Top setup at SS                  -356.8       -45.0        0
   Flat setup at SS                 -356.4       -57.1        0
   Top clock edge at TT             62.9         49.9         60
   Partition 3 residual skew, SS    +37.9        +25.9        25
   Worst residual skew, SS          +37.9        +39.1 (P2)   25
   Partition placement margin       95.4         28.9         40
   ===============================  ===========  ===========  =========

The connections more than 100 um over their straight distance numbered 27
after the ECO (36 in signoff-11). Two are the configuration bits
``config_overflow_limit[17]`` and ``[18]`` into partition 7, which global
route's repair buffered along x = 420 to 489 um after placement had them
straight; the pull keeps each repeater inside its own driver's and loads'
box, which a chain of such repeaters can satisfy while it still runs back.
The worst setup path leaves partition 3's ``spill_data[25]`` pin at
(465, 162) um, takes the ECO's driver buffer beside it, and reaches column
3's merge (an AO222) at the notch's face in the lower half of the spine, at
(420, 116) um, 263 ps later. The stage register stands 95 um further west.
Why placement put partition 3's merge beside partition 7 was not traced.

Own checks of the top: ``check-supply-sources``,
``check-ir-estimate`` (VDD 1.353%, VSS 1.254% against 1.6%),
``check-scan-final-cluster`` (5 chains, 5,791 flops),
``check-scan-paths-cluster`` and ``check-reset-netlist-cluster`` pass.
``check-layout-cluster`` is OPEN on its pending row::

    residual skew   u_partition_0  SS +24.6  FF +37.9 ps
    residual skew   u_partition_1  SS +19.4  FF +33.1 ps
    residual skew   u_partition_2  SS +39.1  FF +51.9 ps
    residual skew   u_partition_3  SS +25.9  FF +51.5 ps
    residual skew   u_partition_4  SS +25.0  FF +38.1 ps
    residual skew   u_partition_5  SS +19.0  FF +32.8 ps
    residual skew   u_partition_6  SS +38.9  FF +51.8 ps
    residual skew   u_partition_7  SS +36.6  FF +60.4 ps
    rc M7           C +9.9% (limit 5%)
    margin place    241.9 ps, cts 67.5 ps, grt 54.0 ps (limit 40)

Partition 3 now lies within 1 ps of partition 7 and of column 2, but the
whole east half came about 15 ps later than the west, so partitions 2, 6
and 7 miss too. At the global route of trial cluster-29 the east pins were
within 10 ps of the west ones; the drift from global route to extraction
was not traced.

``check-flat-sta`` is OPEN on its pending row::

    flat_sta: slow (spef, propagated clocks): setup -57.1 ps TNS -1473.9
    (114 failing), hold +18.1 ps; spine to partition setup -39.7;
    partition to spine setup +11.2; cluster_request_ready setup -57.1
    flat_sta: fast (spef, propagated clocks): setup +173.1 ps, hold +5.0
    ps; spine to partition hold +28.8; partition to spine hold +15.8

FF hold across the hierarchy now passes (-12.0 ps in signoff-11).


Not run or not traced
---------------------

* The build was not made from an empty ``build/``: synthesis, floorplans and
  power grids came from signoff-11's clean build.
* The partition's clock latencies for placement stay those of signoff-07.
* The hold cells that placement now adds were not compared one by one with
  those that the tree's repair added in signoff-11; their count over all
  stages is 1,398 against 1,393.
* The top's port skew at TT and FF on ``u_reset_pipeline/reset_first``,
  new in this run, was not traced.
* Why the east columns' partition pins drifted about 15 ps later than the
  west's between global route and extraction was not traced.
* Why placement put the merge of partition 3's spill data at the face in
  the lower half of the spine was not traced.
* Repeater chains that global route's repair builds can still run back
  while each repeater lies inside its own box (27 connections after the
  ECO); that case was not mended.
* The trials ran on signoff-11's partition views, not this run's.
* The comment beside the repeater pull in ``flow/csu_cluster/notch.tcl``
  gave 8 connections at d6d557b; the count is 10, and the commit that
  corrects it changes nothing else in the flow, so a make at it redoes the
  top from placement with the same inputs otherwise.

Hand-off
--------

``make handoff`` copied each level's views and its two committed mode SDCs,
and its SDC check printed "the SDC files of csu_partition are the committed
ones" and the same for csu_cluster. The manifest names d6d557b "with local
changes", since the partition's ``signoff run --record`` had written
``runs/signoff.csv`` in the clone first.
