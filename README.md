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

Release 1.0 is commit 679f67e, built and judged by run signoff-07: one
`make -j 2 signoff` from a clean checkout of that commit, then
`signoff run signoff/NAME.toml --release` at both levels on the same
databases (`runs/signoff-07-release.rst`). Figures on paths through an SRAM
rest on its typical-only timing view and are estimates.

**The partition is signed off** (SIGNOFF PASS at both levels of
strictness). **The top is not signed off**: its verdict is SIGNOFF FAIL, on
setup, slew, IR drop and one tap distance. Its own layout check and flat
timing miss too. Every miss is listed in `signoff/pending` with its figure.

Runs after the release, signoff-08 to signoff-10, are described below. None
of them signs off either level: the last, signoff-10 at 63459ce, failed the
partition on one routing marker, with its port skew open, and stopped at
the top's global route.

![Partition as routed, run signoff-07](runs/partition-route.png)

![Top as routed, run signoff-07; the notch is the dark band at the east edge](runs/cluster-route.png)

## Targets and results

Each row gives the specification's target against release 1.0's figure,
from run signoff-07 at commit 679f67e unless the row names another run.

| Target | Specification | Release 1.0 | Source |
|---|---|---|---|
| Swap rate, slowest engine | at most 8 cycles a swap | 8.00 | `signoff` bench, both levels |
| Hint to last refill beat | at most 14 cycles uncontended | 14 | `signoff` bench |
| Line and branch coverage | at least 90% | partition 100% and 99.3% | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 and 17; top passes, with 3 survivors listed | `signoff` mutants |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 items passed; with `--release`, 29 passed and the lock compared | `signoff run` |
| Partition setup at SS, hold at FF | met | +22.7 ps, +6.4 ps | `signoff` slack |
| Partition slew, clock edge at TT | 320 ps, 60 ps | none over; clock edge 46.6 ps | `signoff` electrical, clocks |
| Partition IR drop | 0.4% | 0.30% | `signoff` ir |
| Partition size | about 27,000 cells, 53% at the start | 30,506 synthesized at 32 contexts, 34,382 placed; 53.4% at floorplan, 58.3% routed | `signoff` size, `check-layout-partition` |
| Partition insertion at SS | 250 ps | 229.8 ps from the clock pin | `check-layout-partition` |
| Partition stage margins | within 40 ps | placement 52.6 ps (missed; with the fix at 6030cb8, trial partition-15 read 27.9 ps), clock tree 21.6, global route 22.7 | `check-layout-partition` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 items passed; `--release` SIGNOFF FAIL, 25 passed, with slack and electrical failing too, since the release bars allow nothing open | `signoff run` |
| Top setup at SS, hold at FF | met | -28.1 ps (configuration bus into partition 7, 6 endpoints, missed); hold +5.2 ps | `signoff` slack |
| Top slew at every corner | at most 320 ps | 28 pins over at SS, worst 741.0 ps at an ECO buffer's input beside the notch (missed; 127 in signoff-06 before the repeater lanes) | `signoff` electrical |
| Top clock edge at TT | at most 60 ps | 56.7 ps, no pin over | `signoff` clocks |
| Top IR drop | 1.6% | VDD 1.80% (missed), VSS 0.87% | `signoff` ir |
| Top taps | at most 30 um | one filler 30.9 um from a tap (missed) | `signoff` placement |
| Top routing and DRC | no violation | 0 router violations; `signoff` drc passes on 320 of 1,596 windows | `signoff` routing, drc |
| Top size | about 15,500 own cells; about 231,000 placed with the 32 SRAMs | 18,496 synthesized, 31,035 placed; 306,091 with the partitions | `signoff` size, `check-layout-cluster` |
| Top utilization | bounds derived in the specification, section 11.2 | 75.9% (bounds 74.5% to 77.2% from 3134dd7; none at 679f67e, so the check missed) | `check-layout-cluster` |
| Residual skew, partitions to top | 25 ps at SS | 14.0 ps (partition 3); 45.9 ps at FF | `check-layout-cluster` |
| Layer RC before routing | within 5% | M2 to M6 and the clock wire within 4.2%; M7 capacitance +31.7% (missed; refitted at e557fa0, untested) | `check-layout-cluster` |
| Top stage margins | within 40 ps | placement 245.1 ps (missed), clock tree 39.7, global route 32.9 | `check-layout-cluster` |
| Flat timing across the hierarchy | met at SS and FF | SS setup -35.2 ps, FF hold -10.0 ps (missed) | `check-flat-sta` | `check-flat-sta` |
| SLVT share | at most 28% | partition 2.6%, top 2.5%, 2.6% overall | `check-layout-partition`, `check-layout-cluster` |
| Power at TT | reported | 29.5 mW a partition, 242.1 mW a cluster (estimates) | `signoff` power |

## After release 1.0: run signoff-08

Run signoff-08 is `make signoff` at commit 480cdad from a clean clone, the
first make with the changes since the release (`runs/signoff-08-clean-make.rst`).
**Neither level is signed off by it.**

- Fixed and passing at the top: every tap within 24.9 um (row-end taps,
  8826c87), and static IR drop 1.43% on VDD, 0.98% on VSS, since the
  spine's edge rails now have their M5 vias (same commit).
- Fixed at the partition: its own layout check passes, the placement
  margin's mean error now 27.9 ps, with placement timed on the last
  build's clock latencies (6030cb8).
- New misses: the latencies left registers far from their gated groups,
  and the partition's port skew read 92.6 ps at SS against 55.6 ps; from
  commit 1fa922a the stray clock buffers stand at the leaf's depth, and
  trial partition-16 read 56.2 ps (0.6 ps over, `runs/partition-16-stray-depth.rst`).
  The latencies also moved the partition's spill outputs 130 to 140 ps
  later within their budget, and the top's setup fell to -334.8 ps at SS
  from partition 7 into column 3's stage, with 163 slew pins at the
  notch's crowded face and one top port register 71.9 ps off the mean
  clock arrival.
- Two ECO changes for the long wires at the face made signoff-07's top
  worse (runs cluster-22 and cluster-23) and were taken out.

| Figure | Specification | Signoff-08 (480cdad) |
|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 items passed: port skew 92.6 ps at SS |
| Partition setup at SS, hold at FF | met | +12.8 ps, +5.7 ps |
| Partition stage margins | within 40 ps | placement 27.9 ps, clock tree 17.4, global route 17.1 (`check-layout-partition` passes) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 items passed |
| Top setup at SS, hold at FF | met | -334.8 ps (132 endpoints), +5.7 ps |
| Top slew | at most 320 ps | 163 pins over at SS, worst 904.5 ps |
| Top IR drop | 1.6% | VDD 1.43%, VSS 0.98% |
| Top taps | at most 30 um | 24.9 um |
| Top clock edge at TT | at most 60 ps | 52.3 ps |
| Flat timing | met at SS and FF | SS setup -233.7 ps, FF hold -13.3 ps |
| Top M7 capacitance before routing | within 5% | -7.4% after the refit (+31.7% in signoff-07) |


## After signoff-09: run signoff-10 and trials

Run signoff-10 is `make signoff` from a clean clone of commit 63459ce
(`runs/signoff-10-clean-make.rst`). **Neither level is signed off by it,
and the make stopped at the top's global route.**

- Partition: SIGNOFF FAIL, 25 items passed. Holding each far gated tree's
  first buffer beside its gate (1b7364b) took the port skew from 76.0 to
  60.0 ps at SS (36 registers over 55.6 ps, on spill slot 2, whose gate hangs
  at the end of a leaf's wire). Routing failed on the router's last marker,
  one M4 spacing between a spill slot's clock net and an SRAM. Its layout
  check misses on the clock wire's capacitance (+6.0%) and the placement
  margin (42.8 ps against 40).
- Top: the global route stage stopped on setup at SS, -96.1 ps into
  `u_partition_3/fill_tag[4]`, from a return-path tag register whose net
  climbs to the die's top edge and back; trial cluster-27 had reached
  -0.5 ps on signoff-09's partition views.

Commit e717796 has the partition's ECO stage route again every net that
the router left in violation. Trial partition-21 ran it on signoff-10's
routed partition: routing passes, setup +21.5 ps, hold +7.5 ps; the port
skew stays open. No make has run it from a clean checkout.

| Figure | Specification | Signoff-10 (63459ce) |
|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 items passed: routing (1 marker), port skew 60.0 ps at SS (open) |
| Partition setup at SS, hold at FF | met | +23.2 ps, +7.5 ps |
| Partition clock wire C before routing | within 5% | +6.0% (missed) |
| Partition stage margins | within 40 ps | placement 42.8 (missed), clock tree 31.3, global route 19.6 |
| Top sign-off | SIGNOFF PASS | not reached: global route stopped on setup at SS, -96.1 ps |

## After signoff-08: run signoff-09 and trials

Run signoff-09 is `make signoff` from a clean clone, the last top file
brought in before the top's stages read it, so it stands for a clean make
at commit f911205 (`runs/signoff-09-clean-make.rst`). **Neither level is
signed off by it, and the make stopped at the top's global route.**

- Partition: SIGNOFF OPEN on port skew alone, 76.0 ps at SS against 55.6
  ps (setup +23.0 ps, hold +7.2 ps). The stronger clock gates (`ICGx4`)
  that the tree-stage estimate favoured made spill slot 3 later once
  routed (86.5 ps through the gate against 67.5), and were taken out
  (`runs/partition-17-gate-drive.rst`). Its layout check misses on the clock
  wire's capacitance, +5.8%.
- Top: the global route stage stopped on hold at FF (-41.2 ps). Nine stray
  clock buffers hung at their registers' centroid on one upper tree net
  made 21 leaves 123 ps late. Column 3's spill merges no longer stand in
  the repeater lanes (`runs/cluster-24-lane-logic.rst`).

Commit 1b7364b changes both causes: the partition holds each far gated
tree's first buffer beside its gate, and the top puts stray buffers beside
their leaf. Trial cluster-27 took the top's global route of signoff-09's
scan database to -0.5 ps setup and +2.0 ps hold.

| Figure | Specification | Signoff-09 (f911205) |
|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 items passed: port skew 76.0 ps at SS |
| Partition setup at SS, hold at FF | met | +23.0 ps, +7.2 ps |
| Partition clock wire C before routing | within 5% | +5.8% (missed) |
| Partition stage margins | within 40 ps | placement 32.2, clock tree 27.0, global route 20.6 |
| Top sign-off | SIGNOFF PASS | not reached: global route stopped on hold at FF, -41.2 ps |

The open items stand in `signoff/pending`; the table of runs is
`runs/index.rst`. The hand-off views are described in `doc/handoff.rst`,
and the chip team's notes are in `doc/integration.rst`.

RTL freeze is declared at commit 5b0619f, and coverage runs in CI from that
commit on. One change has been made since, in the request queue for
cluster-15's setup miss (review finding R12,
`runs/rtl-01-request-queue-ready.rst`).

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
