# Cirque-CSU

Cirque-CSU is the thread context save and spill unit of an eight-engine
packet-processing cluster, built on ASAP7 for 900 MHz. When a thread blocks on
a route or flow lookup, its engine saves the 1,024-bit context into the unit
and takes back a context whose lookup hint has arrived. The cluster
(`csu_cluster`) holds eight hardened partitions (`csu_partition`), one per
engine, each with four 256x64 SRAM banks, a thread state table, hint match,
wakeup selection, a bank scheduler and the half-context refill scheme. The
top routes lookup hints from four lookup engines, arbitrates spills to
cluster memory and holds the APB registers.

![Partition as routed, run signoff-02](runs/partition-route.png)

![Top as routed, run cluster-15](runs/cluster-route.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that made it. Figures on paths
through an SRAM rest on its typical-only timing view and are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Swap rate, slowest engine | at most 8 cycles a swap | 8.00 | bench `workload` (`signoff run --only bench`) | 5b0619f |
| Hint to last refill beat | at most 14 cycles uncontended | 14 (hint pairs), 11 for a single hint | bench `latency` | 5b0619f |
| Line and branch coverage | at least 90% | partition 100% and 99.3%, top 100% and 99.3% | `make coverage` (CI) | 56836fb |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 and 17, top 28 and 19 | `signoff run --only lock,design,bench,mutants` (bench-02) | b88395d |
| Partition cells | about 27,000 | 30,510 synthesized at 32 contexts | synth-01 | 5b0619f |
| Top's own cells | about 15,500 | 18,503 synthesized | cluster-10 | 5b0619f |
| Partition setup at SS, 5% OCV, extracted | met | +22.7 ps (`signoff` slack, whole run on make's final database from a clean checkout) | signoff-02 | 051f160 |
| Partition hold at FF, extracted | met | +6.4 ps (`signoff` slack, same run) | signoff-02 | 051f160 |
| Partition slew at every corner | at most 320 ps | none over, worst 261.7 ps at SS (`signoff` electrical) | signoff-02 | 051f160 |
| Partition clock edge at TT | at most 60 ps | worst 46.6 ps, none of 5,226 register clock pins over (`signoff` clocks, whole run) | signoff-02 | 051f160 |
| Partition routing | no violation | 0 router violations after 9 passes and after the ECO, `signoff` routing and drc pass | signoff-02 | 051f160 |
| Partition utilization | 53% at the start | 53.4% at floorplan, 55% placed, 58.3% routed | signoff-02 (`make check-layout-partition`) | 051f160 |
| SLVT share of cells | at most 28% | 2.6% of the partition (908 of 34,382) | signoff-02 (`make check-layout-partition`) | 051f160 |
| Layer R and C before routing against extraction | within 5% a layer | partition M2 to M5 and the clock wire within 3.6% | signoff-02 (`make check-layout-partition`) | 051f160 |
| Partition clock insertion at SS | 250 ps | 229.8 ps mean from the clock pin, extracted after detailed route; 278.2 ps with the SDC's BUFx2 at the port | signoff-02 (`make check-layout-partition`) | 051f160 |
| Static IR drop, partition | 0.4% | 0.30% (`signoff` ir, whole run) | signoff-02 | 051f160 |
| Partition stage margins | predicted slack within 40 ps of extracted, mean over the 200 worst endpoints | placement 52.6 ps (missed, the best single margin gives 51.5), clock tree 21.6 ps, global route 22.7 ps | signoff-02 (`make check-layout-partition`) | 051f160 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 items passed, every corner and mode (`signoff run`, whole, on make's final database) | signoff-02 | 051f160 |
| Static IR drop, top | 1.6% | 0.99% VDD, 0.90% VSS (`signoff` ir, whole run on make's finished top, partition supply straps in pieces); 1.996% and 2.713% on cluster 14 before the pieces | cluster-15 | d463b2b |
| Top placed setup at SS | no worse than -55 ps | -11.3 ps (TNS -90.2 ps) at the eight engine restore_ready inputs, ideal clocks, on the routed partition 11 views | cluster-14 | 3544486 |
| Top global route | no overflow | no overflow (12.17%), -3.2 ps SS and +1.3 ps FF hold after repair, through make | cluster-15 | 22cea3d |
| Top routing | no violation | through make, no router violation after 32 passes (146 min on 6 threads), and none after the ECO's 6 passes; `signoff` routing passes | cluster-15 | d463b2b |
| Top setup at SS and hold at FF, extracted | met | -9.1 ps SS (12 endpoints, `cluster_request_ready` into the request queue's clock gates) and -22.0 ps FF (1 endpoint, `engine3_restore_ready` into partition 3), `signoff` slack after make's ECO | cluster-15 | d463b2b |
| Top slew at every corner | at most 320 ps | 9 pins over at SS (worst 350.9 ps), 20 at FF (worst 327.1 ps), `signoff` electrical | cluster-15 | d463b2b |
| Top clock edge at TT | at most 60 ps | worst 49.6 ps, no register clock pin over (`signoff` clocks); drc passes on the tool's 320 of 1,596 windows | cluster-15 | d463b2b |

The partition is signed off. `make signoff` from a clean checkout (run
signoff-02) built it to GDS and views in 77 minutes, and its whole
`signoff run` on make's final database gives SIGNOFF PASS in every corner
and mode. Of its own checks, only the placement stage's margin misses (a
mean error of 52.6 ps against 40). The same run's top reached global route
with +1.1 ps of setup and +5.4 ps of hold and no overflow, but its
detailed route converged slowly (627 violations after 17 passes) on a
6 by 13 um box at the west edge, where hold cells on
`cluster_response_data` crowd the scan and response ports. The top has no
verdict from this run.

The top has been built by make to GDS in a clone on partition 12's views
(run cluster-15), and its whole `signoff run` passes DRC, LVS, IR (0.99%),
clock edges, routing, gate-level simulation, the bench and mutants, and
fails on setup (-9.1 ps at SS from `cluster_request_ready`, review finding
R12, which the request queue's change of run rtl-01 is meant to remove), on one hold
endpoint (-22.0 ps at FF, which the ECO now mends with a delay cell) and
on slew (9 pins at SS, 20 at FF). Column 3's partition clock comes 37 ps
late, because its branch detours north over partition 3; the tree stage
now builds column 3 a cell ahead (run cluster-17), which no routed top has
yet. Every miss stands in `signoff/pending`.

RTL freeze is declared at commit 5b0619f, and coverage runs in CI from that
commit on. A later RTL change needs a reason from a report, a review or a
failing test. One change has been made since: the request queue's entries
load every arriving beat and its port's source no longer depends on
`cluster_request_ready`, for cluster-15's setup miss from that port (review
finding R12); its reason, the comparison against the freeze commit's queue
and the function checks are in `runs/rtl-01-request-queue-ready.rst`.

The open items stand in `signoff/pending`; the table of runs is
`runs/index.rst`.

## Use

The tools the project needs are on the machine: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD and
OpenSTA, Yosys with `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME` for
synthesis, Verilator, Icarus Verilog, KLayout, ImageMagick for the run
pictures, Python 3, and rumur for the protocol models.

The test command is `make test`, which `.ci/run` calls as `make -j 3 test`.
It runs the reference model's scenarios,
`signoff run --only lock,design,bench,mutants` and the coverage check at
both levels, the four-state reset check on the RTL, the partition through
placement and scan stitching (failing on an unconstrained endpoint, an unmatched constraint, an
illegal macro or an unconnected supply), the floorplan check with its failing
case, the layout check's failing cases, and `signoff run --early` at both levels.

| Target | What it builds or runs |
|---|---|
| `make tech` | technology set-up from the installed kit, in `build/tech/` |
| `make synth` | ORFS synthesis of both levels |
| `make partition` | partition floorplan, power grid and placement |
| `make partition-route` | partition scan chains, clock tree, global and detailed route, ECO, fill, GDS |
| `make partition-views` | the partition's LEF abstract and Liberty for each corner, one session a corner |
| `make cluster` | top floorplan, power grid and placement |
| `make cluster-route`, `cluster-views` | the top's scan chains, clock trees, routing, ECO, GDS and views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make -j 2 signoff` | every level to GDS, `signoff run` for the partition beside the top's build and then for the top, in every mode, and the own checks |
| `make check-floorplan`, `check-floorplan-cluster` | floorplan and scan targets of each placed level, with a failing case |
| `make check-scan`, `check-scan-cluster` | shift through every chain of each level, with a failing case |
| `make check-scan-paths` | structural proof behind the func mode's scan exceptions, at both levels, with a failing case each |
| `make check-reset`, `check-reset-netlist` | four-state reset simulation in Icarus, on the RTL and on netlists |
| `make check-flat-sta` | flat timing across the hierarchy in `sta` at SS and FF |
| `make check-layout-partition`, `check-layout-cluster` | utilization, Vt mix, skew and insertion (from the partition's clock pin), RC correlation and stage margins, with failing cases (`make check-layout-bad`) |
| `make check-ir-estimate` | static IR estimate of both grids, with a failing case |
| `make coverage` | line and branch coverage of both levels |
| `make check-reference` | the Python reference model's scenarios |
| `make model` | the protocol models and their broken variants (outside CI) |
| `make test` | the CI set |

Each stage saves its database under `build/LEVEL/` and reruns only when the
content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | the self-checking top-level testbench, the four-state reset testbench and the request queue's comparison bench |
| `model/` | Murphi models of the protocol and pipeline, and the Python reference |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the project's OpenROAD stages |
| `mk/` | make rules of the top's later stages, the own checks, coverage, hand-off and sign-off |
| `signoff/` | sign-off configurations, locked limits, partition budgets, pending list |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs, the record of each run that decided something, and `signoff.csv`, written by `signoff run --record` |
| `tools/` | stage stamps, scan shift, reset, flat timing, layout and IR checks, and the request queue's comparison against an earlier commit |
| `tests/cases/` | the failing cases that each own check must reject |
