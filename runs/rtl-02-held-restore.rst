RTL 02: an engine that holds its restore for its own save
=========================================================

Reason
------

The engine may hold ``engineN_restore_ready`` low before the first beat of a
restore until a save of its own has been taken for that restore (Cirque-CSU
interface, section 4), and an engine whose eight resident threads are in use
must. Two cases of such an engine, written as testbench tasks from their
cycle tables, hang the partition at a243400 (review findings H1 and H2):

* ``write_around_past_fetch``: the pending write-around of save P waits
  behind fetch R1, which waits for the staging buffer, which holds refill A,
  which the engine takes only after save S, whose beat 0 needs the spill
  slot that P holds.
* ``limit_below_records``: with OVERFLOW_LIMIT written to 1, then 0, below
  the three records in use and every entry parked, the fetched context frees
  its record but no entry, so the engine's save for it has no place.

Lines from the runs at a243400 (32 contexts; 64 gives the same, with PARKED
63 and 64)::

  hangs with no write-around of P at cluster_request, beat 0 of save S,
  beat 3 of save S, last beat of A, fetch of R1 at cluster_request, last
  beat of R1, beat 3 of save T in 3140 cycles, PARKED reads 31 and RECORDS 2

  hangs with no beat 0 of save S, beat 3 of save S, last beat of R1,
  write-around of S at cluster_request, beat 3 of save T, last beat of A in
  3137 cycles, PARKED reads 32 and RECORDS 2

Change
------

Commit fb56778, in ``rtl/csu_partition_spill_channel.sv`` and
``rtl/csu_partition.sv``:

* the pending write-around passes an older fetch that waits for the staging
  buffer while ``restore_stalled`` is 1, a register set in the cycle after
  one in which the restore port offers a beat that the engine does not take.
  Refills stay held for the fetch. With restore ready at 1 the channel's
  choices are those of a243400, so the fetch bound of the interface,
  section 9, is unchanged;
* a record credit, set in the cycle after a fetch's beat 3 arrives without
  error, lets beat 0 of a save take a record even when the records in use
  are not below the limit.

Commit 7b9a2d7 also ends the credit when the fetched context's first beat is
taken, after the review of the change showed a save written around long
after its fetched context had been taken (finding H3). Task
``credit_ends_at_restore``, in the limit_below_records run, shows it at
fb56778::

  BENCH FAIL at cycle 5593: limit 0 below four records, fetched context
  taken at once, engine 1: beat 0 of save S taken at +2 from its offer, 368
  cycles after R0's last beat, with no fetched context at the port

The partition grows by three flops and their gates (30,518 cells in
signoff's synthesized count against 30,506 in signoff-10).

Checks run
----------

.. table:: Bench runs on the change

   =======================  ==========  ===============  ==================
   Run                      Contexts    a243400          7b9a2d7
   =======================  ==========  ===============  ==================
   write_around_past_fetch  32 and 64   hang (above)     pass
   limit_below_records      32 and 64   hang (above)     pass
   credit_ends_at_restore   32 and 64   fail at fb56778  pass
   overflow                 32          fail (order)     pass
   all 11 bench runs        32          8 of 11 pass     11 of 11 pass
   =======================  ==========  ===============  ==================

At 32 contexts the runs are ``signoff run --only design,bench``, which at
7b9a2d7 passes 15 of 15 items with 8.00 cycles a swap and a latency of 14
cycles. At 64 they are ``make bench-64``, which sets CONTEXTS_PER_ENGINE in a
copy of the RTL and runs only the two new tasks, in about a minute. Task
``fetch_ahead_on_every_record`` of the overflow run expects the new order
(the write-around leaves while the restore is held, and the fetch after it
has been taken), so at a243400 it fails with "engine 0 never wrote tag
02d233 around".

The protocol models, the review table and a scratch random bench of the
review are described in the Cirque-CSU design review, rows H1 to H5. Task
``refill_waits_for_save`` keeps an engine model that holds restore ready
while any save is pending, which the interface now excludes (finding H5).
