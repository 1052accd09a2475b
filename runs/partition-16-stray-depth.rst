Partition 16: stray clock buffers at the leaf's depth
=====================================================

Signoff-08's partition failed ``signoff``'s clocks check on port skew:
92.6 ps at SS against 55.6, three port registers over, all behind a
stray clock buffer. The stray step gives registers more than 30 um from
their leaf buffer a buffer of their own, and that buffer hung on the
leaf's output, one stage deeper: ``u_spill_buffer/g_slot[0].stored_data[179]``
reached its clock through ``clkbuf_leaf_20`` of slot 0's gated tree and
then ``stray_clock_buffer_53`` (51.9 ps at SS). Placement with the last
build's clock latencies (commit 6030cb8) spreads the gated groups further
than before, so more registers became strays; signoff-07, on ideal-clock
placement, read 43.7 ps.

Change (commit 1fa922a): the stray buffer hangs on the leaf's input net,
beside the leaf, so its registers keep the tree's depth, as the top's
leaf split already does.

Run: a clone at the change with signoff-08's partition databases up to
scan copied in (their inputs are the same files), ``make partition-views``
on 11 threads from the clock tree on, then ``make signoff-partition``
(``signoff run`` on 4 threads, whole, and the own checks). Its figures
are therefore those of a make at 1fa922a for the partition. The top was
not built on it.

.. table:: Partition 16 against signoff-08's partition (ps)

   ==========================  =================  =================
   Figure                      Partition 16       Signoff-08
   ==========================  =================  =================
   Register skew, tree at SS   61.7 (estimate)    86.8 (estimate)
   Setup at SS                 +21.3              +12.8
   Hold at FF                  +6.0               +5.7
   Port skew SS, TT, FF        56.2, 49.5, 47.9   92.6, 82.1, 76.0
   Register skew at SS         93.8               132.5
   Clock edge at TT            37.4               41.8
   IR drop                     0.32%              0.30%
   ``signoff`` verdict         FAIL (clocks)      FAIL (clocks)
   ==========================  =================  =================

The change removes the stray stage: port skew fell from 92.6 to 56.2 ps
at SS and passes at TT and FF. At SS it still misses by 0.6 ps, five port
registers over, worst ``u_spill_buffer/g_slot[2].stored_data[75]`` at
346.4 ps against a mean of 290.2: slot 2's clock gate drives its tree's
first buffer over a long wire (67.5 ps through the gate, 57.9 ps edge),
so the whole gated group lags. Placing each gated tree's first buffer at
its gate, or a stronger gate, is the next step; it has not been tried.

Its own checks pass except ``check-layout-partition``: the clock wire's
capacitance estimate read 5.4% above extraction (0.1808 against 0.1716
fF/um over 794 nets) against the 5% limit, +1.7% the other way in
signoff-08; the stray buffers' inputs now hang on longer wires from the
leaf's input net, which may account for it, but the nets were not
compared. Its stage margins pass (placement 33.8 ps,
clock tree 23.4 ps, global route 17.6 ps against 40).

Not run: the top on these views, and a clean make at 1fa922a.
