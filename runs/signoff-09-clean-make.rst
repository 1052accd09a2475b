Signoff 09: make signoff at f911205, stopped at the top's global route
======================================================================

Run: a fresh clone of 2aea513 with an empty ``build/``, ``make
partition-views`` (03:35 to 05:05 UTC on 2026-12-23), then ``make -j 2
signoff``, which stopped at 05:37 when the top's global route stage
ended on its hold gate. Stages ran on 11 threads and the partition's
sign-off on 4, as the Makefile fixes them. SRAM paths rest on the
typical-only view, so their figures are estimates.

Commit f911205 was brought into the clone at 04:55, while the partition
was in detailed route; it changes only ``flow/csu_cluster/notch.tcl`` and
the run records, which no partition stage reads, so the run is that of a
clean make at f911205. Its changes against signoff-08: the partition's far
clock gates as ``ICGx4`` and the top's capacitance refit (2aea513), and
logic whose outputs go west out of the repeater lanes (f911205). Trials
ran beside it on 4 to 8 threads.

Partition
---------

.. table:: Partition stages in signoff-09 (ps; SS setup, FF hold)

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Clock tree        +8.4, +1.8          after repair (810 hold buffers);
                                         three spill slot gates changed to
                                         ICGx4
   Global route      +12.1, +10.0        after two rounds; -8.7, -24.3
                                         before repair
   Detailed route    +15.5, +1.1         the flow's extraction
   ================  ==================  ==================================

``signoff run signoff/csu_partition.toml -j 4 --record``, whole, by make::

    SIGNOFF OPEN csu_partition (not signed off): 27 passed; open: clocks

    slack       setup +23.0 ps at SS, hold +7.2 ps at FF
    clocks      port skew 76.0 ps at SS (at most 55.6), 71.4 at TT, 68.0
                at FF: 284 of 2,836 port registers over, worst
                u_spill_buffer/g_slot[3].stored_data[11] at 368.6 ps
                against a mean of 292.6 ps
    power       29.9 mW at TT (estimate)

The verdict is OPEN rather than FAIL because ``signoff/pending`` held a row
for the item. The worst register's clock path takes 86.5 ps from the
ungated leaf's output through the ``ICGx4`` of spill slot 3, against
67.5 ps through the ``ICGx2`` of partition 16, so the stronger gate made the
slot later (``runs/partition-17-gate-drive.rst``).

Own checks: ``check-scan``, ``check-scan-paths-partition``,
``check-reset`` and ``check-reset-netlist`` pass.
``check-layout-partition`` fails on the clock wire's capacitance, +5.8%
(0.1808 estimated against 0.1709 fF/um extracted over 794 nets), as in
partition 16 (+5.4%). Its stage margins pass: placement 32.2 ps, clock tree
27.0 ps, global route 20.6 ps against 40.

Top
---

.. table:: Top stages in signoff-09 (ps; SS setup, FF hold)

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Placement         -0.5 at the         0 logic cells left in the lanes
                     partition pins      but two tag registers
   Clock tree        -3.8, -0.2          after repair
   Global route      -56.1, -33.8        before repair
   Round 1           -13.8, -17.3
   Round 2           -11.6, -41.2        the stage stopped: hold below 0
   ================  ==================  ==================================

The stage was run again in a scratch copy with a hold report after each
round (same figures to the tenth of a ps). Round 2's worst hold path is
``cluster_request_ready`` into ``u_request_queue/stored_count[0]``: its
capturing clock reaches ``clkbuf_leaf_3_core_clk_regs`` 123.3 ps after
``clkbuf_2_1__f_core_clk_regs``, whose net
``clknet_2_1__leaf_core_clk_regs`` carries 120.7 fF for 21 loads. Nine of
those loads are stray clock buffers, which commit 1fa922a hangs on the
leaf's input net at their registers' centroid, up to 144 um from the driver
(``stray_clock_buffer_16`` at x = 7.5 um serves
``u_reset_pipeline/reset_first``). The long wires to them delay every leaf
on that net. The make stopped before detailed routing, so the top has no
sign-off figures from this run.

Not run: the top past global route, its sign-off and own checks, flat
timing.
