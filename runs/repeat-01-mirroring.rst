Repeat 01: stages rebuilt from the same inputs
==============================================

The top's setup moved 15 to 25 ps from one build to the next, and
signoff-05 did not reproduce signoff-02's partition. With the thread counts
pinned (commit 98edbfa), the partition's stages were rebuilt from the same
databases and compared with signoff-07's, file by file.

Run: a clone at 679f67e beside signoff-07's clone, with signoff-07's
synthesized netlist, ``make build/csu_partition/6_1_grt.odb`` (11 threads),
then single stages with ``openroad`` on copies of signoff-07's databases.
Databases were compared as files with ``cmp`` and as DEF written by
``write_def``.

.. table:: Partition stages rebuilt at 679f67e

   ===========================  ================================  ==============================================
   Stage and input              Result                            Difference
   ===========================  ================================  ==============================================
   Floorplan, power grid        same ``.odb``, byte for byte      none
   Placement                    DEF differs in one line           ``u_staging_buffer/g_slot[2].stored_data[83]``
                                                                  FN against N; ``DPL-0020`` mirrored 12,556
                                                                  cells against 12,557; paths report the same
   Scan stitching               chains and netlist the same       none
   Clock tree, twice from the   DEFs differ in one line each      one cell's orientation
   rebuilt placement
   Global route, from the       congestion report and paths       worst endpoint ``scan_out[3]`` +11.4 ps
   rebuilt tree                 differ                            against +18.9 ps
   Global route, twice from     same paths report and             none
   signoff-07's tree database   congestion report as
                                signoff-07's
   ``optimize_mirroring`` on    same DEF three times, on 1 and    none
   the placed database, alone   on 11 threads, and under
                                ``setarch -R``
   ===========================  ================================  ==============================================

Diagnosis: within a stage, ``optimize_mirroring`` breaks ties between
equal wirelengths in an order that follows where objects lie in memory.
After the stage's multi-threaded steps that order changes between runs,
while a session that only reads the database from its file repeats it.
One flipped cell then changes global route's repair, and every later
stage.

Fix (this commit): ``optimize_mirroring_repeatable`` in
``flow/common/backend.tcl`` writes the stage's database, mirrors it in a
session of its own (``flow/common/mirror_session.tcl``) and takes the new
orientations back. All four stages that mirrored now use it: placement
and clock tree at both levels.

With the fix, the partition's placement was built twice from
signoff-07's power-grid database (``BUILD_DIR`` in ``/tmp``, 11 threads):
both mirrored 12,556 cells, and the two ``4_place.odb`` files are the
same byte for byte, as are their paths reports. Scan stitching and the
clock tree, run on each (commit 6af86a9), gave the same ``5_1_scan.odb``
and ``5_2_cts.odb`` byte for byte, with 13,641 cells mirrored in both.

The top's placement, built twice with the fix from signoff-07's
power-grid database and partition views (commit 6030cb8, 11 threads, the
two runs side by side), mirrored 12,519 cells in both (12,520 in
signoff-07's own placement, without the fix), and the two ``4_place.odb``
files are the same byte for byte. Scan stitching and the clock tree run on
each gave the same ``5_1_scan.odb`` and ``5_2_cts.odb`` byte for byte (14,200
cells mirrored in the tree stage of both). Global route, run twice from
the first of these tree databases, gave the same ``6_1_grt.odb`` byte for
byte.

Not run: the fixed flow past global route at the top and past the clock
tree at the partition, and detailed route at either level. A full build
with the fix has not run, so the margin for what still moves is not yet
measured, and the specification states none.
