Signoff 13: partition clock balance in the top's ECO
====================================================

Run: a fresh clone of 5b688a7 whose ``build/`` held signoff-12's build as
the stage cache, ``make -j 2 signoff`` (10:59 to 13:11 UTC on
2026-12-24, status 0). The comment in ``flow/csu_cluster/notch.tcl`` that
changed after signoff-12 made make redo the top from its placement on; the
partition's stages, synthesis, both floorplans and both power grids are
signoff-12's, whose inputs did not change, and the partition's sign-off ran
again on the same database. Placement, tree, global route and detailed
route repeated signoff-12's figures (the ECO's routed report and residual
skews below equal a scratch session's on signoff-12's route). Commit
7f7e6b4, which changes only two log messages of
``flow/csu_cluster/clock_balance.tcl``, reached the clone after the ECO
stage had run; a ``make`` at 7f7e6b4 therefore runs the ECO again from the
routed top. Stages ran on 11 threads, the partition's sign-off on 4 and the
top's on 14. SRAM paths rest on the typical-only view, so their figures are
estimates.

Cause and mend
--------------

**Residual skew.** The tree stage balances the partition pins against the
top's register tree on placement estimates, with a 20 ps allowance for the
drift to extraction. Signoff-12's stage reports show where the drift came
from (SS, partition registers less the top's registers):

=====================  ==========  ==========  ==========  ==========
Stage and parasitics   columns 0   column 1    column 2    column 3
                       (P0, P4)    (P1, P5)    (P2, P6)    (P3, P7)
=====================  ==========  ==========  ==========  ==========
tree, placement        +0.1        -0.3        +12.8       -37.4
global route           -17.6       -17.6       -7.9        -15.3/-18.4
routed, extracted      +26.0       +20.6       +40.3       +27.2/+34.3
final, extracted       +24.6       +19.4       +39.1       +25.9/+36.6
=====================  ==========  ==========  ==========  ==========

The top's register mean fell from 579.7 ps at global route to 545.9 ps
extracted, while the partition pins came 3 to 21 ps later, and column 3's
way round the notch showed only once routed. Column 2 was 13 ps later than
columns 0 and 1 from the tree stage on, since column 3's branch buffers
load the east branch's first net. Signoff-12's ECO changed the residuals
by at most 2.3 ps at SS, so the routed extraction predicts the final one
closely. The ECO now
measures each partition's residual there and adds a delay buffer
(``BUFx4_ASAP7_75t_L``) after the register tree's delay chain while the
partition farthest the other way stays within 15 ps
(``flow/csu_cluster/clock_balance.tcl``). In this run it added one, of
25.4 ps at SS::

    residual skew routed     P0 +26.0/+38.8  P1 +20.6/+33.9  P2 +40.3/+52.7  P3 +27.2/+52.3
                             P4 +26.3/+39.1  P5 +20.2/+33.6  P6 +40.1/+52.5  P7 +34.3/+58.3 ps (SS/FF)
    residual skew +registers P0 +0.6/+24.1   P1 -4.8/+19.2   P2 +14.9/+37.9  P3 +1.9/+37.6
                             P4 +0.9/+24.4   P5 -5.1/+18.8   P6 +14.8/+37.8  P7 +9.0/+43.6 ps (SS/FF)

The final extraction read each partition 3.3 to 5.6 ps later at SS than
this prediction (P3 +7.5 against +1.9), within the 10 ps that the 15 ps
target leaves.

**Port budgets in the ECO.** The SDC takes each port budget from the
register nearest the mean clock arrival when it is read. The ECO read it
before its SPEF, so on wires of no delay it chose
``u_hint_router/gen_input_lane[2].tag[0]``, 10.8 ps after the mean at SS,
where sign-off, which reads the SPEF first, chose
``u_request_queue/gen_entry[3].payload[51]``, 38.9 ps after it
(signoff-12). The ECO now reads the SPEF first and reads the SDC again
after the balance. With both corners loaded it chose
``u_return_path/gen_column[1].data[102]``; sign-off, one corner at a time,
chose other registers at SS and FF, so the budgets still differ (below).
The routed top read -29.8 ps setup at SS and -6.4 ps hold at FF so, against
-22.3 and -26.5 ps with the SDC read first; after the balance -49.2 and
+2.6 ps.

Results
-------

**Partition: SIGNOFF PASS, 27 items**, the figures of signoff-12: setup
+16.7 ps at SS, hold +5.4 ps at FF, port skew 24.8 ps at SS, clock edge
38.2 ps, IR 0.33%, 29.6 mW. ``check-layout-partition`` passes (placement
margin error 28.9 ps).

**Top: SIGNOFF OPEN, 25 items; slack, clocks and electrical open.**

====================================  ===================  ====================
Figure                                signoff-12           signoff-13
====================================  ===================  ====================
residual skew at SS, worst            +39.1 ps (P2)        +18.3 ps (P2), all
                                                           within 25
residual skew at FF, worst            +60.4 ps (P7)        +47.1 ps (P7)
top setup at SS                       -45.0 ps, 24         -52.0 ps, 3
                                      endpoints, 252.2     endpoints, 57.6 ps
                                      ps in all            in all
top hold at FF                        +5.1 ps              -14.3 ps, 1 endpoint
flat setup at SS                      -57.1 ps, 114        -40.9 ps, 15
                                      endpoints            endpoints
flat hold at FF                       +5.0 ps              +2.5 ps
clock edge at TT                      49.9 ps              49.9 ps
port skew SS / TT / FF (limit 55.6)   55.2 / 59.9 / 66.5   55.0 / 59.8 / 66.4
slew pins over 320 ps at SS           111, worst 771.2     116, worst 816.8
extracted M7 capacitance              +9.9%                +5.5%
stage margins place / tree / grt      241.9 / 67.5 / 54.0  210.7 / 91.5 / 66.9
IR drop, power                        1.27%, 244.2 mW      1.27%, 244.1 mW
====================================  ===================  ====================

The worst setup path is signoff-12's: ``u_partition_3/spill_data[25]``
through the ECO's ``slew_driver`` buffer beside partition 3's pin, 42 fF of
wire to column 3's ``AO222`` merge at the notch face in the lower half of
the spine, then 98 um west to the stage register. Before the ECO the same
endpoint read +35.9 ps on the routed extraction (signoff-12).

The hold miss is ``cluster_request_ready`` into
``u_request_queue/stored_count[1]`` at FF. Sign-off's FF budget counts from
``u_spill_arbiter/gen_column[0].u_column/stage_data[253]``, 354.8 ps
against a register mean of 380.8 ps, so the port's early launch is 26 ps
before the mean; the ECO's two-corner reference gave the path more hold.
Not mended in this run.

Flat timing: spine to partition -40.9 ps at SS (was -39.7), partition to
spine +18.9 ps (was +11.2), ``cluster_request_ready`` +15.7 ps (was
-57.1); at FF partition to spine hold +3.6 ps (was +15.8).

Not checked or left open
------------------------

- The ECO and sign-off still choose different port reference registers,
  since sign-off loads one corner at a time; the hold miss above comes from
  that. The tree, global-route and route stages read their SDC before any
  parasitics too, and were not changed.
- ``reset_first``'s port skew (59.8 ps at TT, 66.4 at FF) comes from its
  clock: 67 um of wire behind ``stray_clock_buffer_7`` at x = 73.8 um, fed
  from a 24-load branch net (78.6 fF) whose driver stands at x = 154.4 um;
  the register sits at x = 7.1 um beside its port. Not mended.
- Why the ECO's net from ``slew_driver`` to column 3's merge is routed
  over 42 fF for 82 um of distance was not traced.
