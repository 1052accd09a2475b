Cluster 17: a branch of its own for column 3's partition clock
==============================================================

Column 3's partition pins came 37 ps (SS) after the other columns' in
cluster-15, because the east branch's net must pass the notch and runs
north over partition 3 on M6 and M7. The trial asked whether a buffer of
its own for column 3, beside the east branch buffer, takes that lag out by
relieving the east branch's load.

Run: a scratch OpenROAD session on 2 threads, reading signoff-02's top
clock-tree database (``build/csu_cluster/5_2_cts.odb`` in the clone),
with the global-route stage's layers and adjustments and
``global_route -congestion_iterations 100 -allow_congestion``, then
``estimate_parasitics -global_routing`` and the partition pins' clock
arrival. The base case ran the same session with the tree unchanged. In
the trial a second trunk buffer (BUFx12f, as the branch) (``partition_clock_east_3``),
legalized beside ``partition_clock_east`` at (420.1, 138.2) um, drives
leaves 3 and 7, and the east branch keeps leaves 2 and 6. The session
script was a scratch file and is not committed.

.. table:: Partition pin clock arrival at global route (ps)

   ======  ==============  ==============  ==============  ==============
   Case    Columns 0, 1    Column 2        Column 3        Column 3 less
           SS / FF         SS / FF         SS / FF         column 0, SS
   ======  ==============  ==============  ==============  ==============
   Base    305.8 / 216.8   311.8 / 216.3   338.5 / 240.5   +32.7
   Split   298.2 / 208.2   292.3 / 208.8   328.3 / 236.0   +30.1
   ======  ==============  ==============  ==============  ==============

Column 3's pins came 10 ps earlier, but column 2's came 20 ps earlier too,
so the spread between columns stayed at 30 to 36 ps. The lag is in the
detoured wire itself, not in the branch buffer's load, and the split was
not taken into the flow. Balancing the other columns to column 3 at global
route, with the same delay ahead of the top's register tree, is the fix
that remains; it has not been written.
