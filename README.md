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

![Top as routed, run signoff-04](runs/cluster-route.png)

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
| Static IR drop, top | 1.6% | 1.01% VDD, 0.86% VSS (`signoff` ir, whole run on make's final top, partition supply straps in pieces) | signoff-04 | e9fcebf |
| Top placed setup at SS | no worse than -55 ps | -3.5 ps (TNS -25.5 ps) at the eight engine restore_ready partition pins, ideal clocks | signoff-03 | 7633f4b |
| Top global route | no overflow | no overflow, -0.1 ps SS and +1.2 ps FF hold after one repair round, through make | signoff-03 | 7633f4b |
| Top routing | no violation | through make, no router violation after 17 passes (79 min on 14 threads), and none after the ECO's 6 passes; `signoff` routing passes, and drc on the tool's 320 of 1,596 windows | signoff-03, signoff-04 | e9fcebf |
| Top setup at SS and hold at FF, extracted | met | +10.7 ps SS (`cluster_response_tag[21]` into its edge register) and +4.5 ps FF (`engine7_save_data[233]` into partition 7), `signoff` slack, whole run, both modes | signoff-04 | e9fcebf |
| Top slew at every corner | at most 320 ps | 13 pins over at SS (worst 516.6 ps), one at TT (420.1 ps) and one at FF (375.4 ps), `signoff` electrical; 12 of them on partition 3 and 7 outputs routed around the half-spines beside the notch | signoff-04 | e9fcebf |
| Top clock edge at TT | at most 60 ps | no register clock pin over, and port registers within their skew limit (`signoff` clocks, 16 of 16 items) | signoff-04 | e9fcebf |
| Flat timing across the hierarchy | met | SS setup +16.7 ps, FF hold +4.8 ps on both routed netlists and their SPEF (`make check-flat-sta`) | signoff-04 | e9fcebf |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 items passed, electrical open (`signoff run`, whole, on make's final top) | signoff-04 | e9fcebf |

The partition is signed off. `make signoff` from a clean checkout (run
signoff-02) built it to GDS and views in 77 minutes, and its whole
`signoff run` on make's final database gives SIGNOFF PASS in every corner
and mode. Of its own checks, only the placement stage's margin misses (a
mean error of 52.6 ps against 40).

The top is not signed off. In the same clone, make rebuilt it from
placement with the 15 um band beside the west ports held to 40% density
while the placer runs, which leaves room for the inputs' hold cells. It
routed to no violation in 17 passes (run signoff-03), where signoff-02's
route had stopped at 756 violations beside those ports. After the ECO
(run signoff-04) its whole `signoff run` passes setup (+10.7 ps at SS),
hold (+4.5 ps at FF), DRC, LVS, IR, clock edges, routing, gate-level
simulation, the bench and mutants, and stays open on slew alone: 13 pins
at SS, 12 of them on nets that partitions 3 and 7 drive into column 3's
stage, which the router takes around the crowded half-spines beside the
notch (design review L1). Of the top's own checks, flat timing across
the hierarchy passes and the layout check stays open (utilization without
bounds, M7 capacitance, the placement margin). Every miss stands in
`signoff/pending`.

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
