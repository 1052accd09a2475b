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

![Partition as routed](runs/partition-route.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that made it. Figures on paths
through an SRAM rest on its typical-only timing view and are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Swap rate, slowest engine | at most 8 cycles a swap | 8.00 | bench `workload` (`signoff run --only bench`) | 5b0619f |
| Hint to last refill beat | at most 14 cycles uncontended | 14 (hint pairs), 11 for a single hint | bench `latency` | 5b0619f |
| Line and branch coverage | at least 90% | partition 100% and 99.3%, top 100% and 99.3% | `make coverage` | ed46695 |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 and 17, top 28 and 19 | `make signoff-function` | ed46695 |
| Partition cells | about 27,000 | 30,510 synthesized at 32 contexts | synth-01 | 5b0619f |
| Top's own cells | about 15,500 | 18,503 synthesized | cluster-10 | 5b0619f |
| Partition setup at SS, 5% OCV, extracted | met | -168.9 ps at four chain-head scan inputs from `scan_in` in the func mode, every other endpoint met (`signoff` slack) | partition-09 | 5a84ccd |
| Partition hold at FF, extracted | met | -0.1 ps at one scan hop (`signoff` slack) | partition-09 | 5a84ccd |
| Partition routing | no violation | 0 router violations after 20 passes, `signoff` routing passes | partition-09 | 5a84ccd |
| Partition utilization | 53% at the start | 53.4% at floorplan, 55% placed, 58% routed | partition-09 | 6afd371 |
| SLVT share of cells | at most 28% | 2.3% of the partition (779 of 33,538) | partition-09 (`make check-layout-partition`) | 5a84ccd |
| Partition clock insertion at SS | 250 ps | 276.8 ps mean (231.5 to 302.8), extracted after detailed route | partition-09 | 6afd371 |
| Static IR drop, partition | 0.4% | 0.310% VDD, 0.297% VSS (`signoff` ir, final database) | partition-09 | 5a84ccd |
| Static IR drop, top | 1.6% | 1.60% VDD, 2.43% VSS (estimate on the placed top) | `make check-ir-estimate` | d18eeaf |
| Top placed setup at SS | no worse than -55 ps | +22.4 ps | cluster-07 | 3693bb7 |
| Top global route | no overflow | no overflow after 14 extra iterations, -6.0 ps SS setup and +8.7 ps FF hold after repair, no database written | cluster-10 | 90f8092 |

The design is not signed off. The partition is routed with no router
violation, filled and streamed to GDS, and its views for the top are written
from the extracted database (run partition-09). Its whole `signoff run` on
that database ended SIGNOFF FAIL with 24 checks passed, among them routing,
DRC, LVS, equivalence, gate-level simulation, crossings, coverage, mutants,
power (29.57 mW) and IR drop. Slack fails at four chain-head scan inputs and
one scan hop, electrical at 54 slew pins and clocks at 3 clock pins over the
60 ps edge at TT, and record because `runs/signoff.csv` has no row yet. Each
stands in `signoff/pending`. The ECO stage that would mend the timing misses
did not converge, so the final database was written from the detailed route.
The top's global route converges with a taller spine and the nets across the
notch split (run cluster-10), but the top is not yet detailed-routed, so it
has no GDS, views or sign-off run, and `make signoff` has not run from a clean
checkout.

RTL freeze is declared at commit 5b0619f. The RTL has not changed since, and
coverage runs in CI from that commit on. A later RTL change needs a reason
from a report, a review or a failing test.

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
case, and `signoff run --early` at both levels.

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
| `make signoff` | every level to GDS, `signoff run` for the partition and the top in every mode, and the own checks |
| `make check-floorplan`, `check-floorplan-cluster` | floorplan and scan targets of each placed level, with a failing case |
| `make check-scan`, `check-scan-cluster` | shift through every chain of each level, with a failing case |
| `make check-reset`, `check-reset-netlist` | four-state reset simulation in Icarus, on the RTL and on netlists |
| `make check-flat-sta` | flat timing across the hierarchy in `sta` at SS and FF |
| `make check-layout-partition`, `check-layout-cluster` | utilization, Vt mix, skew and insertion, RC correlation and stage margins |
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
| `tb/` | the self-checking top-level testbench and the four-state reset testbench |
| `model/` | Murphi models of the protocol and pipeline, and the Python reference |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the project's OpenROAD stages |
| `mk/` | make rules of the top's later stages, the own checks, coverage, hand-off and sign-off |
| `signoff/` | sign-off configurations, locked limits, partition budgets, pending list |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and the record of each run that decided something |
| `tools/` | stage stamps, scan shift, reset, flat timing, layout and IR checks |
| `tests/cases/` | the failing cases that each own check must reject |
