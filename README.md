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

The figures below come from run signoff-14: a fresh clone whose `build/`
held signoff-13's build as the stage cache, then `make -j 2 signoff` at
each commit from 1558a55 to ede9cd7 in turn, each make redoing only the
stages whose inputs had changed (`runs/signoff-14-tree-branches.rst`). The
top was redone from its clock tree on; the partition's ECO ran again on its
changed scripts and wrote the same database, so the partition's stages,
views and figures are signoff-13's, and its sign-off ran again. A `make` at
ede9cd7 or later finds every stage current. Figures on paths through an
SRAM rest on its typical-only timing view and are estimates.

**The partition is signed off**: SIGNOFF PASS, 27 items passed. **The top is
not signed off**: SIGNOFF OPEN, 27 items passed, with slack and electrical open under their
pending rows (the verdict after the pending list's update, in a sign-off run
of its own on the same build). The top's setup misses by 7.0 ps at SS on 4
cluster memory response inputs; its hold is met at every corner (+6.0 ps at
FF) and its port skew is 24.8 ps against 55.6 ps. The top's clock tree now
splits branch nets whose loads' arrivals spread by more than 20 ps, the
ECOs hold the hold delay cells through setup repair, and the stages read
their SDC on their parasitics. Every miss is listed in `signoff/pending`
with its figure. Release 1.0 is commit 679f67e, judged by run signoff-07
(`runs/signoff-07-release.rst`), and earlier runs are listed in
`runs/index.rst`.

![Partition as routed, run signoff-12, the database that signoff-14 signed off](runs/partition-route.png)

![Top as routed, run signoff-14; the notch is the dark band at the east edge](runs/cluster-route.png)

## Targets and results

Each row gives the specification's target against run signoff-14's figure.

| Target | Specification | Signoff-14 | Source |
|---|---|---|---|
| Swap rate, slowest engine | at most 8 cycles a swap | 8.00 | `signoff` bench, both levels |
| Hint to last refill beat | at most 14 cycles uncontended | 14 | `signoff` bench |
| An engine that holds each restore for its own save | no hang, at 32 and 64 contexts | both cases restored within their bounds | bench runs write_around_past_fetch, limit_below_records; `make bench-64` |
| Line and branch coverage | at least 90% | 100% and 99.3% | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 and 18; top 28 and 19, with the survivors listed | `signoff` mutants |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 items passed | `signoff run` |
| Partition setup at SS, hold at FF | met | +16.7 ps, +5.4 ps | `signoff` slack |
| Partition slew, clock edge at TT, port skew at SS | 320 ps, 60 ps, 55.6 ps | none over; 38.2 ps; 24.8 ps | `signoff` electrical, clocks |
| Partition IR drop | 0.4% | 0.33% | `signoff` ir |
| Partition size | about 27,000 cells, 53% at the start | 30,518 synthesized at 32 contexts, 34,453 placed; 58.3% routed | `signoff` size, `check-layout-partition` |
| Partition insertion at SS | 250 ps | 222.5 ps from the clock pin | `check-layout-partition` |
| Partition stage margins | within 40 ps | placement 28.9 ps, clock tree 30.5, global route 9.8 | `check-layout-partition` |
| Partition layer RC before routing | within 5% | every layer and the clock wire within 3.9% | `check-layout-partition` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 items passed, after the pending update (the make's own run read FAIL on the port skew row that no longer had a miss to cover); open: slack, electrical | `signoff run` |
| Top setup at SS, hold at FF | met | -7.0 ps (4 endpoints, cluster_response_data into the return path, missed); hold +6.0 ps at FF, +33.5 at SS, +17.1 at TT | `signoff` slack |
| Top slew at every corner | at most 320 ps | 65 pins over at SS, 37 at TT, 80 at FF, worst 691.1 ps at an ECO mend buffer (missed) | `signoff` electrical |
| Top clock edge at TT, port skew | 60 ps, 55.6 ps | 44.6 ps; 24.8 ps | `signoff` clocks |
| Top IR drop | 1.6% | 1.03% | `signoff` ir |
| Top size | about 15,500 own cells; about 231,000 placed with the 32 SRAMs | 18,496 synthesized, 30,469 standard cells as routed, taps and fill aside | `signoff` size |
| Top layout check | utilization bounds, RC within 5%, margins within 40 ps, residual skew 25 ps | utilization 75.9% within its bounds; every layer's RC within 2.4%; residual skew -14.4 to +19.6 ps at SS; margins 224.4, 51.0 and 44.6 ps (missed) | `check-layout-cluster` |
| Flat timing across the hierarchy | met at SS and FF | SS setup -2.9 ps over 2 endpoints, spine to partition (missed); FF hold -6.5 ps over 13 endpoints, partition to spine (missed) | `check-flat-sta` |
| Scan shift, every chain of the final netlists | passes | partition passes (4 chains, 5,229 flops); top passes (5 chains, 5,791 flops) | `check-scan-final-partition`, `check-scan-final-cluster` |
| Four-state reset of the final netlists | no control output unknown | partition passes; top passes | `check-reset-netlist-partition`, `check-reset-netlist-cluster` |
| SLVT share | at most 28% | partition 2.6%, top 2.5%, 2.6% overall | `check-layout-partition`, `check-layout-cluster` |
| Power at TT | reported | 29.6 mW a partition, 243.4 mW a cluster (estimates) | `signoff` power |

The RTL has changed twice since its freeze at
commit 5b0619f: in the request queue (run rtl-01) and in the partition's
spill channel and save port, for an engine that holds each restore until
its own save is taken (run rtl-02).

## Use

The tools the project needs are on the machine: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD and
OpenSTA, Yosys with `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME` for
synthesis, Verilator, Icarus Verilog, KLayout, ImageMagick for the run
pictures, Python 3, and rumur for the protocol models.

The test command is `make test`, which `.ci/run` calls as `make -j 3 test`.
It runs the reference model's scenarios,
`signoff run --only lock,design,bench,mutants` and the coverage check at
both levels, the held-restore runs at 64 contexts per engine
(`make bench-64`), the four-state reset check on the RTL, the partition through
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
| `make clock-latencies LATENCY_SOURCE="run R at commit C"` | the partition's clock arrivals for its placement, written again from its routed build into `flow/csu_partition/clock_latencies.txt` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and the committed SDC of each mode of both levels in `build/handoff/`, with a manifest of the commit and checksums; it fails if a handed-off SDC differs from its committed file |
| `make -j 2 signoff` | every level to GDS, `signoff run` for the partition beside the top's build and then for the top, in every mode, and the own checks |
| `make check-floorplan`, `check-floorplan-cluster` | floorplan and scan targets of each placed level, with a failing case |
| `make check-scan-final` | shift through every chain of each level's final netlist, the one handed off, with the swapped-SI case failing (`make check-scan`, `check-scan-cluster` do the same on the stitched netlists) |
| `make check-scan-paths` | structural proof behind the func mode's scan exceptions, at both levels, with a failing case each |
| `make check-reset`, `check-reset-netlist` | four-state reset simulation in Icarus, on the RTL and on both levels' final netlists, each with an unreset case that must fail |
| `make check-flat-sta` | flat timing across the hierarchy in `sta` at SS and FF |
| `make check-layout-partition`, `check-layout-cluster` | utilization, Vt mix, skew and insertion (from the partition's clock pin), RC correlation and stage margins, with failing cases (`make check-layout-bad`) |
| `make check-ir-estimate` | static IR estimate of both grids, with a failing case |
| `make coverage` | line and branch coverage of both levels |
| `make bench-64` | the testbench's held-restore runs with 64 contexts per engine |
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
| `doc/` | specification, interface, design review, integration notes (`integration.rst`), hand-off views (`handoff.rst`) and the RC and margin tables (`rc_margins.rst`) |
| `runs/` | table of runs, the record of each run that decided something, and `signoff.csv`, written by `signoff run --record` |
| `tools/` | stage stamps, scan shift, reset, flat timing, layout and IR checks, and the request queue's comparison against an earlier commit |
| `tests/cases/` | the failing cases that each own check must reject |
