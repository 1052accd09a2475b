Clusters 18 and 19: the top's ECO with buffers beside partition outputs
=======================================================================

Signoff-04's top kept 13 pins over the 320 ps slew limit at SS. Twelve
were loads of nets that partitions 3 and 7 drive into column 3's stage
and the status counters, whose driver the ECO's driver step had passed
over because it is a partition pin. The thirteenth, ``net2740``, was
missed because that step read the violations after the load-side mend.
``flow/csu_cluster/eco.tcl`` was changed in two steps and tried on
signoff-03's routed top, which make's stamps kept as the ECO's input.

Runs: the clone of signoff-02 (commit e9fcebf with the changed
``flow/csu_cluster/eco.tcl`` copied in), ``make
build/csu_cluster/6_final.odb THREADS=3``, then ``signoff run
signoff/csu_cluster.toml --only slack,electrical -j 3`` with an ``--out``
of its own. Each ran beside the detailed route of signoff-05 on 12
threads. ``--only`` makes no sign-off, and the ``csu_cluster:electrical``
row of that clone's ``signoff/pending`` was still in place.

Cluster-18: drivers before the mends, partition outputs included
-----------------------------------------------------------------

The ECO takes the drivers of every net over the limit before the mends,
and after the mends and repair gives a BUFx6f beside the driver of each
such net that has one load 40 um or more away. A partition's pin gets its
buffer 1 um off the partition's edge; where that falls in a half-spine
beside the notch, the ECO's existing move puts it on the notch's face at
the same height.

ECO figures: 4 slew-mend buffers at loads, repair's 27 buffers and 3
resized cells, 59 hold buffers, then 39 buffers beside drivers (29 of
them at partition pins), 27 cells moved off the half-spines, 237 nets
routed again. The router went::

    Number of violations = 1815, 87, 58, 1, 1, 0

in 37 minutes on 3 threads. The finishing stage's extraction read +8.9
ps of setup at SS and +5.2 ps of hold at FF.

``signoff run --only slack,electrical``::

    slack       PASS  setup +10.3 ps, hold +4.7 ps
    electrical  OPEN  1 pin over at SS, u_counters/place13834/A 331.8 ps
                      (status_writearound_sent[3]), in func and shift

That net met the limit on the flow's extraction when the ECO read it, so
it was not taken.

Cluster-19: near-limit two-pin nets too
---------------------------------------

The ECO also takes the driver of each two-pin net whose standard-cell load
lies 40 um or more away and reads over 288 ps, 90% of the limit.
Partition inputs are left out of that list (see below).

ECO figures: 69 drivers taken, 4 slew-mend buffers, repair as in
cluster-18, 59 hold buffers, 64 buffers beside drivers (53 of them at
partition pins), 49 cells moved off the half-spines, 287 nets routed
again. The router went::

    Number of violations = 2599, 128, 71, 0

in 37 minutes on 3 threads; the ECO and finishing stage took 42 minutes
in all. The
finishing stage read +8.9 ps and +5.2 ps, as in cluster-18.

``signoff run --only slack,electrical``::

    slack       PASS  setup +10.7 ps, hold +4.6 ps
    electrical  every slew and capacitance item passes, in func and shift;
                worst slew 306.0 ps at SS (input2729/Y), 298.8 ps at TT
                and 310.6 ps at FF (u_request_queue/_08304_/A); worst
                capacitance 11.1 fF against 23.04

The electrical group failed only on its pending item, since nothing was
left under the row ``csu_cluster:electrical``. This version of the ECO is
the one committed.

Partition inputs
----------------

The partition's views give their input pins no ``max_transition``, so
neither the top's repair nor signoff's electrical check holds the wires
into a partition to the 320 ps limit. A scratch timing session on
cluster-19's final top with ``set_max_transition 320 [current_design]``
added (one corner loaded, its view and the final SPEF) read:

.. table:: Partition input pins over 320 ps on cluster-19's top

   ======  =====  ==========================================================
   Corner  Pins   Worst, and the buses
   ======  =====  ==========================================================
   SS      435    1,475.3 ps at u_partition_3/scan_in[3]; hint_tag 385,
                  scan_in 18, hint_valid 13, fill_data 10, fill_tag 4,
                  fill_beat 2, scan_en, fill_valid and core_rst_n 1 each
   FF      315    1,405.2 ps at u_partition_3/scan_in[3]; hint_tag 288,
                  scan_in 16, and 11 fill and hint_valid pins
   ======  =====  ==========================================================

No standard-cell pin read over the limit in that session. The hint tag
nets each run from the hint router to the same bit of four partitions,
about 210 um of wire (``lane_tag[87]``: 65.3 fF behind an INVx5, 987.5
ps and 328.4 ps of wire delay at partition 0's pin). The scan inputs run
from the west port buffers to partitions 2, 3, 6 and 7 (``net2734``:
99.5 fF to partition 3). The view's setup and hold arcs on these pins are
scalars, so the top's timing does not see the slow edges either, and the
cells behind the pins inside the partitions would read them over their
limit in flat timing. ``check-flat-sta`` reads setup and hold only.

This is listed in ``signoff/pending``. Views that carry the limit on
their inputs would let the top's repair buffer these nets from
placement on and signoff check them; that needs the top rebuilt from
placement.
