Cluster 20: partition views with input slew limits, to global route
===================================================================

The partition's timing views gave their input pins no
``max_transition``, so the top's repair and signoff's electrical check
left the wires into the partitions unlimited: on cluster-19's final top,
435 partition inputs read over 320 ps at SS (``cluster-18-eco-partition-drivers.rst``).
``flow/csu_partition/abstract.tcl`` now writes ``max_transition : 320``
into every input pin and bus group of each view (694 groups a view).

Run: signoff-02's clone with ``flow/csu_partition/abstract.tcl`` and
``flow/csu_cluster/eco.tcl`` as committed, ``make
build/csu_cluster/6_1_grt.odb THREADS=3``, from 03:10 to 03:33 UTC, beside
signoff-05's top route on 12 threads. Make wrote the three views again, one
session a corner, and rebuilt the top from placement; the floorplan and
power grid were kept, since the LEF did not change.

.. table:: Top stages with the limited views, against signoff-03's

   =============  ==========================  ==========================
   Stage          Cluster-20                  Signoff-03
   =============  ==========================  ==========================
   Placement      -3.5 ps (ideal clocks);     -3.5 ps; 2,296, 487 and
                  repair buffers 2,347, 272   829 buffers
                  and 974
   Clock tree     +6.7 ps, -3.0 ps after      (see that record)
                  repair; 1,302 hold buffers
   Global route   -3.7 ps, +1.3 ps after      -0.1 ps, +1.2 ps after
                  one round; no overflow,     one round; no overflow,
                  12.18% of resources         12.08% of resources
   =============  ==========================  ==========================

Setup is SS and hold FF, on the stages' own estimates. The worst setup
path at global route runs from ``cluster_request_ready`` to
``u_request_queue/stored_count[1]``, as in the earlier runs.

A scratch session read both global-route databases with the limited slow
view and placement parasitics (``estimate_parasitics -placement``, the
flow's layer RC): signoff-05's top, built with the old views, had 354
pins over 320 ps, 350 of them partition inputs (314 ``hint_tag``, 20
``scan_in``, 16 ``hint_valid``); cluster-20's had none.

Not run: detailed route, ECO and sign-off of this top.
