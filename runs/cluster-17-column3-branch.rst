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
detoured wire itself, not in the branch buffer's load.

A second trial kept column 3's own buffer and put one BUFx4 delay cell
(``CLOCK_DELAY_CELL``) ahead of the west branch and of column 2's branch,
so that column 3 gains a cell's delay on the others. The tree stage now
builds it (``flow/csu_cluster/cts.tcl``), and the stage was run on
signoff-02's scan database in a scratch folder, on 4 threads, followed by
the same global route session:

.. table:: Partition pin clock arrival with column 3 a cell ahead (ps)

   ===================  ==============  ==============  ==============  ======
   Case                 Columns 0, 1    Column 2        Column 3        Spread
                        SS / FF         SS / FF         SS / FF         SS
   ===================  ==============  ==============  ==============  ======
   Base, global route   305.8 / 216.8   311.8 / 216.3   338.5 / 240.5   32.7
   Trial, global route  330.3 / 226.0   320.8 / 224.4   332.3 / 239.8   14.6
   Tree stage, its      329.9 / 233.0   324.6 / 232.4   292.8 / 213.1   37.1
   estimate
   Tree stage, global   337.0 / 235.1   319.6 / 223.4   344.0 / 250.5   24.4
   route
   ===================  ==============  ==============  ==============  ======

Column 3's figure is its later pin (partition 3's). In the tree stage the
register tree's lag loop ran as usual and stopped at +15.1 ps against its
20 ps target (4 delay buffers), and setup after repair read -1.2 ps at SS
on the estimates, against +0.4 ps without the change. With the stage's own
placement of the new buffers column 2 came 17 ps ahead of columns 0 and 1,
because its branch now drives two leaves and the west branch four, so the
spread at global route is 24.4 ps rather than 14.6.

Cluster-15's record tells of a trial that gave columns 0 to 2 one more
leaf buffer and was dropped, because a partition input ended at -25.3 ps
of setup. The global-route stage was therefore run in full on the
scratch tree database (4 threads), repair included, and compared with
signoff-02's own global-route stage:

.. table:: Global-route stage after repair (ps, SS setup and FF hold)

   ================  =========  =========  ====================  =============
   Tree              Setup      Hold       Partition pins, SS    Registers, SS
   ================  =========  =========  ====================  =============
   signoff-02        +1.1       +5.4       298.3 to 347.6        mean 560.4
   Column 3 ahead    +5.4       +7.0       324.2 to 348.2        mean 586.3
   ================  =========  =========  ====================  =============

Setup and hold came out better, and the pins' spread fell from 49.3 to
24.0 ps. The change has not been through detailed routing, and signoff-02
was built without it.
