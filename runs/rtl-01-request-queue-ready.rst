RTL 01: cluster_request_ready kept off the request queue's clock gates
======================================================================

Reason
------

The whole sign-off run of cluster-15 failed setup at SS by 9.1 ps on 12
endpoints, all from ``cluster_request_ready``: the enables of the request
queue's entry clock gates (``gen_entry[1].u_entry_gate/u_icg/ENA`` the
worst) and the ``cluster_request_data`` registers (review finding R12).
The path ran from the port through the queue's pop, port-free and bypass
decisions to each entry's load enable, six cells in all, and a clock gate's
clock pin comes about 196 ps ahead of the registers that the input delay is
referred to. This is the report that the RTL freeze asks for before a
change.

Change
------

``rtl/csu_cluster_request_queue.sv``, after the freeze commit 5b0619f:

* an entry loads every arriving beat at the write pointer, bypassed or not
  (``entry_load = beat_valid && write_pointer == index``). A beat is
  bypassed only with no entry stored, so the slot is free; the pointer and
  the count still move only on a store;
* the port register's source is the head whenever an entry is stored and
  the arriving beat otherwise (``stored_count != 0``), which is the same
  choice as before whenever the port loads.

``cluster_request_ready`` now reaches only the pop, the count, the read
pointer, the port's valid and its clock gate, and the credit register.
Ports and behaviour at every port are unchanged; a bypassed beat also
writes one free entry, which costs that entry's clock and 289 flops'
switching.

Checks run
----------

``tools/request_queue_diff.sh 5b0619f`` simulates the queue of the freeze
commit beside the changed one in Icarus, 400,000 cycles for each of
three seeds, with random beats and ready under the arbiter's credit of
eight, and compares valid, ``beat_pop`` and (while valid) the payload at
every edge::

    seed 1: PASS: 0 mismatches, 132031 beats popped
    seed 2: PASS: 0 mismatches, 124907 beats popped
    seed 3: PASS: 0 mismatches, 127352 beats popped

With ``--bad`` every entry loads on every beat, and all three seeds fail
(217,711 mismatches for seed 3), so the comparison sees a wrong queue.

A bounded model check of the same comparison (SymbiYosys, ``smtbmc
yices``, depth 40 steps of the formal clock, 20 clock cycles from reset,
with the payload narrowed to 2 data and 2 tag bits and the ICG as a latch
model) passed. A ``pdr`` proof of the unbounded case had not ended after
15 minutes and was stopped, so the equivalence is not proved; the miter
and its script were scratch files and are not committed.

``make signoff-function-cluster SIGNOFF_CORES=3`` (``signoff run --only
lock,design,bench,mutants`` of the top) on the changed RTL::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        13 of 13 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 886 s

The bench's figures are unchanged: 8.0 cycles a swap, a refill latency of
14 cycles. Mutants: 28 of 30 caught in the whole draw and 19 of 20 in the
control draw (bars 26 and 14), as before the change; the change shifted
the draw's numbering, so the survivors kept in ``signoff/pending`` are now
numbers 9, 13 and 92, on the same lines as before.

``make coverage-cluster SIGNOFF_CORES=3`` on the changed RTL: lines 100%
(849 of 849) and branches 99.3% (271 of 273), the same two branches
uncovered as before.

A review of the change, given the requirements and the change alone,
worked ten cases through both queues in Icarus (reset with X inputs,
exactly eight beats held with ready low, full queue with wrapped pointers,
a bypass stream, a bypass into the slot of the next store, beats past the
credit, ready at X, scan_en high with a beat held, and 200,000 random
cycles with resets of 1 to 6 cycles in mid-traffic). Outputs were equal in
every case. Entry clock pulses rose from 61,979 to 93,073 in the random
run. A k-induction proof of the same comparison, with the clock gates
modelled as enables, a 2-bit payload, ``scan_en`` at 0 and no ninth beat,
passed at depth 12; neither its script nor its bench is committed. With
``scan_en`` high the two differ in what the port loads, which only shift
mode sees. ``cluster_request_ready`` still reaches the port's clock gate
through the pop and port-load decisions, two cells shorter than the path
that failed.

Signoff-02's top was built on this RTL. Its worst path from
``cluster_request_ready`` ended at the port register's clock gate after
the clock tree (+4.0 ps on placement parasitics) and at
``read_pointer[1]`` after global route and repair (+1.6 ps); no entry
clock gate is on it. That run's top did not finish detailed routing, so
the change has no extracted or sign-off figure yet.
