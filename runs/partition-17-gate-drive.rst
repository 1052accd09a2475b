Partition 17: clock gates that drive a far first buffer
=======================================================

Partition 16 missed the port skew limit by 0.6 ps at SS (56.2 against
55.6 ps). Spill slot 2's registers were the latest port registers, since
the slot's clock gate (``ICGx2``) drove its gated tree's first buffer, a
``BUFx24``, over 22 um of wire: 67.5 ps through the gate. Spill slots 1 and
3 are built the same way. Its own layout check also read the clock wire's
capacitance 5.4% above extraction.

Run: the clock tree stage alone (``flow/csu_partition/cts.tcl`` on 4
threads) on partition 16's scan database, which is signoff-08's, with each
change below. Arrivals are the tree stage's own, on placement parasitics,
at SS; they are estimates and were not routed or extracted. The slot
figures are the latest clock arrival over each spill slot's 256 registers.

.. table:: Tree stage at SS, estimated (ps)

   ====================================  ============  =====  =====  =====  =====
   Change                                Registers,    Slot   Slot   Slot   Slot
                                         max / skew    0      1      2      3
   ====================================  ============  =====  =====  =====  =====
   none (partition 16)                   326.3 / 61.5  302.7  338.8  339.0  342.7
   clock wire C 0.1778 fF/um             337.5 / 74.5  329.4  359.2  333.5  361.7
   same, ``-balance_levels``             337.5 / 74.5  n/a    n/a    n/a    n/a
   same, first buffer moved to its gate  336.9 / 73.9  n/a    n/a    n/a    n/a
   same, far gates ``ICGx4``             330.1 / 67.1  321.3  350.7  325.3  353.1
   far gates ``ICGx4`` (commit 2aea513)  326.3 / 61.5  302.7  331.1  331.5  334.7
   ====================================  ============  =====  =====  =====  =====

Findings:

* Moving the gated tree's first buffer beside its gate does not hold:
  legalization in the dense spill buffer put each back about 22 um away.
* The tree builder's ``-balance_levels`` changed nothing here.
* A clock wire capacitance of 0.1778 fF/um, the middle of signoff-08's and
  partition 16's extractions, gave a different tree whose spill slots
  came 10 to 20 ps later. The flow keeps 0.1808, so the own check's clock
  wire figure may miss again, as in partition 16.
* A stronger gate (``ICGx4``) where the first buffer stands more than
  10 um away brought slots 1 to 3 about 8 ps earlier on this estimate and
  left slot 0 and the register spread as they were. Commit 2aea513 took it.

The make signoff-09 then built the partition with it, and the estimate did
not hold once routed: the port skew read 76.0 ps at SS against 55.6, worst
``u_spill_buffer/g_slot[3].stored_data[11]`` at 368.6 ps against a mean of
292.6 ps, 284 port registers over. Its clock path, read from the routed
partition with its SPEF, takes 86.5 ps from the ungated leaf's output
through the ``ICGx4`` (its larger clock pin at the end of the leaf's 22 um
wire), against 67.5 ps through the ``ICGx2`` in partition 16. The change
was taken out.

The next change holds the first buffer beside its gate: the buffer goes
into the gate's row next to it, on whichever side is clear of taps and
inside the row, and is made FIRM, so that each later legalization moves
the cells around it. Runs partition-18 (clock wire C 0.1808 fF/um) and
partition-19 (0.1713, the mean of partition 16's and signoff-09's
extractions) build it from signoff-09's scan database on 4 threads.

Neither run finished: both stopped in detailed route when the machine
they ran on was replaced, and their databases were lost. Partition-18
gave, on the tree's own estimate after the clock tree stage, spill slot
arrivals of 302.7, 317.6, 326.5 and 329.4 ps (slots 0 to 3; 302.7, 338.8,
339.0 and 342.7 ps in partition 16) with the registers' maximum at
326.3 ps and their skew at 61.5 ps, and +6.7 ps setup, +10.0 ps hold after
its global route repair. Partition-19 gave no figures. Commit 1b7364b
took the held buffer with the clock wire C of 0.1808 fF/um; run
signoff-10 builds it from a clean checkout.
