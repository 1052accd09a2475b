Cluster 12: the kept top flow through global route on interim views
====================================================================

Run: ``openroad`` on ``flow/csu_cluster/partition_insertion.tcl``,
``floorplan.tcl``, ``pdn.tcl``, ``place.tcl``, ``scan_stitch.tcl``,
``cts.tcl`` and ``grt.tcl`` of commit 7245248 (the flow that cluster 11
kept), with ``NUM_CORES=4`` and ``PARTITION_VIEWS`` set to views written one
corner a session from the clock-tree database of partition 10. The top's
synthesized netlist is that of commit 5b0619f. The run checked whether the
kept flow's global route converges, ahead of a run on the routed
partition's views.

Results
-------

Placement took 17 min 43 s, at 75% of the free area, with every register,
output and partition pin met at SS on ideal clocks (partition pins +2.4 ps)
and no cell east of the notch's face. The tree took 11 min 31 s. It reached
the partition pins 321.3 to 321.5 ps after the root at SS (lag error
-6.4 ps) and 231.1 to 231.4 ps at FF (-24.2 ps), and the top's own 131
registers at 128.3 ps. After repair setup read -75.9 ps at SS (TNS
-487.3 ps) and hold +7.9 ps at FF.

Global route converged after 15 extra iterations (14 min 22 s) with no
overflow, at 12.2% of the M2 to M7 tracks::

    M4             1146416        394041           34.37%             0 /  0 /  0
    Total         10619310       1298099           12.22%             0 /  0 /  0
    routed       slow   setup worst    -55.8 tns     -117.6  hold worst    -11.9 tns     -178.4
    routed       fast   setup worst    203.0 tns        0.0  hold worst    -78.3 tns   -17781.9

The first repair round then spent about 50 minutes in ``repair_design`` on
one thread and stopped in legalization::

    [INFO DPL-0035]  u_spill_arbiter/gen_column\[3\].u_column/wire18954
    [ERROR DPL-0036] Detailed placement failed.

A repair buffer of column 3's spill stage could not be placed, most likely
over the hard half-spine beside the notch, since the stage moves cells off
the blockages before each legalization at placement but not after repair
at global route. No database was written.

Not checked
-----------

The clock-tree stage's -75.9 ps at SS against cluster 11's -1.9 ps on the
same flow was not traced; the views differ (partition 10's tree against
the earlier build's). Detailed route, ECO, finishing and views of the top
have still not run.
