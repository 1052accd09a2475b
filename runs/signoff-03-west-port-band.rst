Signoff 03: the top with the west port band
===========================================

Signoff-02's top stopped detailed routing at 756 violations, nearly all
in a 6 by 13 um box on the west edge beside the cluster memory and scan
ports. This run rebuilt the top from placement with the band beside those
ports held to a lower density while the placer runs, and took it through
routing, the ECO and a whole ``signoff run``.

Run: signoff-02's clone, at commit 7633f4b (pulled into it), on 15 cores
with nothing else running:

3. ``make -j 1 cluster-route THREADS=14``, from 21:03 to 22:51 UTC;
4. ``make -j 2 signoff -o signoff-partition THREADS=14
   SIGNOFF_THREADS=14``, from 22:52 to 23:31 UTC.

Between e0de02d (signoff-02's step 2) and 7633f4b only the top's inputs
(``flow/csu_cluster/place.tcl``, ``flow/csu_cluster/cts.tcl``) and records
changed, so make's content stamps kept every partition stage, the
partition's views and, through ``-o``, its sign-off of signoff-02's step
2. The top was rebuilt from placement on, and step 4 ran the top's views,
the hand-off, the top's ``signoff run`` and every own check. The tree
stage includes column 3's own branch buffer (run cluster-17), which no
routed top had before.

Cause
-----

Placement had packed the west band at 60 to 70%, with the return path's
input buffers and edge registers pulled to their ports. The tree stage's
hold repair then gave each cluster memory input two or three HB4xp67, and
legalization put them in the nearest free sites. Cell area over the first
15 um of the spine, in 5 by 8.1 um bins from the spine's south edge,
read from the databases:

.. table:: Utilization beside the west ports (%)

   ===========================  =====  =====  =====  =====
   Run, stage, y from 113.7 um  x 0-5  5-10   10-15  15-20
   ===========================  =====  =====  =====  =====
   signoff-02, tree, +0         78     42     10     32
   signoff-02, tree, +8.1       82     79     77     69
   signoff-02, tree, +16.2      86     78     75     63
   signoff-03, tree, +0         19     5      11     17
   signoff-03, tree, +8.1       59     50     53     81
   signoff-03, tree, +16.2      59     44     42     70
   ===========================  =====  =====  =====  =====

The hold need itself comes from 5% OCV on the register clock. The port
budgets count from a register at the mean arrival, about 580 ps after the
clock port at SS, and the input's launch is taken early (0.95) while the
edge register's capture is taken late (1.05), with no common-path credit
between them. On signoff-02's tree database, timed with the estimate in
place before the SDC was read, the reference register sits at 338.2 ps
at FF and ``edge_data[5]`` at 389.8 ps, and with two HB4xp67 that path holds
with 37.9 ps to spare. Signoff-02's record gives 312.2 ps for the reference:
that session read the SDC before estimating wires, so the SDC chose its
reference on arrivals without wires.

Fix
---

``flow/csu_cluster/place.tcl`` puts a partial placement blockage at 40%
over the 15 um band beside the west pins, from the lowest to the highest
west pin, for global placement only, and removes it before legalization,
since ``clear_notch_sides`` takes every hard blockage for a keep-out. In
x < 12 um and y = 105 to 135 um the global-route database now holds 379
HB4xp67 and 70 registers, against 583 and 218 in signoff-02.

Top stages
----------

Figures from each stage's own report (ps; SS setup and FF hold; the
flow's extraction after detailed route):

.. table:: Top stages in signoff-03

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Placement         -3.5                ideal clocks, 75% utilization, 4
                                         minutes; 8 engine restore_ready
                                         partition pins
   Clock tree        +3.9, +3.9          after repair; -78.6, -65.7
                                         before; lag loop 5 buffers, +17.5
                                         ps at SS against +20
   Global route      -0.1, +1.2          after one round; -22.6, -11.9
                                         before; 23 hold buffers; no
                                         overflow
   Detailed route    -2.6, -1.0          17 passes, 79 minutes on 14
                                         threads, 0 violations
   ECO               +8.9, +5.2          59 hold buffers, 4 slew-mend
                                         buffers and 27 repair buffers,
                                         184 nets routed again, router
                                         1,285 to 0 in 6 passes
   ================  ==================  ==================================

The router's counts were::

    Number of violations = 14705, 2882, 2135, 104, 6, 3, 3, 3, 3, 3, 3,
                           3, 3, 3, 3, 3, 0

The partition pins' clock at SS after the ECO read 338.2 to 367.7 ps
(columns 0 to 2 at 338.2 to 352.7 ps, partitions 3 and 7 at 349.6 and
367.7 ps), a spread of 29.5 ps.

Top sign-off
------------

``signoff run signoff/csu_cluster.toml -j 14 --record``, whole, by make
on make's final database (step 4 took 39 minutes, the views, the
hand-off and the own checks included)::

    SIGNOFF FAIL csu_cluster (not signed off): 27 passed; failed: slack;
    open: electrical; not applicable: frozen, antenna, rebuilt, faults,
    record

    slack       setup +10.3 ps at SS (cluster_response_data[180] into its
                edge register), hold +3.4 ps at FF (engine7_save_data[233]
                into partition 7), both modes; the item failed only
                because the pending list still held a slack row with
                nothing under it
    electrical  17 pins over 320 ps at SS (worst 516.6 ps), one at TT
                (420.1 ps) and one at FF (375.4 ps)
    clocks, routing, drc (320 of 1,596 windows), lvs, ir (1.01% VDD,
    0.87% VSS), power (242.0 mW), gatesim, equiv, bench, mutants,
    coverage, lock: pass

The own checks that make signoff ran for the top::

    check-supply-sources      PASS
    check-scan-cluster        PASS
    check-scan-paths-cluster  PASS
    check-layout-cluster      OPEN  utilization 75.7% with no bounds for
                                    the top; M7 capacitance +10.6%; the
                                    placement margin's mean error 205.4 ps
                                    against 40; residual lag -9.2 to +20.3
                                    ps at SS against 25 ps
    check-flat-sta            OPEN  SS setup -11.4 ps on 4 endpoints, from
                                    u_return_path/stage_valid[31] through
                                    fill_valid[7] into partition 7; SS hold
                                    +26.8 ps; FF hold +2.3 ps
    check-ir-estimate         PASS  top 1.354% VDD, 1.255% VSS

The placement margin now misses by far, because the worst extracted
endpoints are the cluster memory inputs, each behind the hold cells that
the tree stage adds, which placement cannot foresee (predicted less
extracted slack: median +303.7 ps).

Slew
----

Of the 17 pins at SS, 13 are loads in column 3's stage at the notch's
west face on nets that partitions 3 and 7 drive (11 ``spill_data`` bits,
``status_parked_count[45]`` and ``status_writearound_sent[3]``). Those
wires leave the half-spines beside the notch, which the east column's
buses fill, and run over partition 3 on M6 and M7 and back down the
channel west of it, with 28.0 to 49.4 fF of wire. ``spill_data[985]``
runs about 250 um for pins 59 um apart, and reads 284 ps at the
partition pin and 516.6 ps at its load, so the wire alone would hold it
over the limit with any driver. The partition's output buffers give 270
ps into 46 fF, since its outputs are sized for the specification's
10 fF load.

The other 4 are top nets with one distant load (``fill_valid[7]`` at
40.2 fF, ``lane_valid[4]``, ``[14]`` and ``[21]`` at 37 to 39 fF) and
one port buffer's net (``net2740``, 40.9 fF). The ECO's slew mend looks
each net up in odb by the timer's name, and odb keeps bus brackets
escaped, so it passed over every bus bit; a buffer at a single load also
leaves the long wire on the weak driver. The ECO now puts a buffer
beside the driver of such nets (run signoff-04).

Unchecked
---------

Partition 12's and cluster-15's databases no longer exist, so the hold
cells' placement was compared with signoff-02 only. The top's picture in
``runs/cluster-route.png`` is from signoff-04, drawn from the same
placement and route.
