Partition 15: placement timed with the last build's clock latencies
====================================================================

Signoff-07's partition missed its placement margin (52.6 ps against 40),
because placement on ideal clocks cannot see that clock gate enables and
SRAM paths are clocked up to 80 ps before the registers. From commit
6030cb8 the placement stage gives every register, clock gate and SRAM clock
pin its arrival at SS in signoff-07's routed partition, less the registers'
mean, as ideal latency, and the margin is 101 ps, fitted on signoff-07's
placement re-timed so. This trial is the first build that tests it.

Run: a clone at 6030cb8 whose Makefile was set to 4 threads (uncommitted,
so that the trial fitted beside signoff-07), with signoff-07's synthesized
netlist, floorplan and power grid, ``make partition-route`` and then
``make check-layout-partition``. Its detailed route was stopped once by
the kernel for memory at 19:09 and started again from global route. Its
figures are therefore not those of an 11-thread build, and ``signoff run``
was not run on it.

.. table:: Partition 15 against signoff-07 (ps; SS setup, FF hold)

   ======================  ==================  ==================
   Stage                   Partition 15        Signoff-07
   ======================  ==================  ==================
   Placement               +161.5 worst slack  +148.3
   Clock tree, repaired    +11.4, +1.8         +7.8, +6.4
   Global route, repaired  -5.5, +10.0         +18.9, +10.0
   Extracted, final        +1.0, +5.7          +9.6, +5.3
   Register skew at SS     132.5               98.2
   Insertion at SS         243.0               229.8
   ======================  ==================  ==================

``make check-layout-partition`` passes:

.. code-block:: text

   margin place    101.0 ps, mean |predicted - margin - extracted| 27.9 ps over 200 endpoints (limit 40)
   margin cts      25.0 ps, mean |predicted - margin - extracted| 17.4 ps over 200 endpoints (limit 40)
   margin grt      -2.0 ps, mean |predicted - margin - extracted| 17.1 ps over 200 endpoints (limit 40)
   utilization 58.4%, SLVT 2.7%, layer RC within 4.6%
   check_layout: PASS

The placement margin, fitted on signoff-07, holds on this independent
build with 27.9 ps of mean error. The clock tree came out with more skew
(132.5 against 98.2 ps at SS) and the final setup with less room (+1.0
against +9.6 ps on the flow's extraction); whether that follows from the
latencies or from the thread count was not separated. An 11-thread clean
make with the change has not run.
