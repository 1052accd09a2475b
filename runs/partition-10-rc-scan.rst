Partition 10: fitted layer RC, scan-input exception and clock edge limit
========================================================================

Run: ``make THREADS=8 partition-route`` in a build folder that started
empty, from synthesis to the ECO, at the content of commit a53b53a (the
stamps hash every input, and later commits left the partition's inputs
unchanged). Corners slow and fast, func SDC, estimated parasitics up to
global route and extracted after detailed route. SRAM paths rest on the
typical-only view, so their figures are estimates.

Cause
-----

The whole sign-off of partition 09 failed on slack, electrical and clocks,
and its layout check found the flow's wire estimates off the extraction::

    setup -168.9 ps at SS, func mode, at four chain-head SI pins from scan_in
    54 pins over the 320 ps slew limit at SS, worst 369.1 ps
    3 register clock pins over the 60 ps edge at TT, worst 63.7 ps
    M2 R +47.6% C -7.0%, M3 R +14.9% C -13.2%, M4 R +11.5% C -7.0%

The flow had cut setup from ``scan_in`` while the func SDC did not, so hold
repair filled the chain heads with delay cells that sign-off then timed for
setup. A first try of this run timed both, and hold repair at the tree
stopped at -44.9 ps on those four pins, because the FF hold window and the
SS setup window do not overlap there.

Fix
---

* The func SDC cuts setup from ``scan_in``, with its reason, and keeps
  hold, which the flow repairs with the shift mode's budget. With
  ``scan_en`` at 0 every scan flop takes D, which ``make
  check-scan-paths`` proves on the stitched netlist (4 ports, 4 SI pins,
  5,226 SE pins following ``scan_en``).
* ``set_flow_rc`` sets M2 to M5 to the figures fitted on the extracted
  partition 09, the placement estimate to their mean weighted by routed
  length, and the clock wire to the tree's own mean. Placement now uses it
  too, in place of the platform's figures.
* ``limit_clock_slew`` holds the tree to 72 ps at SS in building and
  repair, and repair keeps 10% slew and load margins at every stage.
* The ECO holds only cells whose master and place are unchanged, so a
  resized cell is legalized, and it checks the placement before routing.

Stages
------

The table gives each stage's figures from the stage's own report.

.. table:: Partition 10 by stage (ps)

   ================  ==========  ========  =======  ===========================
   Stage             Setup SS    Hold FF   Wall     Notes
   ================  ==========  ========  =======  ===========================
   Placement         +148.4      n/a       8 min    ideal clocks, 55%
   Clock tree        +2.6        +6.4      5 min    772 hold cells
   Global route      +3.9        +10.0     10 min   no overflow, 353 hold cells
   Detailed route    +9.7        +4.2      144 min  extracted, 0 violations
   ================  ==========  ========  =======  ===========================

The tree's register arrivals at SS were 249.1 to 309.6 ps (mean 279.4)
after repair, and 239.1 to 306.7 ps (mean 278.0, skew 67.6) once
extracted, against 276.8 ps in partition 09. The limit on the clock edge
cost about 2 ps of mean insertion.

Global route used 44.9% of the M2 to M5 tracks with no overflow after 9
extra iterations. Before repair it read -45.0 ps at SS and -17.5 ps at FF,
and two rounds brought both within the floors. The router needed 14 passes,
against 20 in partition 09, but 144 minutes on 8 threads against 63::

    Number of violations = 17318, 4552, 4007, 318, 128, 105, 99, 86, 86, 17, 17, 3, 3, 0

The routed wire is 345,559 um (M2 76,286, M3 132,204, M4 89,719, M5
47,348) with 460,321 vias.

Its worst slew was 454.9 ps at ``u_staging_buffer/_3844_/A`` against the
320 ps limit, on a net that global route had estimated within the 10%
margin. The ECO found 13 slew misses and 2 hold endpoints within its 5 ps
margin, inserted 15 buffers and 2 hold cells, and routed 32 nets again.

ECO
---

The ECO's legalization held every unchanged cell and left none
overlapping, but its router then hit a pin without access
(``DRT-1231``, on the SE pin of ``u_spill_buffer/g_slot[2].stored_data[230]``),
routed that net again, and held at 485 violations from its sixth pass on::

    Number of violations = 1740, 998, 956, 507, 494, 485, 485, ... 485

It was stopped after 40 passes, so no ECO database exists and make's
``6_3_eco`` target is unbuilt. A trial that padded only the new and
resized cells (2,144 cells with the taps) hit the same ``DRT-1231`` on the
same SE pin and stood at 484 violations in its first pass, so padding the
ECO's cells is not the cure; it was stopped. The SE pin's net is one that
the ECO touched, and what blocks the pin's access was not read. The
finishing stage ran on the routed database instead, outside make, into
``build/p10-noeco`` (``BUILD_DIR=build/p10-noeco
ECO_ODB=build/csu_partition/6_2_route.odb``): no antenna violation, and the
same +9.7 ps SS setup and +4.2 ps FF hold. The pictures
``runs/partition-route.png`` and ``runs/partition-congestion.png`` come
from that database and from the global route.

Layout check
------------

``make check-layout-partition`` on that database found the layer RC
within 5% of extraction on every layer (M2 +0.1% R and -2.5% C, M5 -3.9%
C, clock wire -0.3% R and -1.4% C), 58.1% utilization and 2.3% SLVT (782
of 33,888 cells). It fails on the insertion (278.0 ps against 250 ps) and
on the stage margins. Fitted as medians on this run, they leave a mean
error of 46.3 ps at placement and 40.4 ps at the clock tree against 40 ps,
because the spread at those stages is wider than the limit. Global route
leaves 19.6 ps.

Sign-off
--------

``signoff run signoff/csu_partition.toml -j 4 -D
odb=build/p10-noeco/6_final.odb -D gds=build/p10-noeco/6_final.gds`` at
the content of commit 56836fb, with the pending list as it stood before it,
took 49 minutes beside other runs::

    figures: synth_cells=30506 die_area_um2=14067 cell_area_um2=5261.7
             wire_length_um=3.4556e+05 power_mw=29.46 setup_slack_ns=0.026088
             hold_slack_ns=0.004225 timed_endpoints=22868 exceptions=3
    SIGNOFF FAIL csu_partition (not signed off): 24 passed; failed: slack;
    open: clocks, electrical, record

Slack's only failing item was its own pending row, under which nothing
failed any more, so the row is gone from the list. Routing, DRC, LVS,
equivalence, gate-level simulation, crossings, exceptions, coverage,
mutants, power and IR (0.303% on VDD and 0.296% on VSS against 0.4%)
passed. Electrical stays open at 113 slew pins at SS (worst 435.4 ps at
``u_staging_buffer/_3844_/A``), which the ECO would have repaired, clocks at
8 register clock pins over 60 ps at TT (worst 72.5 ps on a gated leaf net
of 17 flops that one ``BUFx24`` drives), and record because this database
is not the flow's final one and was not recorded.

Not checked
-----------

The clock-edge limit of the tree did not bound the routed leaf nets, and a
smaller sink cluster was not tried. The ECO's stall was not traced to its
cause. The views for the top were not written from this database, so the
top still has none from a routed partition.
