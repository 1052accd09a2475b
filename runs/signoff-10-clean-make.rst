Signoff 10: make signoff at 63459ce, stopped at the top's global route
======================================================================

Run: a fresh clone of 63459ce with an empty ``build/``, ``make
partition-views`` (08:00 to 09:59 UTC on 2026-12-23), then ``make -j 2
signoff``, which stopped at 10:26 when the top's global route stage ended
on its setup floor. Stages ran on 11 threads and the partition's sign-off
on 4, as the Makefile fixes them. SRAM paths rest on the typical-only view,
so their figures are estimates. Its changes against signoff-09: the
partition holds each far gated tree's first buffer beside its gate, and
the top hangs each stray clock buffer beside its leaf (1b7364b); the top's
detailed route would have taken 11 threads (63459ce), which this run did
not reach.

Partition
---------

.. table:: Partition stages in signoff-10 (ps; SS setup, FF hold)

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Clock tree        +14.8, +1.8         after repair; the tree's estimate
                                         gave registers 263.0 to 325.0 at
                                         SS (skew 61.9); three spill slot
                                         buffers and the save input's held
                                         beside their gates (FLW-0315)
   Global route      +6.7, +10.0         after two rounds; -9.9, -23.8
                                         before repair
   Detailed route    +13.4, +4.8         the flow's extraction; the router
                                         ended its 64 passes on one
                                         violation
   ECO               none                FLW-0330: nothing to repair
   ================  ==================  ==================================

The tree's figures after the clock tree stage equal those of trial
partition-18 (registers' maximum 326.3 ps, skew 61.5 ps before repair),
which built the same change from signoff-09's scan database.

``signoff run signoff/csu_partition.toml -j 4 --record``, whole, by make::

    SIGNOFF FAIL csu_partition (not signed off): 25 passed; failed:
    routing; open: clocks

    routing     one M4 spacing marker between
                clknet_0_u_spill_buffer/g_slot[0].slot_clock and the SRAM
                g_bank[1].u_bank/u_ram at 43.459, 68.508 um
    clocks      port skew 60.0 ps at SS (at most 55.6), 59.4 at TT, 58.6
                at FF: 36, 33 and 26 of 2,836 port registers over, worst
                u_spill_buffer/g_slot[2].stored_data[133] at 348.5 ps
                against a mean of 288.4 ps at SS
    slack       setup +23.2 ps at SS, hold +7.5 ps at FF
    power       29.9 mW at TT (estimate)
    size        30,506 cells synthesized, cell area 5,319 um2

Holding the first buffer beside its gate took the port skew from 76.0 ps
(signoff-09) to 60.0 ps, and the registers over the limit from 284 to 36;
the miss is now on spill slot 2, 4.4 ps over at SS.

A scratch timing session (not committed) on partition-21's routed copy,
with its SPEF at SS, traced the hold-check clock path of
``stored_data[133]`` in each slot. Slot 2's gate hangs at the end of the
ungated leaf ``clkbuf_leaf_2_core_clk``'s wire: 29.5 ps of wire and a
92.6 ps edge into its ``ICGx2``, which then takes 46.1 ps, and its leaf
buffer comes 31.8 ps of wire after the tree's second level, whose output
switches at 375.9 ps. Slot 0's gate hangs on a stray buffer beside it
(``stray_clock_buffer_1``) and takes 29.7 ps, and its leaf buffer's output
switches at 308.4 ps. A buffer of its own beside each slot gate is the next change;
it was not made.

The routing marker is the router's last violation. Slot 0's root net runs
from its buffer at (45.7, 75.1) um to a leaf buffer at (43.4, 63.7) um,
whose input pin lies 60 nm east of the SRAM's east edge (43.44 um). The
route descends that edge on M5 at x = 43.50 um and jogs on M4 at y =
68.51 um, and the jog's end, at the tree's doubled width, stands 19 nm
from the SRAM's M4 obstruction. The ECO stage did not route again, since
timing needed no repair. Signoff-09's tree placed no buffer there, and its
routing passed.

Own checks: ``check-scan``, ``check-scan-paths-partition``,
``check-reset`` and ``check-reset-netlist`` pass.
``check-layout-partition`` fails (OPEN on its pending row): the clock
wire's capacitance reads +6.0% (0.1808 estimated against 0.1706 fF/um
extracted, 794 nets), and the placement margin's mean error is 42.8 ps
against 40 (margin 101.0 ps; predicted less extracted, median +106.6 ps).
The clock tree (31.3 ps) and global route (19.6 ps) margins pass.

Top
---

.. table:: Top stages in signoff-10 (ps; SS setup, FF hold)

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Clock tree        +1.8, +11.0         after repair; -151.0, -114.0 on
                                         the tree as built
   Global route      -55.7, -13.9        before repair
   Round 1           +1.4, -12.1
   Round 2           -66.1, -12.1        slew repair put 43 buffers on 31
                                         nets, 12 cells legalized into the
                                         repeater lanes, 14 hold buffers
   Stage end         -96.1, +2.9         two partition pins failing; the
                                         stage stopped (floor -30 ps)
   ================  ==================  ==================================

The worst path at the stage's end, from the stage's path report
(``6_1_grt.paths.json``, SS, global-route parasitics):

.. code-block:: text

   pin                                        cell           arrival  slew   x, y (um)
   u_return_path/gen_column[3].tag[4]/QN      SDFHx1          844.9   362.7  422.0, 114.6
   u_return_path/_2580_/Y                     INVx2           975.5   155.6  423.2, 117.9
   notch_upper_16914980/Y                     BUFx4          1074.0    70.6  400.3, 156.2
   wire18956/Y                                BUFx16f        1202.0    40.2  424.8, 272.3
   u_partition_3/fill_tag[4]                  csu_partition  1247.0   139.2  520.2, 162.3
   required 1150.0 ps, slack -96.1 ps

The tag register of column 3's return path drives 28.0 fF from its
single-strength scan flop at a 362.7 ps edge, over the 320 ps limit, and
the net to partition 3 runs from the notch's upper buffer up to a repair
buffer beside the die's top edge (y = 272.3 um) and back down to the pin,
about 230 um of wire for 120 um between its ends. Trial cluster-27 took the
same stage to -0.5 ps on signoff-09's partition views. Why the route
climbs to the top edge was not traced: the stage's congestion map and the
net's global route were not read.

Trials beside the make
----------------------

partition-20 built the partition with a clock wire C of 0.1713 fF/um (the
mean of signoff-09's and partition 16's extractions) and the held gate
roots, from this run's scan database on 4 threads. Its tree's estimate
gave registers 258.6 to 316.3 ps at SS (skew 57.7 ps) after repair, and its
global route +12.4 ps setup and +10.0 ps hold. It was stopped in detailed
route, at its fifth pass, to free the cores, and gives no routed figure.

partition-21 ran the partition ECO stage of commit e717796, which
routes again every net that the route stage's report names and does so
also where timing needs no repair, then the finishing stage, both on 11
threads, on a copy of this run's ``6_2_route.odb`` and its SPEF (11:31 to
11:39 UTC). The stage logged one violation on one net (FLW-0339), routed
that net again without the tree's non-default rule, and its router ended
at no violation after its second pass. ``signoff run
signoff/csu_partition.toml --only routing,slack,clocks,electrical -j 11``
on the result::

    routing     PASS, 6 of 6 items
    slack       PASS: setup +21.5 ps at SS, hold +7.5 ps at FF
    electrical  PASS, 13 of 13 items
    clocks      OPEN: port skew 60.0 ps at SS, 59.5 at TT (59.4 in the make),
                58.6 at FF

The other items of the partition were not run on it. The change is in the
flow from that commit on; no make has yet run it from a clean checkout.

partition-22 tried the next change for slot 2 on this run's scan database
(11 threads): ``split_stray_sinks`` taking a clock gate as a stray from
15 um from its leaf buffer, against 30 um for a register. It split 60
groups at the clock tree stage, among them the restore output's and two
staging slots' gates, but not spill slots 1 to 3, whose gates lay within
15 um of their leaf buffer when the split runs (21.5 to 23.1 um from it in
the stage's final database, after legalization). Its tree estimate after
repair, registers 263.0 to 325.1 ps and skew 62.1 ps at SS, equals this
run's. It was stopped in global route, and the change was not committed:
the split has to judge the gates where the tree's legalization leaves
them, or hang each slot gate on a buffer of its own regardless of
distance.
