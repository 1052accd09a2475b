=========================
Cirque-CSU hand-off views
=========================

1 Scope
=======

``make handoff`` copies the views of both levels into ``build/handoff``, one
folder a level, and writes ``build/handoff/MANIFEST`` with the commit that
they were taken at and a SHA-256 checksum for each file. Every file that
the flow writes must be present and no older than its level's final
database, so that no view from an earlier route is handed off. The views of
release 1.0 come from run signoff-07; section 4 names the run and commit
of each.

2 Views
=======

+------------------------------+-------------------------------+----------------------------------------------------+
| File                         | Written by                    | What it models                                     |
+==============================+===============================+====================================================+
| ``LEVEL.lef``                | ``flow/LEVEL/abstract.tcl``,  | The outline, pins and obstructions. Occupied       |
|                              | slow session                  | layers are obstructed over the whole outline. From |
|                              |                               | commit 6af86a9 the cluster's obstructions follow   |
|                              |                               | its polygon, so the notch is free on every layer.  |
+------------------------------+-------------------------------+----------------------------------------------------+
| ``LEVEL_slow.lib``,          | ``flow/LEVEL/abstract.tcl``,  | Timing at SS, FF and TT, each written in a session |
| ``LEVEL_fast.lib``,          | one session a corner          | with only its corner loaded, from the routed       |
| ``LEVEL_typical.lib``        |                               | database and its SPEF, with the clock propagated   |
|                              |                               | and the block's own insertion in every arc. The    |
|                              |                               | SDC that they are written from has no              |
|                              |                               | ``set_driving_cell``. Every input pin carries      |
|                              |                               | ``max_transition`` of 320 ps (the cluster's from   |
|                              |                               | commit 6af86a9).                                   |
+------------------------------+-------------------------------+----------------------------------------------------+
| ``6_final.v``                | ``flow/LEVEL/finish.tcl``     | The routed netlist from ``write_verilog``, without |
|                              |                               | supply connections.                                |
+------------------------------+-------------------------------+----------------------------------------------------+
| ``6_final.spef``             | ``flow/LEVEL/finish.tcl``     | Parasitics from OpenROAD's extraction with the     |
|                              |                               | platform's one rule set. ASAP7 has one extraction  |
|                              |                               | corner, so one SPEF serves SS, TT and FF.          |
+------------------------------+-------------------------------+----------------------------------------------------+
| ``6_final.gds``              | ``flow/LEVEL/finish.tcl``     | The layout, with the SRAMs' and, at the top, the   |
|                              |                               | partitions' layouts merged.                        |
+------------------------------+-------------------------------+----------------------------------------------------+
| ``LEVEL_func.sdc``,          | committed, ``constraints/``,  | The SDC of each mode, as ``signoff`` reads it, and |
| ``LEVEL_shift.sdc``          | from commit 6af86a9           | the only constraints handed off. ``make handoff``  |
|                              |                               | fails if a copy differs from its committed file.   |
+------------------------------+-------------------------------+----------------------------------------------------+

3 What the views leave out
==========================

- The SRAMs have a typical-only timing view. ``signoff`` derates their
  cells by 10%, and every figure on a path through an SRAM is an estimate.
  The Liberty views of both levels carry that estimate in their arcs.
- The Liberty views hold no power tables. Power for one cluster and for
  twelve is given in the integration notes, section 6.
- The Liberty views model the clock as the block's own insertion from its
  pin, with source latency 0. The chip adds its own latency to the pin.
- The views are written in ``func``. The ``shift`` mode's timing is in its
  SDC only.
- The LEF abstract gives no antenna figures for the block's pins.

4 Release views
===============

Release 1.0's views are those that ``make handoff`` copied in run
signoff-07, one ``make signoff`` from a clean checkout of commit 679f67e,
from the databases that the run signed off. Sizes are in bytes.

==================================  ============  ===========================================
File                                Size          Note
==================================  ============  ===========================================
csu_partition/6_final.gds           65,182,236    SRAM layouts are empty stubs
csu_partition/6_final.v             8,821,720
csu_partition/6_final.spef          79,236,068
csu_partition/6_final.sdc           602,657
csu_partition/csu_partition.lef     285,229
csu_partition/csu_partition_*.lib   about 1.07 M  694 pins and buses with the 320 ps limit
csu_cluster/6_final.gds             135,135,790   the partitions' layouts merged
csu_cluster/6_final.v               10,556,627
csu_cluster/6_final.spef            70,993,983    the top's own nets
csu_cluster/6_final.sdc             2,668,643
csu_cluster/csu_cluster.lef         1,124,933     obstructs the notch (below)
csu_cluster/csu_cluster_*.lib       about 4.5 M   no input limit (below)
==================================  ============  ===========================================

Release 1.0's views miss three items of the hand-off, all fixed on main
after the release (commit 6af86a9) and not in a release yet. A slow-corner
session of the fixed abstract stage, run outside make at commit e557fa0 on
signoff-07's final top and SPEF, limited 2,830 input pins to 320 ps and cut
20 obstructions to the outline; those views were not handed off.

- the cluster's LEF obstructs the notch on every layer, so the chip's
  floorplan must cut the notch out of it (``signoff/pending``,
  ``cluster-abstract-notch``);
- the cluster's Liberty views give the input pins no ``max_transition``;
- the mode SDCs and the manifest are not in ``build/handoff``; the mode
  SDCs are the committed ``constraints/csu_*_func.sdc`` and
  ``constraints/csu_*_shift.sdc`` of commit 679f67e.

Release 1.0's ``6_final.sdc`` files are the finishing stages' session
constraints, in which the flow's constraint reader lifts the func mode's
case analysis on ``scan_en`` and cuts paths from it. They are not
constraints of either mode, and the hand-off no longer carries them. Use the
committed mode SDCs instead.

The top's views rest on a top that is not signed off (SIGNOFF FAIL in
signoff-07, ``signoff/pending``). The partition's views rest on a signed-off
partition.
