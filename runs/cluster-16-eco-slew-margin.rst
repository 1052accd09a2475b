Cluster 16: ECO with a slew margin (stopped)
============================================

Run: ``make -o ... -o build/csu_cluster/6_2_route.stamp THREADS=4
ROUTE_THREADS=4 cluster-route`` in the cluster-15 clone, brought to commit
b30908e, so that make ran the ECO again on cluster 15's routed database,
now with the delay cells at hold endpoints that repair leaves (81dad92)
and a slew margin of 20% in the ECO's repair_design (b30908e). Corners
slow and fast, the flow's extraction of the routed top.

What it did
-----------

Against cluster 15's ECO on the same database::

                              cluster 15 ECO     cluster 16 ECO
    slew misses repaired      39                 176 (20% margin)
    buffers from that repair  26                 164, in 162 nets
    hold buffers              116                116
    delay cells at endpoints  none               1 (HB1 at u_partition_3/engine_restore_ready)
    cells moved off the spine 2                  63
    nets routed again         378                652
    router, first pass        1,612 in 38 min    5,050 in 58 min
    router, second pass       75 in 40 min       3,507 at 40% after 22 min

Both ran on 4 threads. Cluster 16 ran beside more work (the clean make's
partition stages, cluster 15's sign-off drc and a CI run), so its times
are not comparable one to one, but its violation counts are. The run was
stopped in the second pass, and the margin was taken out again (07086df):
the router would have needed hours more, and sign-off had found only 29
pins over on about 7 nets in cluster 15. The delay-cell step stays; its
cell brought that endpoint to +7.7 ps of hold at FF on the flow's
extraction before the route.

Not checked
-----------

No routed or signed-off database came from this run. A slew repair that
takes only the nets failing on the extracted wires, rather than a margin
over all nets, has not been written.
