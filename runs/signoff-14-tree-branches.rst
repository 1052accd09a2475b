Signoff 14: the top's tree branches, hold cells and port budgets
================================================================

Runs
----

The clone was made at 1558a55 with signoff-13's build copied in as the
stage cache. ``make -j 2 signoff`` ran there and was stopped in the top's
tree stage for the comment changes of 407b31f, started again at 407b31f,
and 41c7e52 (comments of the route and ECO stages) was pulled into the
clone before the top's global-route stage started. From then on each
commit was pulled and ``make -j 2 signoff`` started again; make redid only
the stages whose inputs had changed.

- cluster-30, scratch: the tree stage of 1558a55's ``cts.tcl`` on
  signoff-13's scan database, in a build folder of its own (15:46 UTC).
- cluster-31: the make at 41c7e52, through the top's tree, global route,
  route, ECO, finishing, views and most of its sign-off (stopped there).
  The tree, global-route and route stages of every later run are this
  run's, since their scripts did not change after 41c7e52.
- cluster-32: the make at 36ded31, the top's ECO and finishing stage
  (stopped before the views).
- cluster-33: the make at 2464d1c, the top's ECO, finishing stage, views
  and sign-off (stopped before the own checks).
- signoff-14: the make at ede9cd7, from the top's finishing stage to the
  end (20:02 to 21:21 UTC, status 2: the summary's ``csu_cluster FAIL``
  below), and ``signoff run signoff/csu_cluster.toml -j 10 --out
  build/signoff/csu_cluster_confirm`` at ee6d859 on the same build.

The partition's ECO ran again in each make for its changed scripts, took
its path with nothing to route and wrote signoff-13's database again
(MD5 1a8f8182ee1ec71c7b991b9b6dd29da4), so its finishing stage, views and
figures are signoff-13's; its sign-off ran again. The top's placement and
scan stitching, synthesis, both floorplans and power grids are signoff-13's.
Stages ran on 11 threads, the partition's sign-off on 4 and the top's on
14. SRAM paths rest on the typical-only view, so their figures are
estimates.

Cause and mend
--------------

**Hold at FF.** Signoff-13's miss, ``cluster_request_ready`` into
``u_request_queue/stored_count[1]`` (-14.3 ps), does not come from the
register that the port budget counts from. On signoff-13's final layout
and sign-off's own extraction, read one corner at a time in a scratch
session, the register that sign-off chose at FF
(``u_spill_arbiter/gen_column[0].u_column/stage_data[253]``) lies 0.0 ps
from the FF register mean, and the ECO's two-corner choice
(``u_return_path/gen_column[1].data[102]``) 0.24 ps before it at FF and
0.50 ps before it at SS. The 26 ps that signoff-13's record gave is the
reference's early arrival (354.8 ps) against its mid-point (380.8 ps),
which OCV gives every launch. The path's own cells show the cause: its
hold cell ``u_request_queue/hold17006`` was an ``HB4xp67_ASAP7_75t_R`` in
the routed database and a ``BUFx4_ASAP7_75t_SL`` after the ECO. The ECO's
setup repair (against its 15 ps setup margin) resized 105 cells, 98 of
them by Vt, and 76 of the top's 2,587 HB hold cells left the ECO as other
masters (6_2_route against 6_3_eco). The ECO then decided on hold repair
from the worst hold it had measured before the setup repair (+2.6 ps), so
it repaired nothing.

Mend, in ``flow/common/hold_cells.tcl``: every HB cell is held
(dont_touch) while setup and the electrical limits are repaired and while
Vt swaps run (``flow/common/vt_swap.tcl`` skips held cells), in both ECOs,
in the top's tree stage and in the top's global-route rounds, and both
ECOs judge hold after their setup repair. Each stage logs how many HB
cells it held and how many changed (FLW-0580).

**Port budgets.** The SDC chooses the register that its port budgets count
from when it is read, on whatever parasitics are loaded. The top's tree
stage already read it on the placement estimate; its global-route, route
and finishing stages read it on no parasitics. They now read it once with
ideal clocks, which sets no reference, and again on their parasitics. The
partition's ECO now reads its SPEF first, as the top's did: on signoff-12's
routed partition its setup view moved from +1.4 to +17.5 ps, its decision
(nothing to route again) and its database did not change (same MD5). Each
top stage now reports, for each clock and loaded corner, the chosen
register's offset from the one that this corner alone would choose on the
same parasitics (``flow/csu_cluster/port_budgets.tcl``, FLW-0566).

**Port skew and the branch nets.** The tree builder gave the top's
ungated registers (about 570 of 5,660, the rest sit behind clock gates) a
tree of two levels below its root. Its west branch net,
``clknet_2_0__leaf_core_clk_regs``, drove 24 loads (13 leaves and 11 stray
buffers) from x = 153 um across 110 um, 197 um of M4 and M5 and 106.5 fF;
its far leaves at x = 73 to 100 um came 50 to 66 ps after the FF register
mean on signoff-13's final extraction, and with them ``reset_first``
(+66.4 ps, the port skew miss), ``cluster_response_ready`` and the request
queue's pointers, among them ``stored_count[1]`` (+33.7 ps), which made the
hold path above tight. The east branch (``clknet_2_2``) read up to
+44.9 ps. On signoff-13's tree database the spread of arrivals over a
branch net's loads at SS was 88.9 ps on the west branch and 66.1 ps on the
east one, and under 27 ps on every other branch net.

Mend, in ``flow/csu_cluster/cts.tcl``: a branch net (a clock net that
drives tree buffers only) whose loads' arrivals at SS spread by more than
20 ps on the estimate is split. A second buffer of the driver's master, on
the driver's input net at the centroid of the loads later than the
mid-point, takes them, so that both halves keep the tree's depth and the
far half's long wire carries one load; three passes at most. In this run
it split six nets (the two ``core_clk_regs`` branches named above,
``clknet_2_1``, one branch of column 2's payload gate and twice the east
half again).

The tree stage on signoff-13's scan database, before (signoff-13) and
after the branch split (cluster-30, the same in signoff-14), on the
placement estimate; arrivals are the top's 5,660 registers, midway
between early and late:

=====================================  ===============  ===============
Figure                                 signoff-13       signoff-14
=====================================  ===============  ===============
register skew as built, SS / FF        94.1 / 97.7 ps   59.1 / 58.4 ps
latest register less mean, FF          +80.5 ps         +30.8 ps
``reset_first`` less mean, FF          +80.5 ps         +6.1 ps
``stored_count[1]`` less mean, FF      +55.9 ps         -0.6 ps
repaired setup SS / hold FF            -10.5 / -9.6 ps  +7.5 / +6.2 ps
global route, repaired                 -18.3 / -5.4 ps  -8.8 / +3.4 ps
route, extracted                       -22.3 / -26.5    -9.8 / -3.9 ps
=====================================  ===============  ===============

The route stage's figures of signoff-13 were read with the SDC before the
SPEF; signoff-14's with it after. The top's register skew at FF on the
route stage's extraction fell from 99.1 to 65.7 ps.

**The ECO's reroutes round partitions 3 and 7.** With the tree mended,
cluster-31's sign-off read setup -230.9 ps at SS (9 endpoints, 470.5 ps in
all) on ``u_partition_3/spill_data[23]`` into column 3's stage. The path
had +35.1 ps on the routed extraction; the ECO put a driver buffer
(``BUFx6f``) beside the partition's pin for the slew limit, and its
incremental router, with the rest of the wiring held, took the new net
north over partition 3 and back: 457.4 um of wire (207.8 um before the
ECO), 74 fF, 804.8 ps of slew at the merge. ``spill_data[161]`` and
``[215]`` of partition 7 went from +110.0 and +63.9 ps to -98.2 and -53.0
ps the same way. Signoff-13's -52.0 ps miss (+35.9 ps before its ECO) was
the same mechanism. Leaving the driver buffer out (36ded31) was not enough:
in cluster-32 ``repair_design`` buffered ``spill_data[161]`` at the notch
face instead, both halves went round partition 7 (51.6 and 36.5 fF), and
the final extraction read -117.4 ps. Since 2464d1c a net through whose
driver setup has less than 150 ps on the routed extraction (with the
ECO's 15 ps margin) keeps its wire: the slew mend, ``repair_design``
(dont_touch) and the driver buffers leave it, and the slew limit on it
stays open. In this run 47 such nets kept their wires; 101 driver buffers
went in elsewhere.

**Hold on partition 7's inputs.** Cluster-31's sign-off read hold -4.3 ps
at FF on 12 of partition 7's ``engine_save_data`` inputs, which the ECO
had repaired to +5.2 ps on its extraction. The global-route stage already
gives partitions 3 and 7 15 ps more hold margin, since column 3's clock
runs round the notch; the ECO now does the same while it repairs hold
(41c7e52 to 560a78a), and put 114 hold buffers in.

**Wires against the notch's blockage.** Cluster-31's and cluster-33's
sign-off failed its routing check on one M4 spacing marker,
``spill_data[2036]`` at x = 425.06 um against the notch's blockage, which
the route stage's router had left and the ECO's routing of that net again
kept. The ECO now routes again every net that the route stage's report
names (as the partition's ECO does, 36ded31), and the finishing stage
routes again each net that the ECO's router report names alone beside an
obstruction, with a 0.1 um keep-out round the marker on its layer
(ede9cd7).

Results
-------

**Partition: SIGNOFF PASS, 27 items**, on signoff-13's database: setup
+16.7 ps at SS, hold +5.4 ps at FF, port skew 24.8 ps, clock edge
38.2 ps, IR 0.33%, 29.6 mW.

**Top: SIGNOFF FAIL in the make, SIGNOFF OPEN after the pending update.**
The make's sign-off passed 25 groups, with slack and electrical open
under their rows and clocks failing only because the pending row
``csu_cluster:clocks`` had nothing left to cover; with that row removed
(ee6d859) a sign-off run of its own on the same build read SIGNOFF
OPEN, 27 items passed, with slack and electrical open.

====================================  =====================  =====================
Figure                                signoff-13             signoff-14
====================================  =====================  =====================
top hold at FF / SS / TT              -14.3 / met / met      +6.0 / +33.5 / +17.1
top setup at SS                       -52.0 ps, 3 endpoints  -7.0 ps, 4 endpoints,
                                                             12.5 ps in all
port skew, worst corner (limit 55.6)  66.4 ps (FF)           24.8 ps
clock edge at TT (limit 60)           49.9 ps                44.6 ps
register clock skew                   99.1 ps                74.3 ps
slew pins over 320 ps at SS           116, worst 816.8 ps    65, worst 691.1 ps
IR drop, power at TT                  1.27%, 244.1 mW        1.03%, 243.4 mW
cells as routed (taps, fill aside)    30,799                 30,469
routing, LVS, DRC                     pass                   pass
stage margins place / tree / grt      210.7 / 91.5 / 66.9    224.4 / 51.0 / 44.6
residual skew at SS                   -1.8 to +18.3 ps       -14.4 to +19.6 ps
extracted M7 capacitance              +5.5%                  -0.4%
flat setup at SS                      -40.9 ps, 15           -2.9 ps, 2 endpoints
                                      endpoints
flat hold at FF                       +2.5 ps                -6.5 ps, 13 endpoints
====================================  =====================  =====================

The setup miss is on four cluster memory response inputs into
``u_return_path/edge_data`` (worst ``cluster_response_data[197]``), port
paths with a 600 ps input budget, which the route stage read at -9.8 ps
and the ECO's sizing left at -7.0 ps.

Not checked or left open
------------------------

- The partition's global-route, route and finishing stages still read
  their SDC before any parasitics (pending row ``partition-sdc-order``);
  changing them re-routes the signed-off partition.
- The top's ECO router finds no access point on two SE pins (DRT-1231),
  routes their nets again and ends on 1,276 markers, most at the west
  edge's ports and the notch's face (pending row ``cluster-eco-router``);
  sign-off's routing, LVS and DRC checks pass on the final top. The cause
  was not traced.
- The ECO leaves 47 nets over the slew limit or near it unbuffered for
  setup; the electrical row lists the pins left over the limit.
- The residual skew balance added no buffer in this run (partitions 2
  and 6 at +15.7 ps at SS on the routed extraction against the 15 ps
  target, with partition 3 at -8.7 ps); the final figure is in the layout
  check.
- The partition's hold cells and setup repairs in its tree and
  global-route stages were not changed: no HB cell changed master there
  in signoff-12's partition (1,364 before and after its ECO).
- Two figures are worse than signoff-13's: the placement stage margin
  (224.4 against 210.7 ps, with the placement stage unchanged; the final
  extraction moved under it) and flat hold at FF (-6.5 ps on 13 partition
  to spine paths against +2.5 ps), which the top's own sign-off, on the
  partition's timing views, reads as met at +6.0 ps. Neither was traced
  in this run.
