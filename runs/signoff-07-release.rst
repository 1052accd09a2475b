Signoff 07: release 1.0, one make signoff from a clean checkout
================================================================

Run: a fresh clone of commit 679f67e with an empty ``build/``, one
command, ``make -j 2 signoff``, started at 15:58 UTC on 2026-12-22 and
ended at 20:21 UTC (4 h 23 min) with make's status 2, since its summary holds failing lines. Stages ran on 11 threads, the partition's sign-off
on 4 and the top's on 14, as the Makefile fixes them. Nothing was pulled
into the clone and nothing was rerun outside make. Corners slow and fast for the
flow, every corner and mode for ``signoff run``. SRAM paths rest on the
typical-only view, so their figures are estimates. After make, ``signoff
run signoff/NAME.toml --release`` ran at both levels on the same databases.

The flow at 679f67e is cluster-21's (repeater lanes, the clock leaf step
and the ECO's 15 ps setup margin) on a partition built afresh. The
clone found no locked limits to compare against until 17:33, when they were
linked beside it, so the partition's sign-off by make compared no lock
(N/A); its ``--release`` run and the top's runs compared them and passed.

Trials ran beside this run: the stage repeats of run repeat-01 and the
partition trial of run partition-15. One trial's detailed route was killed
by the kernel for memory at 19:09 (three routes and the top's ECO at once);
this run's processes were not touched.

Partition
---------

Stage figures from each stage's own report (ps; SS setup, FF hold;
propagated clocks from the tree on, the flow's extraction after detailed
route):

.. table:: Partition stages in signoff-07

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Clock tree        +7.8, +6.4          after repair (798 hold buffers);
                                         +5.6, -66.4 before
   Global route      +18.9, +10.0        after repair
   Detailed route    +9.6, -0.6          0 violations, 37 min
   ECO               +9.6, +5.3          22 hold buffers, router 187 to 0
   ================  ==================  ==================================

The router went 17162, 4626, 3841, 273, 58, ... to 0, as signoff-02's did
at the same thread count, and global route read the same +18.9 and +10.0
ps: this partition repeats signoff-02's, while signoff-05 (12 threads) did
not. The partition was at GDS and views at 16:59, 61 minutes after the
start.

``signoff run signoff/csu_partition.toml -j 4 --record``, whole, by make::

    SIGNOFF PASS csu_partition: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

    slack       setup +22.7 ps at SS, hold +6.4 ps at FF, func and shift
    clocks      clock slew 46.6 ps at TT (at most 60); port skew 43.7 ps
    ir          0.30% (at most 0.4%)
    power       29.5 mW at TT (an estimate, from the SRAMs' typical-only
                view)
    size        30,506 cells synthesized, 34,382 placed, 5,290.7 um2 of
                cells, utilization 58.3%, 346 mm of wire

``signoff run signoff/csu_partition.toml --release -j 4``::

    SIGNOFF PASS csu_partition: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

Own checks: check-scan, check-scan-paths-partition, check-reset and
check-reset-netlist pass; check-layout-partition is open on the placement
margin alone (52.6 ps against 40; ``signoff/pending``).

Top
---

.. table:: Top stages in signoff-07

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Placement         n/a                 330 nets split at the notch, 35
                                         cells in the repeater lanes
   Clock tree        +2.5, +0.4          after repair; -84.8, -79.0
                                         before; no leaf over 45 ps;
                                         register lag +30.2 ps at SS after
                                         5 delay buffers
   Global route      -1.6, +7.8          after repair, no overflow
   Detailed route    -24.6, -12.5        0 violations
   ECO               -28.1, +4.9         89 buffers beside slow drivers,
                                         40 at slow loads, 177 hold buffers,
                                         764 nets routed again, router
                                         5458 to 0 in 4 passes
   ================  ==================  ==================================

From placement to the ECO the top repeated cluster-21's figures, built on
signoff-02's partition, to the tenth of a ps.

``signoff run signoff/csu_cluster.toml -j 14 --record``, whole, by make::

    SIGNOFF FAIL csu_cluster (not signed off): 24 passed; failed:
    placement, ir, clocks; open: slack, electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

    slack       setup -28.1 ps at SS, u_config_sync/config_overflow_limit[19]
                into u_partition_7/config_overflow_limit[4], 6 endpoints;
                hold +5.2 ps at FF; shift passes
    electrical  28 pins over 320 ps at SS (19 at TT, 18 at FF), worst
                741.0 ps at slew_mend_3719620/A
    clocks      every item passes (TT clock slew 56.7 ps, 0 of 5,791 pins
                over; port skew 31.8 ps at SS); the check fails only
                because signoff/pending still held a row for it
    placement   taps: FILLER_562_10254 at (553.716, 152.01) is 30.888 um
                from a tap (at most 30)
    ir          VDD 1.80% (at most 1.6) at stray_clock_buffer_18
                (206.01, 113.94); VSS 0.87%
    drc         pass on 320 of 1,596 windows; lvs, routing, gatesim,
                equiv, bench, mutants, coverage, lock, levels, goals: pass
    power       242.1 mW at TT (an estimate)
    size        18,496 cells synthesized, 31,035 placed, 4,786.2 um2 of
                cells, utilization 75.9%, 770 mm of wire; 306,091 cells
                with the eight partitions

``signoff run signoff/csu_cluster.toml --release -j 8`` on the same
databases::

    SIGNOFF FAIL csu_cluster (not signed off): 25 passed; failed:
    placement, ir, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, faults

The release bars allow no open item, so slack and electrical fail there,
and clocks fails on the same stale pending row.

Own checks: check-supply-sources, check-scan-cluster and
check-scan-paths-cluster pass; check-layout-cluster is open (no
utilization bounds at 679f67e, M7 capacitance +31.7%, placement margin
245.1 ps); check-flat-sta is open: SS setup -35.2 ps (the configuration
path into partition 6), FF hold -10.0 ps partition to spine and -5.9 ps
spine to partition, where the top's sign-off on the partition's fast view
read +5.2 ps; check-ir-estimate passes (1.36% VDD, 1.26% VSS, vectorless,
against signoff's 1.80% VDD with its activity).

The worst setup path (``build/signoff/csu_cluster/timing/func/SS/setup.rpt``,
abridged)::

    u_config_sync/config_overflow_limit[19]$_SDFF_PN1_/CLK      0.6774
    .../QN (SDFHx1_ASAP7_75t_L)                         0.0780  0.7554
    u_config_sync/_042_/Y (INVx4_ASAP7_75t_R)           0.0396  0.7950
    place14188/Y (BUFx6f_ASAP7_75t_L)                   0.1142  0.9092
    place14187/Y (BUFx5_ASAP7_75t_L)                    0.1208  1.0300
    notch_lower_32815168/Y (BUFx4_ASAP7_75t_L)          0.0950  1.3324
    u_partition_7/config_overflow_limit[4] (csu_partition)      1.3678
    u_partition_7/core_clk, next edge                           1.4714
    clock uncertainty                                  -0.0300  1.4414
    library setup time (the partition's view)          -0.1018  1.3396
    slack (VIOLATED)                                           -0.0281

Diagnosis, from the reports only (no fix was run):

* Slew: 19 of the 28 pins are inputs of the ECO's slew-mend buffers. The
  ECO puts them at the far loads of the notch's split nets and long spine
  nets, so the slow edge moves from the partition pin to the buffer's
  input. The lanes cut signoff-06's 127 pins to 28; the rest needs a
  repeater midway, in the lane, rather than at the load.
* Setup: the configuration bus reaches partition 7 through the notch's
  split buffer with 100 ps of the partition's own setup at the pin. The
  bus is held while its request is synchronized (specification, section
  6), but no multicycle is written, since that needs a proof first.
* IR: the drop peaks in the spine's lowest row above partition 5, which
  signoff-05 passed at 0.99% on the same grid; not looked into.
* Taps: one filler above the notch's top edge at the east strip.
* Class 3's cause was read on this run's tree database: the return path's
  port gate (``u_return_path/u_port_gate``, at x = 48.7 um) takes its
  clock from a leaf at x = 219 um through a 170 um wire and one repair
  buffer, with a 178 ps edge at SS, and at the tree stage, before repair,
  the west edge registers missed hold by up to 93.7 ps at SS.
