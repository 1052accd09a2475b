Signoff 11: make signoff after the held-restore mends
=====================================================

Run: a fresh clone of 7b9a2d7 with an empty ``build/``, ``make
partition-views`` (23:31 UTC on 2026-12-23 to 00:33 on 2026-12-24), then
``make cluster-route`` at 474d1ff from 00:38, stopped at 01:12 six minutes
into the top's detailed route, and ``make -j 2 signoff`` at 7761c72 in the
same clone from 01:12 to 03:21, which routed the top again from its global
route database and ended with make's status 2, since its summaries hold
failing lines. No stage input changed between the two commits (RTL,
constraints, flow scripts and the partition's clock latencies), so every
stage that make reused is that of a clean make at 7761c72, and the top's
detailed route ran again whole. Stages ran on 11 threads, the partition's
sign-off on 4 and the top's on 14, as the Makefile fixes them. SRAM paths
rest on the typical-only view, so their figures are estimates.

Its changes against signoff-10: the spill channel's pass and the record
credit (fb56778, 7b9a2d7), a minimum input delay of -25 ps on every
partition input (fb56778), the own checks on the final netlists and the
hand-off without ``6_final.sdc`` (8b1c73f).

Partition
---------

.. table:: Partition stages in signoff-11 (ps; SS setup, FF hold)

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Clock tree        +2.5, +7.4          after repair; +0.5, -73.1 on the
                                         tree as built
   Global route      +7.1, +10.0         after two rounds; -32.2, -14.8
                                         before repair
   Detailed route    +3.4, +4.5          the flow's extraction; 0 router
                                         violations
   ECO               none                FLW-0330: nothing to repair
   ================  ==================  ==================================

``signoff run signoff/csu_partition.toml -j 4 --record``, whole, by make::

    SIGNOFF PASS csu_partition: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

    slack       setup +17.6 ps at SS (scan_out[0]), hold +4.5 ps at FF
    clocks      port skew 24.4 ps at SS (at most 55.6), 20.4 at TT, 21.4
                at FF, no register over; clock edge 42.0 ps at TT
    electrical  no pin over, worst slew 259.7 ps at SS
    ir          VDD 0.33%, VSS 0.31% (at most 0.4%)
    power       29.6 mW at TT on the workload (estimate)
    size        30,518 cells synthesized, 34,454 placed, cell area 5,294 um2
    mutants     30 of 30, control 18 of 20

The run in make compared no lock, since the clone has none beside it. The
same databases were signed off beside the make, from the clone, before the
pending row on the port skew was taken out (commit 4ed11c1); that run failed
only on the row, under which nothing failed.

The port skew passes with no change to the clock flow since signoff-10,
where it read 60.0 ps. The netlist and the hold budgets differ from
signoff-10's, and which change moved spill slot 2's gate, the late one there, was not
traced in this build.

Own checks, all run by make on the final netlist: ``check-scan-final-partition``
(4 chains, 5,229 flops, through 341 buffers), ``check-scan-paths-partition``,
``check-reset`` and ``check-reset-netlist-partition`` pass.
``check-layout-partition`` is OPEN on its pending row: the placement
margin's mean error is 95.4 ps against 40 (42.8 ps in signoff-10). The clock
wire's capacitance reads +3.9% (0.1808 against 0.1741 fF/um), every layer
is within 4.0%, the tree margin 37.5 ps and the global route margin 11.9 ps
pass, utilization is 58.3% and SLVT 2.6%.

Top
---

.. table:: Top stages in signoff-11 (ps; SS setup, FF hold)

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Clock tree        +6.9, -11.2         after repair; -85.3, -81.4 on the
                                         tree as built
   Global route      -60.8, -27.8        before repair
   Round 2           +2.5, +10.0
   Stage end         -15.6, +10.0        above the -30 ps floor, so
                                         detailed routing started
   Detailed route    -24.9, -5.6         the flow's extraction; 0 router
                                         violations
   ECO and finish    -356.8, +5.2        117 driver, 74 load and 112
                                         single-load buffers, 1 delay
                                         cell, 487 nets routed again, 0
                                         violations
   ================  ==================  ==================================

``signoff run signoff/csu_cluster.toml -j 14 --record``, whole, by make::

    SIGNOFF FAIL csu_cluster (not signed off): 24 passed; failed: levels;
    open: slack, clocks, electrical

    levels      nothing fails under the pending row csu_cluster:levels,
                which stood for the partition's failing report
    slack       setup -356.8 ps at SS (8 of 17,007 endpoints) and -49.8 ps
                at TT, u_return_path/gen_column[3].data[150] to
                u_partition_7/fill_data[150]; hold +5.2 ps at FF
    electrical  107 pins over 320 ps at SS, 93 at TT, 89 at FF, worst
                838.1 ps at slew_mend_819155/A
    clocks      clock edge 62.9 ps at TT at
                u_request_queue/cluster_request_data[78] (1 of 5,791
                pins); port skew 41.6 ps at SS and 46.5 ps at FF passes
    ir          VDD 1.23%, VSS 1.20% (at most 1.6%)
    power       243.7 mW at TT on the workload (estimate)
    size        18,496 cells synthesized, 30,616 placed, 242,212 with
                the partitions; drc, lvs, routing and placement pass

The worst path after the ECO, from the finishing stage's path report
(``6_final.paths.json``, SS, the flow's extraction):

.. code-block:: text

   pin                                          cell        arrival  slew  x, y (um)
   u_return_path/gen_column[3].data[150]/QN     SDFHx1        650.0  46.5  378.5, 152.7
   place12695/Y                                 BUFx5         693.7  12.0  380.2, 152.7
   slew_driver_2719341/Y                        BUFx6f        730.9  83.2  380.2, 153.5
   slew_mend_1619163/Y                          BUFx4         958.9  47.7  517.1, 152.1
   slew_driver_7319387/Y                        BUFx6f       1032.0  90.6  517.2, 151.3
   notch_lower_10714725/Y                       BUFx4        1385.0  45.4  387.9, 117.0
   slew_mend_6819215/Y                          BUFx4        1681.0  48.9  517.2, 123.8
   u_partition_7/fill_data[150]                 partition    1684.0  49.4  516.9, 113.7
   required 1327.0 ps, slack -356.8 ps

The ECO's slew buffers send the net from column 3's register at x = 380 um
to the partition's edge at x = 517 um, back to the notch's lower buffer at
x = 388 um and out again, three crossings of 130 um. The path read -24.9 ps
on the routed top before the ECO. The ECO's choice of buffer sites was not
changed in this run.

Own checks of the top: ``check-supply-sources``,
``check-scan-final-cluster`` (5 chains, 5,791 flops, through 1,584
buffers), ``check-scan-paths-cluster`` and ``check-reset-netlist-cluster``
pass. ``check-ir-estimate`` passes (VSS 1.255% at the top against 1.6%).
``check-layout-cluster`` is OPEN on its pending row: stage margins of 217.2
ps (placement), 62.3 ps (tree) and 50.6 ps (global route) against 40, and
partition 3's residual skew of +37.9 ps at SS against 25 ps; utilization
75.9% within its bounds, every layer within 2.4%. ``check-flat-sta`` is
OPEN: SS setup -356.4 ps over 69 endpoints spine to partition, FF hold -12.0
ps on one endpoint partition to spine. Spine to partition, where the
partition's inputs now take -25 ps, FF hold reads +35.9 ps.

Hand-off
--------

``make handoff`` copied each level's GDS, netlist, SPEF, LEF, three Liberty
views and its two committed mode SDCs, and its SDC check printed "the SDC
files of csu_partition are the committed ones" and the same for csu_cluster.
The manifest names 7761c72 "with local changes", since the partition's
``signoff run --record`` had written ``runs/signoff.csv`` in the clone
before the hand-off rule ran.

Not run or not traced
---------------------

* The ECO's buffer sites on column 3's fill nets, and the clock edge of
  ``u_request_queue/cluster_request_data[78]``, were not traced.
* The top's whole sign-off was not repeated after the levels row was taken
  out.
* The partition's clock latencies for placement were not written again from
  this build, and the placement margin's miss was not traced to them.
