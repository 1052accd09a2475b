Signoff 08: make signoff at 480cdad, both levels
================================================

Run: a fresh clone of 2f1a203 with an empty ``build/``, ``make
partition-views`` (21:31 to 22:50 UTC on 2026-12-22), then ``make -j 2
signoff`` from 22:50. Stages ran on 11 threads, the partition's sign-off
on 4 and the top's on 14, as the Makefile fixes them. Corners slow and
fast for the flow, every corner and mode for ``signoff run``. SRAM paths
rest on the typical-only view, so their figures are estimates.

Commits were brought into the clone while make ran, each before any stage
that reads the files it changes: 5fa96fd before ``make signoff`` started
(the top's floorplan taps, its grid halo and the ECO's halfway mends), and
480cdad shortly after 00:10, while the top was in detailed route, which puts the
ECO's mends back as at 2f1a203. The partition's files are the same at all
three commits, and every top stage that ran before then reads only files
that are the same at 480cdad. The run is therefore that of a clean make at
480cdad. It is the first make with the post-release changes: mirroring in
its own session, the partition's placement with clock latencies
(6030cb8), the top's utilization bounds and M7 refit, and the hand-off
view fixes.

Trials ran beside it (cluster-22, cluster-23, partition-16); none touched
the clone.

Partition
---------

.. table:: Partition stages in signoff-08 (ps; SS setup, FF hold)

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Clock tree        +11.4, +1.8         after repair (885 hold buffers);
                                         +12.7, -59.3 before
   Global route      -5.5, +10.0         after repair (170 hold buffers);
                                         -12.1, -21.0 before
   Detailed route    +1.0, +5.7          the flow's extraction, router
                                         to 0
   ECO               +1.0, +5.7          nothing to repair
   ================  ==================  ==================================

``signoff run signoff/csu_partition.toml -j 4 --record``, whole, by make::

    SIGNOFF FAIL csu_partition (not signed off): 27 passed; failed: clocks

    slack       setup +12.8 ps at SS, hold +5.7 ps at FF
    clocks      port skew 92.6 ps at SS (at most 55.6), 82.1 at TT, 76.0
                at FF: 3 of 2,836 port registers over, behind a stray
                clock buffer; clock edge 41.8 ps at TT
    ir          0.30%
    size        34,423 cells placed, utilization 58.4%

The own checks all pass, ``check-layout-partition`` among them: the
placement margin of 101 ps leaves a mean error of 27.9 ps (limit 40), as
in trial partition-15, so placement with clock latencies fixes the
prediction. It also cost the sign-off: the registers that the latencies
let placement spread further from their gated groups became stray sinks,
and the stray buffers hung one stage below their leaf. Run partition-16
moves them to the leaf's depth (56.2 ps at SS, 0.6 ps over).

The latencies also moved the spill outputs. The partition meets its
230 ps output budget on ``spill_*``, but its slow view's clock-to-output
arc for ``spill_data[24]`` grew from 638.7 ps (signoff-07) to 776.7 ps, and
``spill_valid``'s from 376.2 to 504.8 ps. The top's share of that budget
(70 ps of wire, 80 of valid fan-out, 40, 15 and 25) does not cover column
3's route from partitions 3 and 7 to the notch's face, which signoff-07's
early outputs had hidden.

Top
---

.. table:: Top stages in signoff-08 against signoff-07 (ps; SS setup, FF hold)

   ================  ==================  ==================
   Stage             Signoff-08          Signoff-07
   ================  ==================  ==================
   Floorplan         57 row-end taps     none
   Clock tree        +6.4, +7.1          +2.5, +0.4
   Global route      -13.6, +3.8         -1.6, +7.8
                     (one round)         (two rounds)
   Detailed route    -74.4, -9.6         -24.6, -12.5
   ECO               90 mends, 238 hold  40 mends, 89
                     buffers, 184        driver buffers,
                     driver buffers,     764 nets routed
                     986 nets routed     again
                     again
   ================  ==================  ==================

The worst paths after detailed route run from partition 7's
``spill_data`` and ``spill_valid`` into column 3's stage registers
(-74.4 ps), the later outputs described above.

The ECO found 198 drivers of nets over the slew limit or near it (97 in
signoff-07), and its router stopped on a pin without access twice
(DRT-1231) and ran again each time. Its last run went 5,689, 676, 614,
417 and then 416 for the rest of its 64 passes: the ECO left 416
violations in the routed database (193 shorts, 131 end-of-line keep-outs,
33 end-of-line spacings, 31 cut spacings, 27 metal spacings, one cut
short), 226 of them on M2 in the repeater lanes and at the notch's face
(x 420 to 480 um, y 110 to 160 um). The lanes' cells take their pin access
from M1 and M2 alone, and of the ECO's 184 driver buffers and 90 mend
buffers, legalization moved 161 cells into the lanes (72 in signoff-07),
which left them too dense to reach. The
make went on to the finishing stage, since the ECO stage does not stop on
the router's count.

``signoff run signoff/csu_cluster.toml -j 14 --record``, whole, by make,
done at 02:17 UTC on 2026-12-23::

    SIGNOFF FAIL csu_cluster (not signed off): 23 passed; failed:
    placement, ir, clocks, levels; open: slack, electrical

    placement   taps pass: worst 24.894 um (at most 30); the item failed
                only on signoff-07's pending row, which must go
    ir          VDD 1.43% (at most 1.6), VSS 0.98%: passes; failed only
                on signoff-07's pending row, which must go
    clocks      port skew 71.9 ps at SS (at most 55.6), 63.0 at TT, 60.4
                at FF: one of 701 port registers over,
                u_reset_pipeline/reset_first; clock edge 52.3 ps at TT
    levels      the partition's report says FAIL
    slack       setup -334.8 ps at SS (132 of 17,007 endpoints), -95.1
                ps at TT, from u_partition_7/spill_data[244] into column
                3's stage_data[244]; hold +5.7 ps at FF
    electrical  163 pins over 320 ps at SS, worst 904.5 ps at
                slew_mend_2519333/A; 127 at TT, 118 at FF
    routing     0 violations, 0 shorts, 0 opens
    drc         passes on 320 of the die's 1,596 windows
    power       245.2 mW at TT (an estimate)
    size        30,877 cells placed, 242,148 with the partitions;
                utilization 75.9%

The two fixes of this run hold: the row-end taps bring the worst tap
distance to 24.9 um, and the spine's edge rails, now fed by the M5 straps,
bring the top's static drop from 1.80% to 1.43% (VDD), its worst point
moving to a clock leaf beside the notch's face.

``signoff``'s routing check reads no violation and its deck passes on the
windows it drew, while the ECO's router reported 416 at its end. The
markers lie in the lanes and at the face, and whether the deck's windows
covered them was not looked into; no own check compares the two.

Own checks of the top: ``check-scan-cluster`` and
``check-scan-paths-cluster`` pass; ``check-layout-cluster`` misses (open):
utilization 75.9% within its bounds, M7 capacitance -7.4% off extraction
(0.1089 against 0.1176 fF/um, 2,854 nets; +31.7% in signoff-07 before the
refit), M2 to M6 and the clock wire within 4.6%, and stage margins of
356.3 ps (placement), 305.0 ps (tree) and 213.2 ps (global route) against
40, since the worst endpoints, column 3's stage, lost 61 ps from global
route to detailed route and read 260 ps worse again in ``signoff`` after
the ECO, which no stage predicts; residual skew of the
partitions to the top's registers within 13.4 ps at SS and up to 34.3 ps
at FF (partition 7).

``check-flat-sta`` misses (open), on the flow's extraction of both
levels: SS setup -233.7 ps (partition to spine, 99 endpoints failing) and
-214.3 ps (spine to partition), SS hold -1.8 ps on one endpoint, FF hold
-13.3 ps (partition to spine, 3 endpoints) with spine to partition at
+1.5 ps. ``check-ir-estimate`` ran after this record was written; its
verdict is in the clone's summary only.

.. figure:: signoff-08-cluster-route.png

   Signoff-08's routed top, wires by layer (``flow/common/picture.tcl``).
   The tall wires over partitions 3 and 7 are column 3's nets, routed up
   and down on M7 around the notch's crowded face.

The figures that ``--record`` wrote to the clone's ``runs/signoff.csv``
were not committed; that file still holds release 1.0's.

Not run: ``signoff run --release``, and the hand-off views were not
compared with release 1.0's.
