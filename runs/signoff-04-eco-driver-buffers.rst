Signoff 04: the top's ECO with buffers at single-load drivers
=============================================================

Signoff-03's top kept 17 pins over the 320 ps slew limit at SS. Four of
them were top nets with one distant load, which the ECO's slew mend had
buffered at the load or not at all. The ECO now puts a BUFx6f beside the
standard-cell driver of each such net (``flow/csu_cluster/eco.tcl``). This
run took signoff-03's routed top through the changed ECO and a whole
``signoff run``.

Run: signoff-02's clone at commit e9fcebf, step 5:
``make -j 2 signoff -o signoff-partition THREADS=14 SIGNOFF_THREADS=14``,
from 23:31 to 00:23 UTC. The ECO's input, the routed database of
signoff-03, was kept by make's stamps, so the ECO, the finishing stage,
the top's views and hand-off, its ``signoff run`` and the own checks ran
again. The partition and its sign-off are those of signoff-02.

ECO
---

The ECO read the same routed top as signoff-03 (-2.6 ps SS setup, -1.0 ps
FF hold on the flow's extraction) and put in 4 slew-mend buffers at loads,
the repair buffers, 59 hold buffers and 6 buffers beside drivers. Its
router went 1,463, 63, 42, 1, 1, 0 over 194 nets, and the finishing
stage's extraction read +8.9 ps of setup and +5.2 ps of hold.

Top sign-off
------------

``signoff run signoff/csu_cluster.toml -j 14 --record``, whole, by make
on make's final database::

    SIGNOFF OPEN csu_cluster (not signed off): 28 passed; open:
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

    slack       setup +10.7 ps at SS (cluster_response_tag[21] into its
                edge register), hold +4.5 ps at FF (engine7_save_data[233]
                into partition 7), both modes
    electrical  13 pins over 320 ps at SS (worst 516.6 ps), one at TT
                (420.1 ps) and one at FF (375.4 ps), the same pin
    clocks, routing, drc (320 of 1,596 windows), lvs, ir (1.01% VDD,
    0.86% VSS), power (242.0 mW), gatesim, equiv, bench, mutants,
    coverage, lock: pass

``fill_valid[7]`` and the three hint lane valids now meet the limit.
Twelve of the 13 pins left are loads of nets that partitions 3 and 7
drive into column 3's stage (10 ``spill_data`` bits,
``status_parked_count[45]`` and ``status_writearound_sent[3]``), whose
routes detour around the half-spines beside the notch (signoff-03's
record). The thirteenth is ``net2740``, from the port buffer
``input2740`` to the mend buffer that the ECO had put at its load,
342.4 ps over 40.9 fF of wire. The driver step reads the violations after
that mend, when the extracted wire, kept on the driver's side, no longer
reaches the new buffer's input, so the net showed no violation there.
Taking the list of nets before the mend would catch it; that was not run.

The own checks that make signoff ran for the top::

    check-supply-sources      PASS
    check-scan-cluster        PASS
    check-scan-paths-cluster  PASS
    check-layout-cluster      OPEN  utilization 75.7% with no bounds for
                                    the top; M7 capacitance +11.4%; the
                                    placement margin's mean error 205.3 ps
                                    against 40; residual lag -9.2 to +18.9
                                    ps at SS against 25 ps
    check-flat-sta            PASS  SS setup +16.7 ps, hold +26.8 ps; FF
                                    hold +4.8 ps
    check-ir-estimate         PASS  top 1.354% VDD, 1.255% VSS

Flat timing now passes, since the path that missed it in signoff-03 ran
through ``fill_valid[7]``, whose slow edge the driver's buffer removed.
``make signoff`` ended without a failing line in its summary: the
partition's SIGNOFF PASS and own checks from signoff-02, the top's
SIGNOFF OPEN, and the open own checks listed in ``signoff/pending``.

Half-spines
-----------

The routed top's DEF shows how full the half-spines beside the notch
are. Horizontal wires crossing x = 430 to 450 um, where the nets of both
east partitions have gathered, against the half-spine's raw tracks
(power rails and the global router's 15% reserve on M2 to M5 not taken
off):

.. table:: Wires across the upper half-spine near the notch's face

   =====  ======  ================
   Layer  Tracks  Wires at x = 430
                  to 450 um
   =====  ======  ================
   M2     338     207 to 210
   M4     253     186 to 196
   M6     190     137 to 148
   =====  ======  ================

The lower half-spine reads the same within 8%. A scratch global route of
signoff-03's tree database (3 threads, the stage's layer adjustments)
gave ``spill_data[985]`` a guide of 61.6 um, so its 250 um route is the
detailed router's detour, not the global router's. The other 11 nets'
guides are 79.8 to 178.4 um long, because their pins stand far east on
partitions 3 and 7, so even routes that kept to their guides would leave
several of them near the limit behind the partition's output buffer,
which is sized for the specification's 10 fF.

Unchecked
---------

No detailed route was tried for these nets alone, and no partition with
stronger output buffers was built. A trial of the same global route with
the reserve lifted in the half-spines stopped on a region that reached
past the die (GRT-0066) and was not repeated.
