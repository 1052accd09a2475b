Signoff 06: the top with limited partition inputs and the new ECO
=================================================================

Cluster-20 had rebuilt the top to global route with the partition views
that give every input the 320 ps limit. This run took that top on through
detailed route, the ECO of commit 7135b8a, the finishing stage and the
top's whole ``signoff run``.

Run: signoff-02's clone, switched to commit 3381f59 after cluster-20 (its
working copy already held that commit's ``abstract.tcl`` and ``eco.tcl``),
one command: ``make -j 2 signoff -o signoff-partition THREADS=8
SIGNOFF_THREADS=8``, from 03:45 UTC. Make wrote the partition's views
again, with the same content, kept cluster-20's global route, and ran
every later top step. The partition and its sign-off are those of
signoff-02 (commit 051f160). It ran beside signoff-05 until 05:01.

Top stages
----------

Detailed route took 18 passes and 84 minutes on 8 threads::

    Number of violations = 15291, 2788, 2192, 224, 46, 18, 18, 3, 3, 2,
                           2, 2, 2, 1, 1, 1, 1, 0

The flow's extraction then read +5.9 ps of setup at SS and -8.2 ps of
hold at FF (TNS -322.3 ps).

The ECO took 134 drivers of nets over the slew limit or near it. It put 60
slew-mend buffers at loads, 39 repair buffers, 172 hold buffers, 2 delay
cells at hold endpoints and 121 buffers beside drivers. It moved 96 cells
off the half-spines and routed 683 nets again. The router stopped once on
a pin without an access point (DRT-1231) on a net that the ECO had not
touched; that net was routed again, and the router then went::

    Number of violations = 3542, 217, 142, 28, 1, 0

The ECO ended at 05:31 and the finishing stage at 05:34. The flow's
extraction read +6.0 ps of setup at SS and +0.3 ps of hold at FF.

Top sign-off
------------

``signoff run signoff/csu_cluster.toml -j 8 --record``, whole, by make on
make's final top::

    SIGNOFF FAIL csu_cluster (not signed off): 27 passed; failed: clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

    slack       PASS  setup +0.5 ps at SS (cluster_request_ready into
                      u_request_queue/stored_count[1]), hold +4.8 ps at FF
                      (u_return_path/edge_tag[4] into column 0's tag[4]),
                      func and shift
    electrical  FAIL  127 pins over 320 ps at SS (worst 654.8 ps at
                      slew_mend_2119328/A), 93 at TT, 85 at FF
    clocks      FAIL  one register clock pin over the 60 ps edge limit at
                      TT: 62.0 ps at u_request_queue/
                      cluster_request_data[133], func and shift; port skew
                      39.1 ps at SS (at most 55.6)
    ir          PASS  1.07% VDD, 0.91% VSS (at most 1.6%)
    power       PASS  242.2 mW at TT
    drc         PASS  320 of the die's 1,596 windows (the tool's draw),
                      2,070 s into the run on 8 threads
    lock, lvs, routing, gatesim, equiv, bench, mutants (28 of 30, 19 of
    20), coverage, crossings, sdc, exceptions: pass

At SS the 127 pins are:

- 60 gates of column 3's stage;
- the inputs of 36 buffers that the ECO put beside partition 3 and 7
  outputs;
- 19 slew-mend buffers at partition inputs;
- 13 partition inputs (11 ``fill_data`` bits, a ``hint_tag`` bit and
  ``fill_error``).

Two kinds of net make them:

* Partition 3 and 7 spill outputs. Their buffer beside the driver falls in
  the half-spine and is moved to the notch's face, 47 um west of the pin,
  so the partition's output, with its own 15 to 21 fF of pin capacitance,
  still drives that wire (``u_partition_3/spill_data[39]`` to
  ``slew_driver_10619684``). The loads behind those buffers that read over
  the limit are the column gates.
* The notch's split nets into partition 3 and 7 inputs, from their buffer
  pair west of the face to pins up to 130 um east of it, through the
  half-spines where no cell may stand. The ECO put a BUFx6f beside the
  driver and a BUFx4 at the load, which stands in the gap at the
  partitions' clock pin. The wire between them is left at 207 um and 63.7
  fF (``notch_upper_26715108``, from x = 284 to 491 um), whose far end
  reads 654.8 ps behind a BUFx6f. Its resistance sets that edge, so no
  driver can clear it.

With the old views the same wires were over the limit at the partition
pins, unseen (cluster-19's record: 435 pins at SS). The limited views make
signoff see them. A top that meets the limit needs room for repeaters in
the half-spines, or these nets on the low-resistance layers, or the
partitions' middle and east inputs moved west. That is a floorplan change
(design review L1), and none of it was tried.

The top's own checks that had ended when this record was written::

    check-supply-sources      PASS
    check-scan-cluster        PASS
    check-scan-paths-cluster  PASS
    check-layout-cluster      OPEN  utilization 75.9% with no bounds; M7
                                    capacitance +38.4% and M6 -5.2% off
                                    extraction; partitions 3 and 7's
                                    registers 29.6 and 35.2 ps behind the
                                    top's at SS (limit 25); margins'
                                    mean errors 210.6 ps (placement) and
                                    45.1 ps (clock tree) against 40,
                                    global route 35.5 ps

    check-flat-sta            FAIL  SS setup +1.7 ps, hold +3.4 ps; FF
                                    hold -29.6 ps over 71 endpoints (spine
                                    to partition), -13.5 ps partition to
                                    spine

Flat timing reads the spine-to-partition hold at FF 34 ps worse than the
top's sign-off with the partition's fast view (+4.8 ps), which fits the
partitions 3 and 7 registers lagging the top's by 30 to 35 ps at SS and
57 to 62 ps at FF in the layout check. check-ir-estimate had not ended when
this record was written.

The lag of partitions 3 and 7 and the M7 figure moved against
signoff-05 (-25.4 ps and +9.2%); whether the ECO's buffers beside their
outputs, which stand at the notch's face, or the new routes on M7 cause it
was not looked into. The request queue's leaf edge of 62.0 ps at TT, and
signoff-05's 59.8 ps on the same register bank, show that the tree's 60
ps target at SS leaves no room there.
