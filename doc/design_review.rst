========================
Cirque-CSU design review
========================

1 Plan review
=============

The plan of Cirque-CSU was reviewed before any design work, with the
requirements and the plan as the only input. Each finding was shown with a
concrete failing case, worked step by step or recomputed from the plan's own
budgets, and each fix is part of the Cirque-CSU specification. A finding is
serious when its case loses or corrupts a context, deadlocks or misses a
requirement, and minor when it costs area, time or consistency without loss.
Findings R1 to R14 come from the plan review, M1 to M7 from the protocol
models of section 2, and L1 and L2 from the top's layout runs, with the
changes they led to reviewed in the same way. S1 to S3 come from a second review of the
plan, and each had already been fixed in the specification. B1 comes from
a testbench case written for a surviving mutant. H1 and H2 come from
testbench cases of an engine that holds each restore for its own save, and H3
to H5 from the review of their fix. That review also ran a random partition
bench outside the repository (held restores, limits 0 to 16, fill errors,
grant stalls and core resets, 1,500 runs of 200,000 cycles) and found no hang
or data error at fb56778, where a243400 hung in 30 of 30 runs. It found the
fetch bound, the swap rate and the latency unchanged, since with restore
ready at 1 the spill channel chooses as at a243400.

The bench runs named below are runs of the top-level testbench: workload,
latency, contention, overflow, backpressure, core_reset, apb_reset, registers
and reviews. Run bench-01 is the record of all nine, which pass at both
levels, and the reviews run holds the named cases for M1 to M7 and S1 to S3. A test is
marked planned until a run record shows its result. Runs synth-01,
partition-01, partition-03 and partition-04 are the records of the first
synthesis, the partition's outline, its first placement and its clock tree.
Runs cluster-02 and cluster-06 are those of the top's power mesh and its
placement. Run partition-09 is that of the routed partition, and runs
cluster-07 to cluster-09 are those of the top's scan chains, clock tree and
global route. The model checks are those of section 2.

The table gives each finding with its fix and the test or run that covers it.

+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| ID   | Failing case                           | Severity | Fix                                    | Covered by                       |
+======+========================================+==========+========================================+==================================+
| R1   | Hints for one engine at cycles 0 and   | serious  | The staging buffer frees beat by beat  | latency run (run bench-01): hint |
|      | 1. The staging buffer freed only when  |          | and selection runs in every cycle. Y's | pairs to one engine 0 to 8       |
|      | refill X had drained (cycle 12), so    |          | rows are read in cycles 10 to 13, and  | cycles apart took at most 14     |
|      | refill Y's last beat reached the port  |          | its last beat is at cycle 15, 14       | cycles for spacings of 1 or more |
|      | in cycle 19, after its lookup          |          | cycles after its hint.                 | and 15 for 0, against limits of  |
|      | response.                              |          |                                        | 14 and 16.                       |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| R2   | Store full, so W was written around.   | serious  | The write-around takes its place in    | overflow run (run bench-01):     |
|      | Its write-around was issued only once  |          | the spill channel at beat 0, fetches   | full store, a gap after beat 0   |
|      | the whole context was in, but W's hint |          | for its tag wait behind it, and it     | and an early hint while a second |
|      | came first and its fetch went ahead.   |          | asks the arbiter only when all four    | engine writes around, checking   |
|      | Cluster memory answered that the key   |          | beats are in.                          | the data, the error bit and the  |
|      | was absent, and W was lost.            |          |                                        | second engine's progress.        |
|      |                                        |          |                                        | Message model: checked, see M5.  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| R3   | Beat 0 accepted, then the save paused  | serious  | An entry is eligible only when both    | contention run (run bench-01):   |
|      | for 12 cycles. The hint woke the       |          | halves are written, and an unfinished  | saves with gaps between beats    |
|      | entry, and four stale rows were        |          | waking entry is not ready. This also   | and hints 1 to 3 cycles after    |
|      | restored under its tag.                |          | removes a deadlock between the         | beat 0, with the data checked    |
|      |                                        |          | refill's priority and the deferred     | against the testbench's          |
|      |                                        |          | half.                                  | scoreboard. Pipeline model with  |
|      |                                        |          |                                        | free gaps between save beats:    |
|      |                                        |          |                                        | checked, see M4.                 |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| R4   | The four banks share one address, so   | minor    | The rotation stays because the         | run synth-01: 1,248 cells for    |
|      | the rotation has no effect that can be |          | requirements name it as a partition    | both directions, about 768 on    |
|      | observed and costs a select level on   |          | unit, and its cell and delay cost is   | the read side. Its two gate      |
|      | the refill path. Early restore was     |          | reported. Early restore is the         | levels take 71.5 ps of the 386.5 |
|      | also missing.                          |          | beat-by-beat reuse of R1.              | ps refill path at SS (18.5% of   |
|      |                                        |          |                                        | the path, 6.4% of the period),   |
|      |                                        |          |                                        | with +684 ps of slack (estimate, |
|      |                                        |          |                                        | typical-only SRAM view). Every   |
|      |                                        |          |                                        | bench run passes data through    |
|      |                                        |          |                                        | the rotation (run bench-01).     |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| R5   | A core reset during beat 1 of a        | serious  | ``core_rst_n`` resets the engines, the | core_reset run, task             |
|      | write-around left half a record. A     |          | lookup engines and cluster memory's    | test_core_reset. A core reset    |
|      | fetch answered after the reset hit a   |          | records too. Fetches are issued only   | alone while engines 3 to 7 run   |
|      | cleared reservation. Ready rose at the |          | for hints that match one of the        | random traffic and beat 1 of a   |
|      | west edge before the east columns left |          | partition's records, unexpected fill   | write-around waits at the port.  |
|      | reset, and hints for tags from before  |          | beats are dropped and counted, and an  | Saves on engines 0 and 4, a hint |
|      | the reset fetched orphan records.      |          | equal-depth reset pipeline releases    | for a tag from before the reset  |
|      |                                        |          | all core logic in one cycle before any | and a stray fill beat are        |
|      |                                        |          | ready rises.                           | offered in the first cycle after |
|      |                                        |          |                                        | it, and no save is taken before  |
|      |                                        |          |                                        | edge H+4. The same task resets   |
|      |                                        |          |                                        | with a fetch outstanding, resets |
|      |                                        |          |                                        | for 8 cycles in random traffic   |
|      |                                        |          |                                        | on all engines, and writes one   |
|      |                                        |          |                                        | tag around before and after a    |
|      |                                        |          |                                        | reset. Passed in run bench-01    |
|      |                                        |          |                                        | and in signoff-05's bench at     |
|      |                                        |          |                                        | e6a360f, both levels. Reset as   |
|      |                                        |          |                                        | four events in the message       |
|      |                                        |          |                                        | model: checked, see M7.          |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| R6   | With the clock-gate enables low in     | serious  | A gated register with a reset has the  | core_reset run (run bench-01): a |
|      | reset, gated state bits saw no edge.   |          | reset ORed into its gate enable, and   | core reset in mid-traffic        |
|      | Entries stayed parked through a reset, |          | payload has no reset.                  | followed by hints for tags that  |
|      | and at power-on the state and valid    |          |                                        | were parked. Four-state reset    |
|      | bits stayed unknown.                   |          |                                        | check (make check-reset): every  |
|      |                                        |          |                                        | control output of both levels is |
|      |                                        |          |                                        | 0 or 1 in every sampled cycle    |
|      |                                        |          |                                        | after reset, on the RTL of both  |
|      |                                        |          |                                        | levels and on the partition's    |
|      |                                        |          |                                        | scan netlist, and the check      |
|      |                                        |          |                                        | fails on its unreset case. The   |
|      |                                        |          |                                        | final netlists: planned.         |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| R7   | OVERFLOW_LIMIT read 4 while the core   | minor    | Both copies reset to the same values,  | registers run and core_reset run |
|      | used 16 after a core reset, and the    |          | which keep traffic running. The core   | (run bench-01): set a value,     |
|      | opposite after an APB reset.           |          | asks for the held configuration when   | reset one side, then read back   |
|      |                                        |          | it leaves reset, and an APB reset      | and check the behaviour.         |
|      |                                        |          | sends its reset values.                | apb_reset run, task              |
|      |                                        |          |                                        | test_apb_reset: an APB reset     |
|      |                                        |          |                                        | alone while engines 2 to 7 run   |
|      |                                        |          |                                        | random traffic and engine 0      |
|      |                                        |          |                                        | waits at a limit of 4, with an   |
|      |                                        |          |                                        | access driven into the reset and |
|      |                                        |          |                                        | a read of ID in the first cycle  |
|      |                                        |          |                                        | after it (task                   |
|      |                                        |          |                                        | apb_reset_then_read).            |
|      |                                        |          |                                        | OVERFLOW_LIMIT then reads 16 and |
|      |                                        |          |                                        | the waiting save is taken.       |
|      |                                        |          |                                        | Passed in run bench-01 and in    |
|      |                                        |          |                                        | signoff-05's bench at e6a360f,   |
|      |                                        |          |                                        | both levels.                     |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| R8   | A limit of 24 would overflow the 16    | minor    | OVERFLOW_LIMIT saturates at 16.        | registers run (run bench-01):    |
|      | records with hints that cannot be      |          |                                        | write 31, read 16. overflow run  |
|      | stalled.                               |          |                                        | (run bench-01): a hint burst     |
|      |                                        |          |                                        | with 16 write-arounds            |
|      |                                        |          |                                        | outstanding.                     |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| R9   | No clock-latency budget between the    | serious  | The partition's clock pin is on its    | Run partition-12, make-built and |
|      | levels. Partition registers lag the    |          | inner edge. The top's tree reaches     | extracted: mean register clock   |
|      | spine by about 85 to 300 ps, and by 50 |          | each partition pin earlier by the      | arrival 278.5 ps at SS (239.9 to |
|      | ps more with the clock pin on the      |          | routed partition's measured insertion  | 351.8 ps), against the 250 ps    |
|      | outer edge, which needs thousands of   |          | (target 250 ps at SS), and a 25 ps     | target (pending list). Run       |
|      | hold buffers on the fill paths and     |          | skew allowance enters the partition's  | cluster-14, routed and           |
|      | costs setup on the spill paths.        |          | port budgets.                          | extracted: the top's tree        |
|      |                                        |          |                                        | reaches the partition pins at    |
|      |                                        |          |                                        | 301.4 to 348.4 ps at SS, column  |
|      |                                        |          |                                        | 3 latest because its branch      |
|      |                                        |          |                                        | detours over the east partitions |
|      |                                        |          |                                        | on M6. Partition registers lag   |
|      |                                        |          |                                        | the top's by +42.1 to +89.1 ps   |
|      |                                        |          |                                        | at SS against the 25 ps          |
|      |                                        |          |                                        | allowance, and 32 save inputs of |
|      |                                        |          |                                        | partition 3 miss hold by up to   |
|      |                                        |          |                                        | 11.7 ps at FF. The top holds     |
|      |                                        |          |                                        | 2,342 hold cells (HB4xp67). Flat |
|      |                                        |          |                                        | timing on the routed netlists    |
|      |                                        |          |                                        | reads spine to partition setup   |
|      |                                        |          |                                        | +72.0 ps at SS and hold +14.9 ps |
|      |                                        |          |                                        | at FF, and partition to spine    |
|      |                                        |          |                                        | setup +316.6 ps and hold -1.4 ps |
|      |                                        |          |                                        | at FF, but 2,776 drivers carry   |
|      |                                        |          |                                        | no parasitics, so the check      |
|      |                                        |          |                                        | fails (pending list). Run        |
|      |                                        |          |                                        | cluster-15, make's routed top on |
|      |                                        |          |                                        | the flow's extraction: partition |
|      |                                        |          |                                        | pins of columns 0 to 2 at 318.7  |
|      |                                        |          |                                        | to 322.6 ps at SS and column 3   |
|      |                                        |          |                                        | at 358.9 and 359.8 ps; the east  |
|      |                                        |          |                                        | branch's net runs north over     |
|      |                                        |          |                                        | partition 3 to y = 212.6 um      |
|      |                                        |          |                                        | before it turns east. The tree   |
|      |                                        |          |                                        | stage left 1,615 hold cells;     |
|      |                                        |          |                                        | signoff finds one partition 3    |
|      |                                        |          |                                        | input 22.0 ps short of hold at   |
|      |                                        |          |                                        | FF (pending list). Run           |
|      |                                        |          |                                        | signoff-02, the clean make: the  |
|      |                                        |          |                                        | partition's insertion from its   |
|      |                                        |          |                                        | pin is 229.8 ps at SS; the top's |
|      |                                        |          |                                        | tree stage left 2,784 hold cells |
|      |                                        |          |                                        | and global route added 136, and  |
|      |                                        |          |                                        | with the register tree built 20  |
|      |                                        |          |                                        | ps past the insertion, global    |
|      |                                        |          |                                        | route read the registers of      |
|      |                                        |          |                                        | columns 0 and 1 32 ps before the |
|      |                                        |          |                                        | top's and those of column 3 up   |
|      |                                        |          |                                        | to 17 ps after; its routed       |
|      |                                        |          |                                        | figures are open. Run            |
|      |                                        |          |                                        | signoff-04, make's routed top    |
|      |                                        |          |                                        | with column 3's own branch       |
|      |                                        |          |                                        | buffer: partition pins at 338.2  |
|      |                                        |          |                                        | to 367.7 ps at SS, partition     |
|      |                                        |          |                                        | registers -9.2 to +18.9 ps from  |
|      |                                        |          |                                        | the top's at SS against 25 ps,   |
|      |                                        |          |                                        | signoff slack +10.7 ps setup and |
|      |                                        |          |                                        | +4.5 ps hold, and flat timing on |
|      |                                        |          |                                        | the routed netlists +16.7 ps     |
|      |                                        |          |                                        | setup at SS and +4.8 ps hold at  |
|      |                                        |          |                                        | FF. The top holds 2,319 hold     |
|      |                                        |          |                                        | cells.                           |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| R10  | Four 3 mW SRAMs in 130 × 42 um draw    | serious  | The split is 0.4% in the partition and | Run partition-12: signoff ir on  |
|      | about 2.2 W/mm², which scaled from the |          | 1.6% in the top. The top's M8 and M9   | make's final database gives      |
|      | kit's notes gives about 1.8% drop in   |          | mesh is sized over the SRAM bands, and | 0.30% on VDD against 0.4%. Run   |
|      | the top against a 1.5% share           |          | the top's analysis draws current where | cluster-14: signoff ir on the    |
|      | (estimate).                            |          | it is drawn.                           | routed top gives 1.996% on VDD   |
|      |                                        |          |                                        | and 2.713% on VSS against 1.6%,  |
|      |                                        |          |                                        | at the partitions' own nodes.    |
|      |                                        |          |                                        | The solver feeds each            |
|      |                                        |          |                                        | partition's current in at the    |
|      |                                        |          |                                        | middle of every supply pin       |
|      |                                        |          |                                        | shape, so the current crossed up |
|      |                                        |          |                                        | to 2.7 um of thin M5 to the      |
|      |                                        |          |                                        | top's nearest via. With the      |
|      |                                        |          |                                        | straps also given in pieces of   |
|      |                                        |          |                                        | 10.8 um, as the partition's      |
|      |                                        |          |                                        | rails feed them, the same        |
|      |                                        |          |                                        | scripts read 1.05% and 0.87%     |
|      |                                        |          |                                        | (cluster-14-ir-trials), and the  |
|      |                                        |          |                                        | partition's LEF now has the      |
|      |                                        |          |                                        | pieces. Run cluster-15, the      |
|      |                                        |          |                                        | first routed top on that LEF,    |
|      |                                        |          |                                        | built by make: signoff ir gives  |
|      |                                        |          |                                        | 0.99% on VDD and 0.90% on VSS,   |
|      |                                        |          |                                        | and passes.                      |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| R11  | Both SRAM pairs opened into 10 um      | serious  | Banks 1 and 2 face the centre gap,     | Run partition-12: global route   |
|      | channels behind the banks. 278 nets a  |          | banks 0 and 3 face side channels with  | without overflow at 45.0% of the |
|      | channel, with hold buffers, left       |          | rows behind soft blockages, and the    | M2 to M5 tracks, with the        |
|      | through a 10 um mouth at about 82% of  |          | engine pins sit over the gap.          | congestion map in                |
|      | its tracks, and every refill bit       |          |                                        | runs/partition-congestion.png    |
|      | turned back on itself.                 |          |                                        | (densest over the centre gap).   |
|      |                                        |          |                                        | Detailed route converged to no   |
|      |                                        |          |                                        | violation in 22 passes on 8      |
|      |                                        |          |                                        | threads, and signoff routing and |
|      |                                        |          |                                        | drc pass. Run signoff-01, from a |
|      |                                        |          |                                        | clean checkout: global route     |
|      |                                        |          |                                        | without overflow at 44.94%, the  |
|      |                                        |          |                                        | map now in runs/partition-       |
|      |                                        |          |                                        | congestion.png from that run;    |
|      |                                        |          |                                        | detailed route reached no        |
|      |                                        |          |                                        | violation in 29 passes on 10     |
|      |                                        |          |                                        | threads, one M5 spacing between  |
|      |                                        |          |                                        | a VDD strap and an engine pin's  |
|      |                                        |          |                                        | access wire holding for 13 of    |
|      |                                        |          |                                        | them; signoff routing passes.    |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| R12  | ``cluster_request_ready`` cannot cross | serious  | An output queue at the west edge with  | backpressure run (run bench-01): |
|      | the spine in one cycle. With 600 ps of |          | credit-based grants, so that ready     | ready dropped in the middle of a |
|      | input delay 481 ps remain, and the     |          | reaches only the queue, and register   | write-around. Run cluster-06:    |
|      | stall path to column 3 and the         |          | slices at every valid/ready port.      | cluster_request_ready into the   |
|      | partition's 256-bit select needs about |          |                                        | request queue at +4.6 ps at SS   |
|      | 525 ps.                                |          |                                        | on the placed top, with ideal    |
|      |                                        |          |                                        | clocks. Flat timing showed ready |
|      |                                        |          |                                        | also feeding the arbiter's       |
|      |                                        |          |                                        | credit count in the same cycle   |
|      |                                        |          |                                        | (+143.7 ps at SS before wires),  |
|      |                                        |          |                                        | so the credit now returns from a |
|      |                                        |          |                                        | register beside the queue, and   |
|      |                                        |          |                                        | the bench passes. Run            |
|      |                                        |          |                                        | cluster-14, routed and           |
|      |                                        |          |                                        | extracted: ready into the clock  |
|      |                                        |          |                                        | gate of request queue entry 1 is |
|      |                                        |          |                                        | the top's one setup miss, -3.3   |
|      |                                        |          |                                        | ps at SS in signoff slack. Run   |
|      |                                        |          |                                        | cluster-15, make's top after its |
|      |                                        |          |                                        | ECO: -9.1 ps at SS on 12         |
|      |                                        |          |                                        | endpoints, all from ready into   |
|      |                                        |          |                                        | the entries' clock gates, whose  |
|      |                                        |          |                                        | clock comes about 70 ps before   |
|      |                                        |          |                                        | the registers' mean arrival that |
|      |                                        |          |                                        | the port budget is referred to   |
|      |                                        |          |                                        | (pending list).                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| R13  | With a 140 um column pitch the         | minor    | Partition width plus channel is a      | runs partition-01 and            |
|      | partition origins fall 8 to 40 nm off  |          | multiple of 1.728 um, and vertical     | partition-03: width 129.924 um   |
|      | the M3 and M5 tracks.                  |          | sizes and the notch edges fall on      | (2,406 sites), channel 10.044    |
|      |                                        |          | whole rows.                            | um, column pitch 139.968 um (81  |
|      |                                        |          |                                        | × 1.728 um), 401 rows with the   |
|      |                                        |          |                                        | core's edges on whole rows. The  |
|      |                                        |          |                                        | floorplan check's outline rule   |
|      |                                        |          |                                        | passed on the placed partition.  |
|      |                                        |          |                                        | Origins and notch edges of the   |
|      |                                        |          |                                        | top: planned.                    |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| R14  | The partition's power is taken from    | minor    | The workload drives all eight engines  | workload run (run bench-01): all |
|      | the activity of one instance, so a     |          | at the full swap rate.                 | eight engines swap every 8.000   |
|      | workload that loads only some engines  |          |                                        | cycles, 512 swaps each. The      |
|      | can leave that instance idle and       |          |                                        | partition's ``power_mw``:        |
|      | understate it. The second point of the |          |                                        | planned.                         |
|      | finding, that the rate figure would    |          |                                        |                                  |
|      | not be read, did not hold, because     |          |                                        |                                  |
|      | ``FIGURE cycles_per_swap`` is read as  |          |                                        |                                  |
|      | ``bench_cycles_per_swap`` and held to  |          |                                        |                                  |
|      | its goal.                              |          |                                        |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| M1   | A gap in the plan, which gives the     | serious  | An entry leaves the refill candidates  | reviews run (run bench-01), case |
|      | state table no refilling mark. A       |          | no later than one cycle after its      | "repeated hints during a held    |
|      | granted winner stays waking and is     |          | refill is granted. It goes to state    | restore".                        |
|      | refilled a second time when the bank   |          | restoring when its row 0 is read,      |                                  |
|      | frees, so its entry is freed twice.    |          | which is safe because a refill keeps   |                                  |
|      |                                        |          | other refills off the SRAM for 4       |                                  |
|      |                                        |          | cycles against the 2 selection stages. |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| M2   | A hint compared in the cycle in which  | serious  | The free wins, and the hint counts as  | reviews run (run bench-01), case |
|      | its entry is freed. When the wake      |          | matched.                               | "hint at the free". The          |
|      | wins, the free entry stays waking, and |          |                                        | unknown-hint error bit is not    |
|      | the next context saved there is        |          |                                        | checked, because the ports do    |
|      | refilled without its own hint.         |          |                                        | not show the cycle of the free.  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| M3   | A refill granted while a save half is  | minor    | None beyond the plan. A save half      | latency and reviews runs (run    |
|      | being written. The data of both        |          | writes its two rows on consecutive     | bench-01): hints swept across a  |
|      | contexts must come through exact.      |          | cycles and is not interrupted.         | save's beat 0, so that refills   |
|      |                                        |          |                                        | meet save halves, checking both  |
|      |                                        |          |                                        | contexts' data.                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| M4   | A refill of an entry whose halves are  | serious  | As R3.                                 | reviews run (run bench-01), a    |
|      | not both written, and the deadlock     |          |                                        | case of a hint for a             |
|      | between the refill's priority and the  |          |                                        | half-written entry, as in R3.    |
|      | deferred half, as in R3.               |          |                                        |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| M5   | A fetch that reaches cluster memory    | serious  | As R2.                                 | reviews run (run bench-01), a    |
|      | ahead of its own write-around, as in   |          |                                        | case of a fetch behind its own   |
|      | R2.                                    |          |                                        | write-around, as in R2.          |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| M6   | A gap in the plan. A fetch waiting at  | serious  | While a fetch whose write-around has   | reviews run (run bench-01), case |
|      | the head of the spill channel can be   |          | been sent is at the head of the spill  | "fetch behind refills".          |
|      | overtaken by refill after refill and   |          | channel, no new refill is granted. The |                                  |
|      | starve.                                |          | refill in progress finishes, then the  |                                  |
|      |                                        |          | fetch takes the whole staging buffer,  |                                  |
|      |                                        |          | reserved from the cycle in which it    |                                  |
|      |                                        |          | raises ``spill_request`` until its     |                                  |
|      |                                        |          | beat 3 or its error beat.              |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| M7   | A core reset pulse shorter than the    | minor    | ``core_rst_n`` must be low for at      | reviews run (run bench-01), a    |
|      | reset pipeline lets a partition accept |          | least 4 cycles, a rule of the          | case with a 4-cycle reset and a  |
|      | a beat that it then discards.          |          | specification.                         | save beat held from the first    |
|      |                                        |          |                                        | cycle after it.                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| L1   | At 24.3 um the spine left 5.94 um      | serious  | Spine 48.6 um with the notch at half   | Run cluster-10: first global     |
|      | beside the notch, and about 540 nets   |          | of it (24.3 um), hard blockages in the | route 14,297 overflow, converged |
|      | with loads in both partitions 3 and 7  |          | half-spines beside the notch with a 4  | in 18 extra iterations. A review |
|      | (column 3's fill bits, the hint tag    |          | um gap at the clock pin, and each net  | of the change at placement found |
|      | bits) ran through the notch. The top's |          | with loads on both sides split into    | the fill inputs of partitions 3  |
|      | first global route had 44,256          |          | one buffered net a side west of the    | and 7 up to 117 ps and the hint  |
|      | overflow, 30,128 of it inside the      |          | notch's face.                          | inputs up to 61 ps over their    |
|      | notch, and did not converge (run       |          |                                        | budgets. Run cluster-11: buffers |
|      | cluster-09).                           |          |                                        | beside the pins did not bring    |
|      |                                        |          |                                        | fill within 100 ps and stopped   |
|      |                                        |          |                                        | global route converging, and the |
|      |                                        |          |                                        | kept flow, with the hint         |
|      |                                        |          |                                        | registers moved to the middle of |
|      |                                        |          |                                        | their loads, places with fill up |
|      |                                        |          |                                        | to 98.6 ps and hint up to 134.3  |
|      |                                        |          |                                        | ps over the top's part. Run      |
|      |                                        |          |                                        | cluster-12: global route         |
|      |                                        |          |                                        | converges. Run signoff-03,       |
|      |                                        |          |                                        | routed and extracted: 13 nets    |
|      |                                        |          |                                        | from partitions 3 and 7 into     |
|      |                                        |          |                                        | column 3's stage at the face     |
|      |                                        |          |                                        | leave the crowded half-spines,   |
|      |                                        |          |                                        | run over partition 3 on M6 and   |
|      |                                        |          |                                        | M7 and come back down the        |
|      |                                        |          |                                        | channel with 28 to 49 fF of      |
|      |                                        |          |                                        | wire, and stand 4 to 197 ps over |
|      |                                        |          |                                        | the 320 ps slew limit at SS      |
|      |                                        |          |                                        | (pending list). Open.            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| L2   | cluster_request_ready still reached    | serious  | An entry loads every arriving beat at  | Run rtl-01: outputs equal to the |
|      | the request queue's entry clock gates, |          | the write pointer, bypassed or not,    | freeze commit's queue over 1.2   |
|      | through the pop, port-free and bypass  |          | since a beat is bypassed only with no  | million random cycles, and a     |
|      | decisions (six cells). A gate's clock  |          | entry stored, and the port's source is | deliberately wrong queue fails;  |
|      | pin comes about 196 ps ahead of the    |          | chosen by the stored count. Ready then | bench, mutants and coverage as   |
|      | registers that the port's input delay  |          | reaches only the pop, the count, the   | before. A review of the change   |
|      | is referred to, and the routed top     |          | read pointer, the port's valid and     | worked ten cases, reset in mid-  |
|      | missed setup there by 9.1 ps at SS on  |          | clock gate, and the credit register.   | traffic among them, and found no |
|      | 12 endpoints (run cluster-15).         |          |                                        | fault; ready still reaches the   |
|      |                                        |          |                                        | port's clock gate. Run           |
|      |                                        |          |                                        | signoff-02: the worst ready path |
|      |                                        |          |                                        | after the tree ends at that      |
|      |                                        |          |                                        | gate, +4.0 ps on the estimate.   |
|      |                                        |          |                                        | Routed result: open.             |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| S1   | An engine with all eight threads       | serious  | None beyond the specification. A       | reviews run, task                |
|      | resident takes restore B only once its |          | refill that waits for a staging slot   | refill_waits_for_save on engines |
|      | next save N is in. B fills the restore |          | does not hold the SRAM, so save halves | 0 and 7: N taken 16 cycles and   |
|      | slice and staging slots 2 and 3,       |          | are written meanwhile, and the engine  | C's last beat 24 cycles after    |
|      | refill C has read rows 0 and 1 and     |          | may hold its restore ready until its   | the hints, against a bound of    |
|      | waits for slot 2, and the second half  |          | save is taken.                         | 32. Run bench-02.                |
|      | of the earlier save E waits in the     |          |                                        |                                  |
|      | spill buffer. If the waiting refill    |          |                                        |                                  |
|      | kept the SRAM, E's half and so N's     |          |                                        |                                  |
|      | beats 2 and 3 would never go in, and   |          |                                        |                                  |
|      | the engine would hang.                 |          |                                        |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| S2   | An engine swaps every 8 cycles, a hint | serious  | As M6. While the fetch waits at the    | reviews run, task                |
|      | for a parked context arrives every 8   |          | head of the spill channel no new       | fetch_under_full_load on engine  |
|      | cycles and three contexts are already  |          | refill starts, and the fetched context | 3, the hint at each of the 8     |
|      | waking. A hint then sets fetch-pending |          | now has a bound of 30+4c cycles from   | phases of the swap with 4 or 5   |
|      | on a write-around record. Refills      |          | its hint for column c (interface,      | contexts waking: fetch taken 22  |
|      | reuse each staging slot as it drains,  |          | section 9).                            | to 25 cycles and the context     |
|      | so the buffer is never wholly free,    |          |                                        | restored 36 to 39 cycles after   |
|      | and a priority 7 fetch would wait for  |          |                                        | the hint, against 28 and 42. Run |
|      | ever behind priority 0 refills.        |          |                                        | bench-02.                        |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| S3   | A core reset pulse of one cycle with a | minor    | As M7. ``core_rst_n`` must be low for  | reviews run, task                |
|      | three-stage reset pipeline. The        |          | at least 4 cycles, the three stages    | reset_at_minimum: a 4-cycle      |
|      | engines and cluster memory run again   |          | and the registered ready, and a        | reset with a write-around and a  |
|      | before the logic is reset, so a save   |          | shorter pulse is outside the           | refill waiting at the ports, and |
|      | beat taken just after the pulse is     |          | specification. The proposed 5 cycles   | every engine's beat 0 taken at   |
|      | erased, and write-around beats from    |          | are not needed, because at 4 the first | edge H+4 and kept, nothing from  |
|      | before it reach cluster memory that    |          | transfer is at edge H+4, after the     | before the reset seen. Run       |
|      | was already cleared.                   |          | logic's first normal update.           | bench-02.                        |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| B1   | A tag that a hint lane carried in an   | minor    | None needed in the RTL, which compares | overflow run, task               |
|      | earlier cycle equals a record written  |          | a lane only in the cycle its valid is  | record_waits_for_own_hint: every |
|      | around later with no hint of its own.  |          | high. The interface's row on a save    | lane against every record in all |
|      | If the lane's valid were ignored in    |          | and a hint for the same tag now gives  | eight partitions, no fetch or    |
|      | the record compare, the record's fetch |          | the cycle from which such a hint finds | restore until each record's own  |
|      | would start without a hint.            |          | the save, taken from the tag compare   | hint. Kills partition mutant 4.  |
|      |                                        |          | of the latency table (interface,       | The same run's task              |
|      |                                        |          | section 10).                           | hint_one_and_two_before_save:    |
|      |                                        |          |                                        | beat 0 at edge S into a free     |
|      |                                        |          |                                        | entry and around a full store. A |
|      |                                        |          |                                        | hint at S-1 restores the context |
|      |                                        |          |                                        | without ERROR[N], through a      |
|      |                                        |          |                                        | fetch after the write-around     |
|      |                                        |          |                                        | when full. A hint at S-2 sets    |
|      |                                        |          |                                        | ERROR[N], and the context waits  |
|      |                                        |          |                                        | for its own hint. No run record  |
|      |                                        |          |                                        | yet.                             |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| L3   | Repeater lanes beside the notch.       | serious  | The notch's footprint counts as beside | Run cluster-21: no cell moved to |
|      | Repair puts a repeater on the straight |          | the notch, so such a repeater goes     | the face, no overflow at global  |
|      | line from the split buffer to a        |          | into the lane on its side, and each    | route.                           |
|      | partition 7 fill pin, about 110 to 138 |          | split buffer stands in its half-       |                                  |
|      | um from the pin, which lies inside the |          | spine's y band, so the line to the     |                                  |
|      | notch. Moved to the face, it leaves    |          | pins stays beside the notch.           |                                  |
|      | 143 um of wire to the pin, 257 to 433  |          |                                        |                                  |
|      | ps.                                    |          |                                        |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| L4   | With the lane full, the legalizer's 60 | minor    | None. The lanes hold about a third of  | Open. Run cluster-21 placed 35   |
|      | um in y and 150 um in x can put a lane |          | what a buffer on every inner-edge net  | cells in the lanes.              |
|      | repeater in the other lane or west of  |          | would need, and no check fences them.  |                                  |
|      | the face, up to 186 um from its pin.   |          |                                        |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| L5   | Logic over the hard rows was moved     | minor    | Only a repeater whose nets stay on one | Run cluster-21, against the      |
|      | into the lane at its own x, 65 um or   |          | side of the notch goes into the lane.  | first trial.                     |
|      | more from column 3. A first trial put  |          | Logic and repeaters that serve both    |                                  |
|      | a column 3 fill buffer in the lower    |          | sides go to the face.                  |                                  |
|      | lane at x = 517 um and its path to     |          |                                        |                                  |
|      | partition 3 reached 505 ps.            |          |                                        |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| L6   | The 710 inner-edge nets of an east     | minor    | None. The top routes over the east     | Run cluster-21: no overflow, M6  |
|      | partition cross the notch's face,      |          | partitions on M6 and M7, which carry   | at 10.4% and M7 at 1.2%.         |
|      | against about 687 horizontal tracks in |          | no adjustment.                         |                                  |
|      | a half-spine on M2, M4 and M6.         |          |                                        |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| L7   | The acceptance at global route reads   | minor    | None in this change. The ECO reads the | Open. Cluster-21 was routed and  |
|      | the estimate, where signoff-06's slew  |          | router's extraction.                   | its ECO ended clean, but no      |
|      | misses showed only on extracted wires. |          |                                        | signoff ran on it.               |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| H1   | An engine with all resident threads in | serious  | The pending write-around passes an     | Run rtl-02: task                 |
|      | use holds restore R0 until save P is   |          | older fetch that waits for the staging | write_around_past_fetch hangs at |
|      | taken. P gets a record, and its        |          | buffer while the engine leaves a       | a243400 and passes from fb56778, |
|      | write-around is placed behind fetch    |          | restore beat untaken                   | at 32 contexts (signoff bench)   |
|      | R1, which waits for the staging        |          | (restore_stalled). Refills stay held   | and 64 (make bench-64).          |
|      | buffer, where refill A waits behind    |          | for the fetch, and with restore ready  |                                  |
|      | R0. The engine then takes R0, holds A  |          | at 1 the order is strict (interface,   |                                  |
|      | until save S is taken, and S's beat 0  |          | section 7.1).                          |                                  |
|      | needs spill slot 0, which P holds      |          |                                        |                                  |
|      | until its write-around is sent.        |          |                                        |                                  |
|      | Nothing moves again.                   |          |                                        |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| H2   | OVERFLOW_LIMIT is written below the    | serious  | A record credit from the fetch's beat  | Run rtl-02: task                 |
|      | records in use with every entry        |          | 3 lets one save take a record above    | limit_below_records, with limits |
|      | parked. A fetched context frees its    |          | the limit while the fetched context    | 1 and 0, hangs at a243400 and    |
|      | record but no entry, so the save that  |          | waits at the restore port (interface,  | passes from fb56778, at 32 and   |
|      | the engine needs before taking it has  |          | section 4).                            | 64 contexts.                     |
|      | no place, and refill A cannot read     |          |                                        |                                  |
|      | rows 2 and 3 to free its entry while   |          |                                        |                                  |
|      | the fetched context's beats 2 and 3    |          |                                        |                                  |
|      | wait in the staging buffer.            |          |                                        |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| H3   | Review of H1 and H2. With the credit   | minor    | The credit also ends when the fetched  | Run rtl-02: task                 |
|      | held until the next save, a save       |          | context's first beat is taken          | credit_ends_at_restore of the    |
|      | offered long after the fetched context |          | (7b9a2d7).                             | limit_below_records run fails at |
|      | had been taken was still written       |          |                                        | fb56778 (save S written around   |
|      | around above a lowered limit, so a     |          |                                        | 368 cycles after R0 was taken)   |
|      | limit of 0 never stopped               |          |                                        | and passes at 7b9a2d7.           |
|      | write-arounds.                         |          |                                        |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| H4   | Review of H1 and H2. The first         | minor    | The documents state the bound that     | Run rtl-02.                      |
|      | statement of the credit said that the  |          | holds: a record above the limit is     |                                  |
|      | records in use never rise above their  |          | taken only while a fetched context     |                                  |
|      | count before the fetch. A save         |          | waits at the restore port, at most one |                                  |
|      | allocated in the cycle of a second     |          | for each fetched context.              |                                  |
|      | fetch's beat 3 keeps the credit, so    |          |                                        |                                  |
|      | the count can pass its value before    |          |                                        |                                  |
|      | that second fetch.                     |          |                                        |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+
| H5   | Review of H1 and H2. The engine model  | minor    | None in the RTL, since the engine is   | Open. A scratch random bench     |
|      | of task refill_waits_for_save (S1)     |          | outside the interface. The task keeps  | hung in 18 of 50 runs with that  |
|      | holds restore ready while any save is  |          | its model, and the new tasks use the   | engine.                          |
|      | pending, which can make a restore wait |          | engine of interface section 4.         |                                  |
|      | for a second save. The interface now   |          |                                        |                                  |
|      | excludes that engine, and with a full  |          |                                        |                                  |
|      | store and the records at the limit     |          |                                        |                                  |
|      | such an engine can still hang the      |          |                                        |                                  |
|      | unit.                                  |          |                                        |                                  |
+------+----------------------------------------+----------+----------------------------------------+----------------------------------+

2 Protocol model findings
=========================

Two Murphi models were checked with rumur by ``make model``, which compiles
each verifier with ``-O2 -mcx16``, runs it on 2 threads and fails it after
300 s. The message model holds one engine and its partition, the top's spill
arbiter, output queue and return path, cluster memory and the lookup engine.
Each message or table update is one rule, and a core reset is four events,
because the outside blocks see ``core_rst_n`` three cycles before the
cluster's logic. The pipeline model steps the partition's hint match,
selection, bank scheduler, staging buffer and spill channel one cycle per
rule, with every input free, so gaps between save beats, restore
back-pressure and stray hints are all covered.

The models check ownership (every saved beat is in exactly one place, and
free entries hold nothing), data (a restore returns the context saved under
its tag, and a refill reads only rows that were written), order (requests
leave the spill channel in issue order except for the write-around's pass
while a restore is stalled, no fetch reaches cluster memory ahead of its
write-around, and restore beats leave in order), the overflow limit (a
record above the limit is taken only while a fetched context's beat 0 waits
at the restore port) and deadlock (everything drains once new work stops).
In the pipeline model's drain the engine may hold the first beat of a
restore until a save has been taken since the last restore began, and it
then offers one save. The table gives the sizes checked and the results of
the last run of ``make model``, at commit 7b9a2d7's RTL rules.

========  ============================================  =========  ====  ========
Model     Size                                          States     Time  Result
========  ============================================  =========  ====  ========
messages  1 entry, 1 record, 2 tags, limit 1            312,908    18 s  no error
pipeline  2 entries, no write-around, 2 tags            232,206    9 s   no error
pipeline  1 entry, 1 record, 2 tags, limit writable     86,172     3 s   no error
pipeline  1 entry, 2 records, 3 tags, limit writable    1,390,266  60 s  no error
pipeline  2 entries, 1 record, 2 tags, limit writable   608,796    21 s  no error
========  ============================================  =========  ====  ========

``model/run_models.sh --selftest`` also checks sixteen broken variants. Among
them are the faults of R2, R3 and M1 to M7, the spill channel in strict issue
order and a space rule without the credit, each of which hangs when the
engine holds a restore for its save (rows H1 and H2), a credit that outlives
the fetched context's first beat (H3), and a pass without a stalled restore.
Each fails with the error that it is built to show. With an engine that
always takes its restores, the rules of a243400 pass at the collision size,
so both hangs need the engine's permission.

The models leave out the sizes below, which ran too long. The message model
at 2 entries and 3 tags passed 6 million states in 284 s without finishing.
The pipeline model at 2 entries with 1 record and 3 tags passed in 388 s
(5.8 million states), over the 300 s limit. The message model at 1 entry
with 2 records and 3 tags is also left out, and no size has two entries with
two records or three records, so a write-around is never seen passing two
fetches. The pipeline model leaves out the core reset, the data words, fill
error beats, hint lanes 1 to 3, ages above 1, and priority and age at one
entry. It also leaves out every cycle bound, so the fetch bound of the
Cirque-CSU interface, section 9, and a fetch passed again and again are not
checked, and it still passes with the refill hold during the pass removed.
Its deadlock check is a bounded drain that allows 6 idle cycles in a row.
The message model leaves out the other seven partitions (the arbiter is an
arbitrary grant delay), priority and age, the restore register slice, the
APB registers and the write-around's pass, and its engine always takes
restores.

The pipeline model's writer decided the following:

* a save counts for a held restore once its beat 3 is taken, and two saves
  between restores count as one, which can only let the engine hold more
  often,
* a new save takes the lowest tag that the engine holds, and a hint for such
  a tag is dropped at once, because held tags appear nowhere else in the
  state,
* the limit may be written with any value up to its reset value between two
  cycles, but not while draining,
* a raised request keeps its kind until it is granted, and a fetch takes the
  staging buffer only while no request is raised,
* fetched beats wait in the staging buffer until beat 3, on which the end of
  the credit at the fetched context's first beat depends,
* new refills are held from the time the fetch's write-around has been sent
  rather than from its grant,
* a context's tag returns to the engine when its entry or record is freed, so
  a trace may save a tag again while that tag's restore is still at the port.

What the models found is in rows M1 to M7 above, and the rules that their
writer had to decide are part of the Cirque-CSU specification, section 14.
