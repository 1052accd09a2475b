Signoff 01: make signoff from a clean checkout
==============================================

Run: ``make -j 2 signoff THREADS=10 ROUTE_THREADS=10 SIGNOFF_THREADS=5``
in a fresh clone of commit e961129 with an empty ``build/``, started at
09:06 UTC on 2026-12-21. Corners slow and fast for the flow, every corner
and mode for ``signoff run``. SRAM paths rest on the typical-only view,
so their figures are estimates.

An earlier start at f1e232d stopped at once: make had no rule for the
partition's GDS, which the top's finishing stage needs (fixed in d463b2b).
A second start at d463b2b was stopped during synthesis to take in the
partition's last electrical round at global route (e961129).

Partition
---------

Stage figures from each stage's own report (ps; SS setup, FF hold;
ideal clocks at placement, propagated from the tree on, the flow's
extraction after detailed route):

.. table:: Partition stages in signoff-01

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Placement         +148.3              ideal clocks, 55% utilization
   Clock tree        +7.8, +6.4          after repair; +5.6, -66.4 before
   Global route      +17.6, +10.0        after one round and the
                                         electrical round; -34.6, -23.4
                                         before repair
   Detailed route    +14.6, +2.6         29 passes, 168 min, 0 violations
   ================  ==================  ==================================

The router's counts were::

    Number of violations = 17013, 4619, 3725, 314, 104, 83, 38, 37, 37,
                           4, 4, 2, 2, 2, 2, 1, ..., 1, 0

The pass that held at one violation for 13 passes was an M5 spacing
between the VDD strap and the access wire of ``engine_save_data[208]``.
The route ran beside the cluster-15 ECO and sign-off runs, 9 more threads
on the same 15 cores, so its time is not that of the route alone.

The flow's extraction found one slew miss (333.9 ps at
``u_hint_match/_09004_/A``). The ECO inserted one buffer, routed 2 nets
again, and its router reached no violation.

The finishing stage's extraction gave +14.6 ps at SS and +2.5 ps of hold
at FF. The partition was at GDS and views at 13:03 UTC, 3 hours 57
minutes after the start.

Partition sign-off
------------------

``signoff run signoff/csu_partition.toml -j 5 --record``, whole, on
make's final database; its figures are in ``runs/signoff.csv``::

    SIGNOFF FAIL csu_partition (not signed off): 25 passed; failed: clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

    slack       setup +18.1 ps, hold +6.7 ps (all corners and modes pass)
    clocks      worst register clock edge 42.1 ps at TT (at most 60), skew
                90.8 ps; the item fails only because the pending row
                csu_partition:clocks had nothing left under it
    electrical  5 pins over 320 ps at every corner, worst 333.9 ps at FF at
                u_hint_match/_09004_/A
    ir          0.30% against 0.4%
    drc, lvs, routing, gatesim, bench, mutants, coverage, power: pass
    power       29.5 mW

The 5 slew misses are loads of one net: a BUFx10 at (45, 5) um driving 22
XOR inputs spread over 40 by 33 um, 36 fF of wire. The flow's extraction
read the same 333.9 ps, and the ECO's repair_design, which decides on
estimated wires, left the net as it was. The ECO now buffers the loads of
nets that fail on the extracted wires before repair_design (9f8f399).

The own checks that make signoff runs for the partition::

    check-scan                  PASS
    check-scan-paths-partition  PASS
    check-reset                 PASS
    check-reset-netlist         PASS
    check-layout-partition      OPEN (pending row): insertion 275.6 ps at
                                SS against 250, placement margin error
                                52.8 ps and clock-tree margin error 42.0 ps
                                against 40; global route 15.0 ps, layer RC
                                within 2.6%, SLVT 2.6%, utilization 58.3%

Top
---

The top's stages began at 13:03 beside the partition's sign-off. Its
figures so far (ps, SS setup and FF hold)::

    clock tree     -105.4, -92.2 before repair; +0.3, +7.6 after
    global route   -71.0, -22.4 before repair

The top was in global-route repair when this record was written. The top's
detailed route (146 minutes on 6 threads in cluster 15), ECO (102 minutes
on 4 threads), views and whole sign-off run (183 minutes on 5 threads in
cluster 15) were still ahead, so this run has no verdict for the top
yet.
