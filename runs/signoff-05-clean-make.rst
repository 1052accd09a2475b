Signoff 05: one make signoff from a clean checkout, both levels
===============================================================

Run: a fresh clone of commit e6a360f with an empty ``build/``, one
command, ``make -j 2 signoff THREADS=12 SIGNOFF_THREADS=5``, started at
01:07:46 UTC on 2026-12-22 and ended at 05:01:28 UTC (3 h 54 min) with
make's status 2, since its summary holds failing lines (below). Nothing was pulled
into the clone and nothing was rerun by hand. Corners slow and fast for the
flow, every corner and mode for ``signoff run``. SRAM paths rest on the
typical-only view, so their figures are estimates.

The flow at e6a360f is that of signoff-03 and signoff-04 (commits 7633f4b
and e9fcebf; later commits changed records only). A first clean run of
40df7f1 (the same flow) was stopped in the partition's detailed route and
left nothing to record.

Trials ran beside this run on 3 threads: clusters 18 to 20 in signoff-02's
clone, from 01:21 to 03:33.

Partition
---------

Stage figures from each stage's own report (ps; SS setup, FF hold;
propagated clocks from the tree on, the flow's extraction after detailed
route):

.. table:: Partition stages in signoff-05

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Placement         n/a                 ideal clocks, 55% utilization
   Clock tree        +7.8, +6.4          after repair (798 hold buffers);
                                         +5.6, -66.4 before
   Global route      -3.1, +10.1         after one round and the
                                         electrical round; -30.2, -19.6
                                         before repair
   Detailed route    -10.5, -1.5         21 passes, 33 min on 12 threads,
                                         0 violations
   ECO               +12.4, +5.1         1 Vt swap, 11 hold buffers, 27
                                         nets routed again, router 130 to
                                         0 in 6 passes
   ================  ==================  ==================================

The router's counts were::

    Number of violations = 17070, 4594, 3985, 302, 127, 105, 93, 14, 7,
                           7, 7, 1 (nine passes), 0

The same flow's signoff-02 went 17162, 4626, 3841, 273, ... and ended in 9
passes, and its global route read +18.9 ps and +10.0 ps after repair, so
this build did not repeat signoff-02 from global route on, although the
synthesized netlist, floorplan and tree stage figures agree. The cause was
not looked into. The partition was at GDS at 01:59 and its views at
02:00, 53 minutes after the start.

Partition sign-off
------------------

``signoff run signoff/csu_partition.toml -j 5 --record``, whole, by make
on make's final database, beside the top's build::

    SIGNOFF PASS csu_partition: 27 passed; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record

    slack       setup +25.5 ps at SS (engine_restore_ready to the
                restore output's clock gate), hold +7.3 ps at FF,
                func and shift
    electrical  no pin over; worst slew 269.1 ps at SS
    clocks      clock slew 45.8 ps at TT (at most 60); port skew 40.8 ps
                at SS (at most 55.6)
    ir          0.30% VDD, 0.30% VSS (at most 0.4%)
    power       29.5 mW at TT (an estimate, from the SRAMs' typical-only
                view)
    lock, drc, lvs, routing, gatesim, equiv, bench, mutants (30 of 30,
    17 of 20), coverage (100% lines, 99.3% branches): pass

The lock item compared the locked limits (2 of 2).

The own checks that make signoff ran for the partition::

    check-scan                  PASS
    check-scan-paths-partition  PASS
    check-reset                 PASS
    check-reset-netlist         PASS
    check-layout-partition      OPEN (pending row): placement margin's
                                mean error 47.7 ps against 40 (median
                                error +160.5 ps); clock tree 39.4 ps and
                                global route 17.2 ps pass; insertion from
                                the clock pin 229.7 ps at SS (target
                                250); utilization 58.3%, SLVT 2.6%,
                                layer RC within 3.1%

Top
---

.. table:: Top stages in signoff-05

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Placement         n/a                 ideal clocks, 75% utilization; 386
                                         nets split at the notch
   Clock tree        -1.0, +6.1          after repair (638 hold buffers);
                                         -65.1, -98.6 before
   Global route      -4.8, +3.4          after one round; -68.5, -12.0
                                         before; no overflow (12.11% of
                                         resources)
   Detailed route    -18.2, +2.7         27 passes, 80 min on 12 threads,
                                         0 violations
   ECO               +1.5, +2.7          1 slew-mend buffer, 27 repair
                                         buffers, hold repair, 6 buffers
                                         beside drivers, 82 nets routed
                                         again, router 1334 to 0 in 4
                                         passes (13 min in all)
   ================  ==================  ==================================

The router's counts were::

    Number of violations = 15192, 2613, 1941, 133, 17, 4, 4, 1 (19
                           passes), 0

The top ran from 02:00 (floorplan) to 03:52 (GDS), 112 minutes, beside
the partition's sign-off and the trials.

Top sign-off
------------

``signoff run signoff/csu_cluster.toml -j 5 --record``, whole, by make
on make's final top::

    SIGNOFF FAIL csu_cluster (not signed off): 27 passed; failed: slack;
    open: electrical; not applicable: frozen, antenna, rebuilt, faults,
    record

    slack       FAIL  setup -14.6 ps at SS, cluster_response_error into
                      u_return_path/edge_error, 22 of 17,007 endpoints,
                      -117.4 ps in all; hold +2.7 ps at FF
    electrical  OPEN  9 pins over 320 ps at SS, all loads in column 3's
                      stage on partition 3 and 7 outputs (worst 387.9 ps
                      at _0954_/C2); none at TT or FF
    clocks      PASS  clock slew 59.8 ps at TT (at most 60); port skew
                      49.5 ps at SS on core_clk (at most 55.6)
    ir          PASS  0.99% VDD, 1.00% VSS (at most 1.6%)
    power       PASS  241.9 mW at TT
    drc         PASS  320 of the die's 1,596 windows (the tool's draw)
    lock, lvs, routing, gatesim, equiv, bench, mutants (28 of 30, 19 of
    20), coverage, crossings, sdc, exceptions: pass

The drc item ended 3,168 s (53 min) into the run, on 5 threads.

The failing path enters at ``cluster_response_error``, runs through an
HB4xp67 hold cell, the port buffer and a second HB4xp67 that drives
11.6 fF of wire with a 208 ps edge and 221.5 ps of delay, into an edge
register behind the return path's port clock gate. The flow's extraction
read +1.5 ps at the ECO's end, so signoff reads this path about 16 ps
slower than the flow. The ECO repairs setup by sizing alone, and the
hold cells are barred from sizing outside hold repair, so it could not
move this path.

The own checks that make signoff ran for the top::

    check-supply-sources      PASS
    check-scan-cluster        PASS  5 chains, 5,791 flops
    check-scan-paths-cluster  PASS
    check-layout-cluster      OPEN  utilization 75.8% with no bounds for
                                    the top; M7 capacitance +9.2%;
                                    partition 3's registers 25.4 ps ahead
                                    of the top's at SS (limit 25); the
                                    placement margin's mean error 274.7
                                    ps against 40; the clock tree's (30.3
                                    ps) and global route's (13.4 ps) pass
    check-flat-sta            FAIL  SS setup -26.0 ps (8 endpoints,
                                    u_return_path/stage_valid[27] into
                                    partition 3's record_used[1]), SS hold
                                    -1.7 ps; FF hold -12.6 ps (32
                                    endpoints, partition 0's spill buffer
                                    into column 0's stage_data[208])
    check-ir-estimate         PASS  top 1.354% VDD, 1.255% VSS

``make signoff``'s summary therefore reads::

    csu_partition PASS, check-scan PASS, check-scan-paths-partition PASS,
    check-reset PASS, check-reset-netlist PASS, check-layout-partition
    OPEN, check-supply-sources PASS, csu_cluster FAIL, check-scan-cluster
    PASS, check-scan-paths-cluster PASS, check-layout-cluster OPEN,
    check-flat-sta FAIL, check-ir-estimate PASS

Flat timing reads the partition-to-spine hold paths 15 ps worse than the
partition's fast view does at the top (+2.7 ps there): the flat path from
partition 0's spill buffer runs through its output buffer into a column 0
gate a few microns away. Signoff-04's top, in the same flow, passed flat
timing with +4.8 ps, so both the flat hold and the top's setup at the
west ports moved by 15 to 25 ps between two builds of one flow.

Pictures
--------

``runs/partition-route.png`` and ``runs/cluster-route.png`` are this run's
final databases, drawn afterwards in the clone by their make rules
(``make runs/cluster-route.png runs/partition-route.png``).
``runs/signoff.csv`` is the top's ``--record`` of this run.

Not run
-------

The ECO committed after this run (clusters 18 and 19) and the partition
views with input limits (cluster-20) are not in it. The probe of
partition input slews (cluster-19's record) was not repeated on this
top.
