Signoff 02: make signoff from a clean checkout
==============================================

Run: a fresh clone of commit 051f160 with an empty ``build/``, started at
16:11 UTC on 2026-12-21, in steps of one ``make`` run:

1. ``make -j 1 partition-route partition-views THREADS=14 ROUTE_THREADS=14``;
2. at commit e0de02d, pulled into the clone after step 1:
   ``make -j 2 signoff-partition cluster-route handoff THREADS=10
   ROUTE_THREADS=12 SIGNOFF_THREADS=5``.

The top's sign-off was to follow as ``make signoff -o signoff-partition
SIGNOFF_THREADS=14``, reusing the partition's sign-off of step 2, once the
top was built. The top was not built (see below), so that step did not
run.

``ROUTE_THREADS`` was given in steps 1 and 2, but no rule reads it, so
detailed routing ran on ``THREADS``.

Between 051f160 and e0de02d only the top's inputs changed (the request
queue's RTL, ``flow/csu_cluster/cts.tcl``) and ``signoff/pending``, so make's
content stamps kept every partition stage of step 1. Corners slow and fast
for the flow, every corner and mode for ``signoff run``. SRAM paths rest on
the typical-only view, so their figures are estimates.

Signoff-01, the run before this one, was cut short when its machine was
replaced, with its top in detailed route; its build folder was lost with
it.

Partition
---------

Stage figures from each stage's own report (ps; SS setup, FF hold; ideal
clocks at placement, propagated from the tree on, the flow's extraction
after detailed route):

.. table:: Partition stages in signoff-02

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Placement         +148.3              ideal clocks, 55% utilization
   Clock tree        +7.8, +6.4          after repair; +5.6, -66.4 before
   Global route      +18.9, +10.0        after one round and the
                                         electrical round; -37.7, -19.4
                                         before repair
   Detailed route    +9.6, -0.6          9 passes, 43 min on 14 threads,
                                         0 violations
   ECO               +9.6, +5.3          22 hold buffers, 44 nets routed
                                         again, router 187 to 0 in 14
                                         passes; no slew miss to mend
   ================  ==================  ==================================

The router's counts were::

    Number of violations = 17162, 4626, 3841, 273, 58, 29, 8, 8, 0

The finishing stage's extraction gave +9.6 ps at SS and +5.3 ps of hold at
FF, and a worst slew of 261.7 ps against the 320 ps limit. The partition
was at GDS and views at 17:28 UTC, 77 minutes after the start, on
15 cores with nothing else running. ``runs/partition-route.png`` and
``runs/partition-congestion.png`` are this run's, drawn with their make
rules' commands.

Partition sign-off
------------------

``signoff run signoff/csu_partition.toml -j 5 --record``, whole, on
make's final database, in step 2 beside the top's build (21 minutes)::

    SIGNOFF PASS csu_partition: 26 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, goals, faults, record

    slack       setup +22.7 ps at SS, hold +6.4 ps at FF (func and shift)
    electrical  no pin over the limits; worst slew 261.7 ps at SS
    clocks      clock slew 46.6 ps at TT (at most 60); port skew 43.7 ps
                at SS (at most 55.6)
    ir          0.30% VDD, 0.30% VSS (at most 0.4%)
    power       29.5 mW, 22.5 mW of it in the SRAMs (an estimate, from
                their typical-only view)
    drc, lvs, routing, gatesim, equiv, bench, mutants, coverage: pass

The clone lies beside the project's folder rather than in it, so the run's
lock item found no locked limits to compare (N/A). The locked limits were
then compared by ``signoff run --only lock`` in the same clone, with the
limits in place (PASS, 2 of 2).

The own checks that make signoff ran for the partition::

    check-scan                  PASS
    check-scan-paths-partition  PASS
    check-reset                 PASS
    check-reset-netlist         PASS
    check-layout-partition      OPEN (pending row): placement margin error
                                52.6 ps against 40; clock tree 21.6 ps and
                                global route 22.7 ps pass; insertion from
                                the clock pin 229.8 ps at SS (target 250);
                                utilization 58.3%, SLVT 2.6%, layer RC
                                within 3.6%

The placement margin of 148 ps leaves a mean error of 52.6 ps over the 200
worst endpoints. The best single margin, the median of 134.6 ps, would
leave 51.5 ps, because a tenth of the endpoints differ by under 60.6 ps
and a tenth by over 208.7 ps between placement's ideal-clock estimate and
extraction.

Top
---

Stage figures from each stage's own report (ps; SS setup and FF hold):

.. table:: Top stages in signoff-02

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Placement         -3.5                ideal clocks, 75% utilization
   Clock tree        +0.4, +4.7          after repair; -48.6, -78.6 before;
                                         2,784 hold buffers
   Global route      +1.1, +5.4          after two rounds; +12.8, -16.6
                                         before repair; no overflow
                                         (12.26% of resources)
   ================  ==================  ==================================

The register tree's lag loop stopped after 3 delay buffers at +9.0 ps
against its target of +20 ps (step about 22 ps), and after repair the
estimate read the partition's registers 5.6 ps before the top's at SS.
The worst path from ``cluster_request_ready`` after the tree ends at the
port register's clock gate (+4.0 ps on the estimate), no longer at the
entries' gates.

Stages took 5 minutes (floorplan), 3 (power grid), 6 (placement), 5
(scan chains and clock tree) and 15 (global route) on 10 threads.

While the top routed, three of its own checks that read only earlier
stages ran in the clone, by make with those stages' databases marked as
made (``-o``)::

    check-ir-estimate         PASS  partition 0.055% (VDD and VSS) against
                                    0.4%; top 1.353% VDD and 1.255% VSS
                                    against 1.6%, at 17.0 mW of logic a
                                    partition; the sparse-strap case fails
    check-scan-cluster        PASS  the top's 5 chains, 5,791 flops,
                                    shifted in Icarus; the swapped-SI case
                                    fails
    check-scan-paths-cluster  PASS  37 scan_in and 37 scan_out ports, 5,791
                                    SE pins in phase; the gated case fails

The IR figures are the static estimate on the placed grids, with the
SRAMs' 3 mW each, and are estimates.

Detailed route
--------------

The top's detailed route began at 18:02 on 10 threads. Its counts after
each pass were::

    Number of violations = 16529, 4233, 4024, 1636, 1342, 1279, 1278,
                           1117, 1116, 1031, 822, 749, 740, 667, 659,
                           631, 627, 2979, 1131, 811, 756

Cluster-15's route of the same top (6 threads) stood at 36 after its
seventh pass. Here 1,112 of the 1,116 violations after the eighth pass,
and nearly all later ones, lie within x = 0 to 7 um and y = 113 to 126 um,
the west edge where the 74 scan ports (y = 117.7 to 121.8 um) and the
start of ``cluster_response_data`` (from y = 121.9 um) stand on every
second M4 and M6 track. The global-route database holds 555 cells in
that 6 by 13 um box, 298 of them HB4xp67 hold cells and 92 input buffers.
Across the top, 503 hold cells stand on ``cluster_response_data``'s 256
inputs (up to 3 a port), whose registers in the return path sit behind a
clock gate. From the fifth pass the router ran on about one core, since
the violations lay in one place.

A timing session on the clock-tree database (placement parasitics) shows
why these inputs need hold cells. (That session read the SDC before it
estimated the wires, so the SDC chose its reference register on arrivals
without wires; run signoff-03 gives the figures with the estimate read
first.) At FF the port's input delay is referred
to a register clocked at 312.2 ps, while the return path's edge registers
sit behind its port clock gate and are clocked at 388.2 ps, 76 ps later.
On ``cluster_response_data[45]`` repair put two HB4xp67 (45.5 and 70.2 ps)
into a path that needed about 49 ps, and the path then held with 67.0 ps
to spare.

The clock tree stage put 2,784 hold cells into this top, against 1,615 in
cluster-15 and 2,585 in cluster-14, whose route stood at 2 after 8
passes, so the count alone does not explain the hot spot. Where the cells
stand against those runs' was not compared, since their databases no
longer exist.

The top was in detailed routing, in its 22nd pass (2 h 45 min in, the
later passes about 9 minutes each), when this record was last written, so the run has no verdict for the top. Its ECO, finishing
stage, views, the top's sign-off and the top's remaining own checks
(check-layout-cluster, check-flat-sta) did not run.
