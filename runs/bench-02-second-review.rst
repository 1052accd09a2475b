Bench 02: cases S1 to S3 of the second plan review
==================================================

Run: ``signoff run signoff/csu_cluster.toml -j 3 --only lock,design,bench``
and the same with ``signoff/csu_partition.toml``, on the RTL of the freeze
(commit 5b0619f) with the testbench and reference model of the commit that
adds this record. Both ended in ``SIGNOFF PARTIAL`` with every item passed
(bench 13 of 13 at the top in 3 min 14 s, 12 of 12 at the partition in
3 min 1 s), and ``make check-reference`` passed with 72 checks. No RTL was
changed.

Cases
-----

Each case of the second review was built as a task of the reviews run, at
the sizes the review gives. Cases S1 to S3 of the design review table hold
the findings.

* ``refill_waits_for_save`` (S1) runs on engines 0 and 7 with the bench
  option ``restore_after_save``, which holds ``restore_ready`` low while
  the engine has a save outstanding. Restore B is held in the restore slice
  and staging slots 2 and 3 while refill C has read rows 0 and 1, and save
  S2 must then go in for B to leave.
* ``fetch_under_full_load`` (S2) runs on engine 3 with one swap and one
  hint every 8 cycles, and hints a priority 7 write-around record at each
  of the 8 phases of the swap, behind priority 0 refills. The bounds are
  those of interface section 9 for column 3, 19 + 3c and 30 + 4c cycles.
* ``reset_at_minimum`` (S3) holds ``core_rst_n`` low for exactly 4 cycles
  in mid-traffic, with a write-around beat and a refill waiting at the
  ports, and every engine offers a save at the first edge after it.

The bench printed::

    refill beside save, engine 0: S1 saved at +5, S2 saved at +16, B shown at +7 with S2 at 2 beats, B +17 to +20, C +21 to +24, bound 32
    fetch under load, engine 3 phase 0: 4 waking at the hint, fetch sent at +24, restored at +38 after 5 refills, bounds 28 and 42
    fetch under load, engine 3 phase 7: 5 waking at the hint, fetch sent at +25, restored at +39 after 6 refills, bounds 28 and 42
    minimum reset: core_rst_n low for 4 cycles, every engine's beat 0 taken at edge H+4

.. table:: Cases and results

   ====  ======================  ==============================  ===========
   Case  Task                    Measured                        Bound
   ====  ======================  ==============================  ===========
   S1    refill_waits_for_save   last restore beat at +24        32
   S2    fetch_under_full_load   fetch +22 to +25, restore +36   28 and 42
                                 to +39
   S3    reset_at_minimum        beat 0 of every engine at H+4   H+4
   ====  ======================  ==============================  ===========

Bad inputs
----------

Each check was run once with a bench-only fault, outside the default runs:
``+review_fault=restore_held`` (the engine never takes B) stopped with
``engine 0 hangs: 33 cycles after the hints``, ``+review_fault=slow_memory``
(cluster memory answers 40 cycles late) with ``fetched context restored 78
cycles after its hint, bound 42``, and ``+review_fault=short_reset`` (a
pulse of one cycle) reproduced the case of S3: pre-reset data at a restore
port and pre-reset write-around beats at cleared memory.

Coverage and mutants
--------------------

CI at commit 56836fb ran both on this testbench. Coverage stayed at 100% of
lines and 99.3% of branches at both levels. The partition's mutants fell
from 30 of 30 to 29 of 30 (17 of 20 in control, against bars of 26 and
14). Mutant 4, ``lane_valid[2]`` stuck at 1 in the hint match's record
compare, now survives, because the new tasks moved the random traffic that
had caught it. It stands in the pending list until a directed case catches
it. The top's stayed at 28 of 30 and 19 of 20.

The overflow run's task ``record_waits_for_own_hint`` is that case. Each
engine holds records below its group with unhinted write-arounds, takes
four hints in one cycle on the four lanes, and parks the same four tags
again so that they go around. No fetch or restore may come before each
record's own hint, and engines e and e+4 take two lane rotations each, so
every lane meets every record in all eight partitions. A first version
that wrote around into record 0 alone did not catch mutant 4, which breaks
only lane 2 against record 15. With the task, ``signoff run --only
lock,design,bench,mutants`` gave 30 of 30 and 17 of 20 at the partition,
the mutant failing in the overflow run with ``engine 7 restored tag bf2c52
of record 15, which lane 2 carried before its save, without a hint``, and
28 of 30 and 19 of 20 at the top. The partition's runs took 16.0 s in all
and the overflow run grew from 27,189 to 30,123 cycles.
