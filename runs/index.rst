Runs
====

The table lists every run that decided something, with the furthest stage
it reached and its figures. Setup slack is the worst at SS with 5% OCV and
30 ps of uncertainty, hold the worst at FF with 8 ps. Up to placement both
are on ideal clocks, from the clock tree on they are on propagated clocks,
and at detailed route they are on extracted parasitics. Figures on paths
through an SRAM rest on its typical-only view and are estimates. The record
named in the last column gives the commands, the commit and what went
unchecked.

.. table:: Runs by level and stage

   ============  =========  ===================  ========  =====  =========  ========  ======  ==========  ===============================
   Run           Level      Stage reached        WNS (ps)  TNS    Hold (ps)  Overflow  DRC     Area (um2)  Record
   ============  =========  ===================  ========  =====  =========  ========  ======  ==========  ===============================
   synth-01      both       synthesis            +339.7    0      n/a        n/a       n/a     n/a         ``synth-01-sizing.rst``
   bench-01      both       RTL simulation       n/a       n/a    n/a        n/a       n/a     n/a         ``bench-01-rtl.rst``
   rtl-01        top        RTL simulation       n/a       n/a    n/a        n/a       n/a     n/a         ``rtl-01-request-queue-ready.rst``
   partition-01  partition  floorplan            n/a       n/a    n/a        n/a       n/a     9,636       ``partition-01-resize.rst``
   partition-02  partition  placement            +158.2    0      n/a        n/a       n/a     9,817       ``partition-02-scanenable.rst``
   partition-03  partition  placement            +234.0    0      -25.0      0         n/a     7,659       ``partition-03-place.rst``
   partition-04  partition  clock tree           +16.9     0      +7.0       n/a       n/a     8,111       ``partition-04-cts.rst``
   partition-05  partition  global route         -9.4      n/a    +2.4       0         n/a     n/a         ``partition-05-grt.rst``
   partition-06  partition  detailed route       n/a       n/a    n/a        0         21,188  n/a         ``partition-06-route.rst``
   partition-07  partition  detailed route       +9.8      0      +0.6       0         0       8,097       ``partition-07-padding.rst``
   partition-08  partition  clock tree (stop)    +24.0     0      +6.4       n/a       n/a     7,966       ``partition-09-slvt-tree.rst``
   partition-09  partition  GDS, no ECO          -168.9    -464   -0.1       0         0       8,096       ``partition-09-slvt-tree.rst``
   partition-10  partition  GDS, no ECO          +26.1     0      +4.2       0         0       8,133       ``partition-10-rc-scan.rst``
   partition-11  partition  GDS, no ECO          +6.8      0      +6.4       0         0       8,157       ``partition-11-slew-margin.rst``
   partition-12  partition  GDS (make)           +15.4     0      +7.3       0         0       8,160       ``partition-12-stray-buffers.rst``
   partition-13  partition  GDS (make)           +31.7     0      +5.3       0         537     n/a         ``partition-13-stray-groups.rst``
   signoff-01    partition  GDS (clean make)     +18.1     0      +6.7       0         0       5,287       ``signoff-01-clean-make.rst``
   partition-14  partition  ECO and GDS (make)   +17.6     0      +6.7       0         0       n/a         ``partition-14-eco-slew-mend.rst``
   signoff-02    partition  signoff PASS         +22.7     0      +6.4       0         0       5,291       ``signoff-02-clean-make.rst``
   signoff-02    top        detailed route       +1.1      0      +5.4       0         627     n/a         ``signoff-02-clean-make.rst``
   signoff-03    top        signoff (fail)       +10.3     0      +3.4       0         0       4,566       ``signoff-03-west-port-band.rst``
   signoff-04    top        signoff (open)       +10.7     0      +4.5       0         0       4,566       ``signoff-04-eco-driver-buffers.rst``
   signoff-05    partition  signoff PASS         +25.5     0      +7.3       0         0       5,293       ``signoff-05-clean-make.rst``
   signoff-05    top        signoff (fail)       -14.6     -117   +2.7       0         0       4,655       ``signoff-05-clean-make.rst``
   signoff-06    top        signoff (fail)       +0.5      0      +4.8       0         0       4,750       ``signoff-06-view-limits-top.rst``
   signoff-07    partition  signoff PASS         +22.7     0      +6.4       0         0       5,291       ``signoff-07-release.rst``
   signoff-07    top        signoff (fail)       -28.1     -57    +5.2       0         0       4,786       ``signoff-07-release.rst``
   cluster-01    top        power grid           n/a       n/a    n/a        n/a       n/a     n/a         ``cluster-01-polygon.rst``
   cluster-02    top        power grid           n/a       n/a    n/a        n/a       n/a     n/a         ``cluster-02-mesh.rst``
   cluster-03    top        placement            +20.8     0      n/a        n/a       n/a     n/a         ``cluster-03-place.rst``
   cluster-04    top        placement (stopped)  n/a       n/a    n/a        n/a       n/a     n/a         ``cluster-04-endpoints.rst``
   cluster-05    top        trial global route   +20.8     0      n/a        24,064    n/a     n/a         ``cluster-05-notch.rst``
   cluster-06    top        placement            -36.1     -36.7  n/a        n/a       n/a     n/a         ``cluster-06-place.rst``
   cluster-07    top        scan chains          +22.4     0      n/a        n/a       n/a     3,961       ``cluster-07-views.rst``
   cluster-08    top        clock tree           -1.4      -3.9   +7.6       n/a       n/a     4,529       ``cluster-08-cts.rst``
   cluster-09    top        global route (stop)  n/a       n/a    n/a        44,256    n/a     n/a         ``cluster-09-grt.rst``
   cluster-10    top        global route         -6.0      -10.8  +8.7       0         n/a     n/a         ``cluster-10-notch-split.rst``
   cluster-11    top        clock tree           -1.9      -1.9   +10.7      n/a       n/a     n/a         ``cluster-11-split-budgets.rst``
   cluster-12    top        global route (stop)  -55.8     -118   -78.3      0         n/a     n/a         ``cluster-12-interim-grt.rst``
   cluster-13    top        global route         -13.6     -29    +0.2       0         n/a     4,595       ``cluster-13-repair-legalize.rst``
   cluster-14    top        GDS (outside make)   -3.3      -3.3   -11.7      0         2       4,569       ``cluster-14-partition11-views.rst``
   cluster-15    top        GDS (make, clone)    -9.1      -51.5  -22.0      0         0       n/a         ``cluster-15-pin-pieces.rst``
   cluster-16    top        ECO route (stop)     n/a       n/a    n/a        n/a       3,507   n/a         ``cluster-16-eco-slew-margin.rst``
   cluster-17    top        trial global route   n/a       n/a    n/a        n/a       n/a     n/a         ``cluster-17-column3-branch.rst``
   cluster-18    top        ECO trial (signoff)  +10.3     0      +4.7       0         0       n/a         ``cluster-18-eco-partition-drivers.rst``
   cluster-19    top        ECO trial (signoff)  +10.7     0      +4.6       0         0       n/a         ``cluster-18-eco-partition-drivers.rst``
   cluster-20    top        trial global route   -3.7      -3.7   +1.3       0         n/a     n/a         ``cluster-20-view-input-limits.rst``
   cluster-21    top        ECO (no signoff)     -24.6     -192   -12.5      0         0       n/a         ``cluster-21-repeater-lanes.rst``
   repeat-01     partition  global route         +11.4     n/a    n/a        0         n/a     n/a         ``repeat-01-mirroring.rst``
   partition-15  partition  GDS (trial)          +1.0      0      +5.7       0         0       n/a         ``partition-15-placement-latencies.rst``
   cluster-22    top        ECO trial            -241.9    n/a    +5.1       n/a       0       n/a         ``cluster-22-eco-mend-trials.rst``
   cluster-23    top        ECO trial            -80.1     n/a    +5.0       n/a       0       n/a         ``cluster-22-eco-mend-trials.rst``
   signoff-08    partition  signoff (fail)       +12.8     0      +5.7       0         0       5,300       ``signoff-08-clean-make.rst``
   signoff-08    top        signoff (fail)       -334.8    -10k   +5.7       0         416     4,760       ``signoff-08-clean-make.rst``
   partition-16  partition  signoff (fail)       +21.3     0      +6.0       0         0       n/a         ``partition-16-stray-depth.rst``
   partition-17  partition  clock tree (trials)  n/a       n/a    n/a        n/a       n/a     n/a         ``partition-17-gate-drive.rst``
   signoff-09    partition  signoff (open)       +23.0     0      +7.2       0         0       5,318       ``signoff-09-clean-make.rst``
   signoff-09    top        global route (stop)  -11.6     -31.9  -41.2      0         n/a     n/a         ``signoff-09-clean-make.rst``
   cluster-24    top        global route (stop)  -66.3     n/a    -15.8      0         n/a     n/a         ``cluster-24-lane-logic.rst``
   cluster-25    top        global route (stop)  -887.5    -23k   -32.7      0         n/a     n/a         ``cluster-24-lane-logic.rst``
   cluster-26    top        global route (stop)  -769.1    -22k   -32.6      0         n/a     n/a         ``cluster-24-lane-logic.rst``
   cluster-27    top        global route         -0.5      -0.5   +2.0       0         n/a     n/a         ``cluster-24-lane-logic.rst``
   signoff-10    partition  signoff (fail)       +23.2     0      +7.5       0         1       5,319       ``signoff-10-clean-make.rst``
   signoff-10    top        global route (stop)  -96.1     -124   +2.9       0         n/a     n/a         ``signoff-10-clean-make.rst``
   partition-20  partition  global route (stop)  +12.4     0      +10.0      0         n/a     n/a         ``signoff-10-clean-make.rst``
   partition-21  partition  signoff (partial)    +21.5     0      +7.5       0         0       n/a         ``signoff-10-clean-make.rst``
   partition-22  partition  clock tree (stop)    n/a       n/a    n/a        n/a       n/a     n/a         ``signoff-10-clean-make.rst``
   rtl-02        partition  RTL simulation       n/a       n/a    n/a        n/a       n/a     n/a         ``rtl-02-held-restore.rst``
   signoff-11    partition  signoff PASS         +17.6     0      +4.5       0         0       5,294       ``signoff-11-clean-make.rst``
   signoff-11    top        signoff (fail)       -356.8    -831   +5.2       0         0       4,742       ``signoff-11-clean-make.rst``
   partition-23  partition  placement            +91.3     0      n/a        n/a       n/a     n/a         ``signoff-12-layout-mends.rst``
   cluster-28    top        global route         -0.7      -1     +3.6       0         n/a     n/a         ``signoff-12-layout-mends.rst``
   cluster-29    top        global route         +1.5      0      +2.9       0         n/a     n/a         ``signoff-12-layout-mends.rst``
   signoff-12    partition  signoff PASS         +16.7     0      +5.4       0         0       5,293       ``signoff-12-layout-mends.rst``
   signoff-12    top        signoff (open)       -45.0     -252   +5.1       0         0       4,872       ``signoff-12-layout-mends.rst``
   signoff-13    partition  signoff PASS         +16.7     0      +5.4       0         0       5,293       ``signoff-13-clock-balance.rst``
   signoff-13    top        signoff (open)       -52.0     -58    -14.3      0         0       4,774       ``signoff-13-clock-balance.rst``
   cluster-30    top        clock tree           +7.5      0      +6.2       n/a       n/a     n/a         ``signoff-14-tree-branches.rst``
   cluster-31    top        signoff (stop)       -230.9    -471   -4.3       0         1       n/a         ``signoff-14-tree-branches.rst``
   cluster-32    top        GDS (stop)           -117.4    -314   -1.2       0         n/a     n/a         ``signoff-14-tree-branches.rst``
   cluster-33    top        signoff (stop)       -7.0      -13    +6.0       0         1       4,729       ``signoff-14-tree-branches.rst``
   signoff-14    partition  signoff PASS         +16.7     0      +5.4       0         0       5,293       ``signoff-14-tree-branches.rst``
   signoff-14    top        signoff (open)       -7.0      -13    +6.0       0         0       4,729       ``signoff-14-tree-branches.rst``
   ============  =========  ===================  ========  =====  =========  ========  ======  ==========  ===============================

Notes on the table:

* partition-17 compares clock-tree estimates only; its record gives them.
  cluster-25 and cluster-26 give the figures of their global route before
  repair, since they were stopped during it; cluster-24 and signoff-09
  give them after the stage's last repair round, on which it stopped;
  signoff-10's top gives them at the end of its global route stage.
  signoff-11's top fails only on a pending row that its partition's pass
  left empty, with slack, clocks and electrical open.
  partition-21 is partition-20's neighbour in name only: it is signoff-10's
  routed partition taken through the ECO stage of e717796, and its sign-off
  ran the routing, slack, clocks and electrical items alone.

* synth-01's WNS is from the synthesized partition with ideal clocks and no
  wires. partition-01 and -02 ran at 64 contexts, every later run at 32.
* partition-03's hold is at FF before any hold repair (260 ``engine_save_*``
  inputs); partition-03's overflow is from a scratch global route.
* From partition-04 on, the clock tree is built and clocks are propagated.
  partition-05 is after global route with estimated parasitics.
  partition-06's DRC count is the router's own after its first pass, which
  did not converge; the run was stopped.
* cluster-03 and cluster-05 come from a copy of the placement stage in which
  the unconstrained-endpoint check warned instead of stopping (cluster-04),
  so they are not results of the committed stage. cluster-05's overflow is a
  trial global route of 5 iterations that did not converge, used only to
  rank two placements.
* partition-07's route is a trial on a copy of its global route, read with
  the flow's constraints (setup from ``scan_in`` cut); sign-off timing of the
  same database found four chain-head SI pins 198 ps short of setup at SS
  and 33 slew misses (``signoff run --only`` timing groups, see
  ``partition-09-slvt-tree.rst``). partition-08 was stopped after its clock
  tree, whose figures are given.
* partition-09's timing is that of the whole ``signoff run`` on its final
  database, which the finishing stage wrote from the detailed route because
  the ECO failed. The worst setup paths run from ``scan_in`` to four
  chain-head SI pins. The router's own count is 0, and signoff's routing
  check passes.
* cluster-10's figures are after two repair rounds at global route, on
  propagated clocks and estimated parasitics. Its placement was at +31.0 ps
  and its clock tree at -4.6 ps setup and +7.6 ps hold. The stage stopped in
  its report before writing its database.
* partition-10's timing is that of the whole ``signoff run`` on the
  database that the finishing stage wrote from the detailed route, outside
  make, because the ECO's router held at 485 violations. Setup and hold
  pass there. Its DRC count is the router's own.
* cluster-11's figures are those of its clock tree, on views of an earlier
  partition build; its trial global routes did not converge and were
  stopped. cluster-12's are those of its converged global route before
  repair, on views of partition 10's clock tree; repair stopped in
  legalization, so no database was written.
* partition-11's timing is that of the whole ``signoff run`` on the
  database that the finishing stage wrote from the detailed route, outside
  make, because its ECO was stopped unfinished. Its DRC count is the
  router's own, and signoff's drc check passes.
* partition-12's timing is that of the whole ``signoff run`` on make's own
  final database, the first that the ECO stage passed (nothing to repair).
  Its DRC count is the router's own, and signoff's drc check passes.
* cluster-13's figures are those of its global route after one repair
  round, on views of partition 10's routed database. Its detailed route was
  still running when the record was written.
* cluster-14's timing is that of a partial ``signoff run`` (no drc) on the
  top routed and finished outside make, with two router violations left
  and no ECO. Its area is signoff's cell area of the top's own cells.
* signoff-01 is ``make -j 2 signoff`` from a clean checkout at e961129.
  Its partition row gives the whole ``signoff run`` on make's final
  database, and its area is signoff's cell area. Its top had reached
  global route when the record was written.
* partition-14 is make's ECO and finishing stages at 9f8f399 again on
  signoff-01's routed partition. Its timing is that of a partial ``signoff
  run`` (electrical, slack and clocks; routing in a second run), its DRC
  count the ECO router's own.
* partition-13's timing is that of a partial ``signoff run`` (slack,
  clocks, electrical and routing) on make's ECO database. Its DRC count is
  the ECO router's own after 64 passes; the routed database before the ECO
  had none.
* cluster-15 was built by make in a clone on partition 12's views, to GDS
  with its ECO. Its timing is that of its whole ``signoff run`` (setup
  at SS, TNS in ps, hold at FF), and its DRC count the router's own after
  the ECO. Its global route read -3.2 ps SS and +1.3 ps FF. cluster-16's
  count is its ECO router's at 40% of the second pass, where it was
  stopped.
  The IR trials on cluster 14's routed database are in
  ``cluster-14-ir-trials.rst``.
* signoff-02's partition figures are those of its whole ``signoff run``;
  its top's are those of the global-route stage after repair, and its DRC
  count is the router's after its 17th pass, when the record was written.
  rtl-01 and cluster-17 have no timing of their own in the table.
* signoff-03 is make's top from placement on, in signoff-02's clone at
  7633f4b, with the partition and its sign-off kept from signoff-02. Its
  timing is that of its whole ``signoff run`` (setup at SS, hold at FF),
  its DRC count the ECO router's own (signoff's drc passes), and its area
  signoff's cell area of the top's own cells. The run's verdict was FAIL
  on a stale pending row (slack) and open on electrical.
* signoff-04 is make's ECO and every later top step, at e9fcebf, on
  signoff-03's routed top. Its columns read as signoff-03's.
* signoff-05 is one ``make signoff`` from a clean checkout of e6a360f,
  both levels; its figures are those of the whole ``signoff run`` of each
  level, its DRC counts the routers' own, its areas signoff's cell area.
* signoff-06 is make's top from detailed route on, at 3381f59, on
  cluster-20's global route in signoff-02's clone; its columns read as
  signoff-05's.
* signoff-07 is one ``make signoff`` from a clean checkout of 679f67e,
  release 1.0, both levels; its columns read as signoff-05's. The top's
  verdict was FAIL on placement (one tap distance), IR and a stale pending
  row (clocks), and open on slack and electrical.
* partition-15 ran on 4 threads; its timing is the flow's own extraction
  at the finishing stage, not ``signoff``'s.
* signoff-08 is ``make signoff`` at 480cdad from a clean clone (commits
  brought in before the stages that read them, see its record), both
  levels; its columns read as signoff-05's (the top's TNS, -10,100 ps, is
  shortened to -10k). The top's DRC count is the
  ECO router's, which ``signoff``'s routing check did not see. The partition's
  verdict was FAIL on port skew, the top's FAIL on port skew, levels and
  two stale pending rows, and open on slack and electrical.
* partition-16 is make's partition from the clock tree on at 1fa922a, on
  signoff-08's scan database, with ``make signoff-partition``; its figures
  are ``signoff``'s, its verdict FAIL on port skew at SS (56.2 ps).
* cluster-22 and cluster-23 are the ECO stage alone, 4 threads, on
  signoff-07's routed top; their timing is a scratch extraction with
  signoff's rules, which read signoff-07's ECO as ``signoff`` did.
* repeat-01's WNS is the rebuilt global route's worst endpoint, against
  +18.9 ps in signoff-07 from the same placement inputs.
* cluster-18 and cluster-19 are make's ECO and finishing stage with the
  changed ECO on signoff-03's routed top, in that run's clone; their
  timing is from ``signoff run --only slack,electrical``, their DRC count
  the ECO router's own.
* cluster-07 and cluster-08 ran on partition views written, with the
  tree's insertion propagated, from the clock-tree database of a
  clean-checkout build made before partition 07 (LVT tree). cluster-09's overflow is that of the first global
  route, before any extra iteration.

RTL freeze
----------

The RTL is frozen at commit 5b0619f, the last change that the runs called
for (the request queue's credit register, from flat timing of the top).
Coverage runs in CI from that commit on, and a later RTL change needs a
reason from a report, a review or a failing test. Two changes have
followed: one in the request queue at commit 3dbf865, for cluster-15's setup miss from
``cluster_request_ready`` (run rtl-01, review L2), and one in the
partition's spill channel and save port at commits fb56778 and 7b9a2d7, for
two testbench cases in which an engine that holds each restore for its own
save hung the partition (run rtl-02, review H1 to H3).
