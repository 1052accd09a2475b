========================
Cirque-CSU specification
========================

1 Design
========

Cirque-CSU is the thread context save and spill unit of an eight-engine
packet-processing cluster, built on ASAP7 for 900 MHz. Each engine keeps 8
resident threads. When a thread blocks on a route or flow lookup, the engine
saves its context into the unit and takes back the context of a thread whose
lookup is about to return. The lookup engines announce each return with a hint
16 cycles ahead, and the unit uses that lead to have the context at the engine
port in time.

A context is 16 registers and 16 local-memory words of 32 bits, 1,024 bits in
all, and moves as four 256-bit beats. Each engine sustains one full swap, one
context saved and one restored, every 8 cycles.

The design has two levels. The table below gives the first estimate of each
level's size against the cell counts measured at 32 contexts in run
signoff-05 (one ``make signoff`` from a clean checkout of e6a360f).
Synthesized counts are those of ``signoff``'s size check. Placed counts are
the standard cells of the placement stage's database, with port and repair
buffers, and routed counts those of the final database, with the clock
trees, hold cells and the ECO's buffers. Taps and fill are left out (2,127
taps in the partition and 3,991 in the top).

+------------------+-------------------+--------------------------+-----------------+-------------+-------------+-------------+--------------------+
| Level            | Module            | Instances                | First estimate  | Synthesized | Placed      | Routed      | SRAMs              |
+==================+===================+==========================+=================+=============+=============+=============+====================+
| Partition        | ``csu_partition`` | 8, ``u_partition_0`` to  | about 27,000    | 30,506 each | 31,831 each | 34,401 each | 4 ×                |
|                  |                   | ``u_partition_7``, one   | each            |             |             |             | ``fakeram_256x64`` |
|                  |                   | for each engine          |                 |             |             |             | each               |
+------------------+-------------------+--------------------------+-----------------+-------------+-------------+-------------+--------------------+
| Top              | ``csu_cluster``   | 1                        | about 15,500 of | 18,496 of   | 26,504 of   | 30,741 of   | none               |
|                  |                   |                          | its own         | its own     | its own     | its own     |                    |
+------------------+-------------------+--------------------------+-----------------+-------------+-------------+-------------+--------------------+
| Total            |                   |                          | about 231,000   | 262,544     | 281,152     | 305,949     | 32                 |
+------------------+-------------------+--------------------------+-----------------+-------------+-------------+-------------+--------------------+

As placed, the cluster holds 281,152 cells and 32 SRAMs, 22% more cells than
the first estimate of about 231,000, and the routed cluster 305,949 (32%
more). The placed partition is 18% above its estimate and the top's own
cells 71% above theirs. Most of the top's excess over its estimate is in
the flops of the west-edge request queue and the return path's column stages
(5,791 flops after synthesis). Placement then adds 8,008 cells to the top,
most of them port buffers, one for each of its 5,418 signal ports, and the
buffers of the 386 nets split at the notch.

The sizing parameter ``CONTEXTS_PER_ENGINE`` in package ``csu_pkg`` is the
number of parked contexts for each engine. It may be set between 32 and 64
after trial synthesis, and it is 32, the value in that range nearest the
first estimate. It sets the number of thread state table entries and the
backing-store depth of four rows for each context. At 32 contexts the
backing store uses rows 0 to 127 of each 256-row bank, and rows 128 to 255
are unused (section 2). At 64 contexts every row would be in use. The
SRAMs are the same at every setting, so the parameter changes only the
logic. The swap rate and the latency do not depend on it. The partition is
hardened once and placed eight times, so it has no per-instance parameter or
strap.

The first synthesis gave these partition sizes (run synth-01). The hint
match, the state table and the selection hold most of the cells, and all
three scale with the number of entries.

=========================  ===========  ======
``CONTEXTS_PER_ENGINE``    Cells        Flops
=========================  ===========  ======
64                         46,130       6,571
48                         37,613
32                         30,511       5,226
=========================  ===========  ======

At 32 contexts the partition has 97 clock gates and 5,226 flops. The top has
5,798 flops and 22 clock gates as first synthesized (run synth-01).

The locked sign-off limits set ``cells`` to 54,000 for the partition and
31,000 for the top. These settings are a ceiling against a synthesis that
runs away, not the planned size. ``signoff``'s size check allows 1.5 times
the setting, so at most 81,000 and 46,500 synthesized cells, buffers and ties
aside, against 28,249 and 16,156 in run signoff-05. The sizes that the
floorplan is derived from are the measured counts of the table above.

The method is the half-context scheme of "Mechanism of fast context switching
based on DSP" (section 4.4), in which the second half of a save is deferred
and the first half of a restore is fetched early, together with the four-bank
row layout of its section 3.

2 Context format and row layout
===============================

On the engine ports a context is sent in register order, as shown below. Word
k of a beat occupies bits 32k+31 to 32k.

====  ============================
Beat  Words 0 to 7
====  ============================
0     registers r0 to r7
1     registers r8 to r15
2     local-memory words w0 to w7
3     local-memory words w8 to w15
====  ============================

The backing store of a partition is four 256 × 64 single-port SRAM banks that
share one address, so one 256-bit row is read or written in each cycle.
Context slot s occupies rows 4s to 4s+3, and beat b is stored in row 4s+b.
With 32 slots the backing store uses rows 0 to 127 of each bank, and rows 128
to 255 are unused. The 64-bit word j of beat b (bits 64j+63 to 64j) is
stored in bank (j + b) mod 4.
This is the row layout of "Mechanism of fast context switching based on DSP"
(section 3, figure 3), widened to 256-bit rows. The table gives the resulting
place of each register pair, with the higher-numbered register in bits 63:32
of the bank word.

====  =======  =======  =======  =======
Row   Bank 0   Bank 1   Bank 2   Bank 3
====  =======  =======  =======  =======
4s    r1:r0    r3:r2    r5:r4    r7:r6
4s+1  r15:r14  r9:r8    r11:r10  r13:r12
4s+2  w5:w4    w7:w6    w1:w0    w3:w2
4s+3  w11:w10  w13:w12  w15:w14  w9:w8
====  =======  =======  =======  =======

The bank rotation unit applies this rotation on the write path and its inverse
on the read path. Because the four banks share one address, the rotation has
no effect that can be seen at the ports. It is kept because the requirements
name it as a partition unit (Cirque-CSU design review, R4). Synthesized
alone, it is 1,248 cells for both directions, about 768 of them on the read
side. On the refill path from the SRAM through the inverse rotation to the
staging buffer, 386.5 ps at SS, its two gate levels take 71.5 ps, which is
18.5% of the path and 6.4% of the period, and the path has +684 ps of slack
(run synth-01). These timing figures rest on the typical-only SRAM view and
are estimates.

3 Partition
===========

3.1 Units
---------

The partition contains the units below.

+--------------------------+------------------------------------------------------------------------+
| Unit                     | Function                                                               |
+==========================+========================================================================+
| Save input               | Registers each save beat at the engine edge and loads it into the      |
|                          | spill buffer.                                                          |
+--------------------------+------------------------------------------------------------------------+
| Spill buffer             | One context in flops with a valid bit for each beat. It is the source  |
|                          | of SRAM writes and of write-arounds to cluster memory.                 |
+--------------------------+------------------------------------------------------------------------+
| Thread state table       | ``CONTEXTS_PER_ENGINE`` (32) entries, each with a state (free, saving, |
|                          | parked, restoring), a waking flag, a written flag for each half, a     |
|                          | 3-bit priority, a 24-bit lookup tag and an 8-bit age.                  |
+--------------------------+------------------------------------------------------------------------+
| Hint match               | Compares the four hint lanes with all entries and all write-around     |
|                          | records in each cycle.                                                 |
+--------------------------+------------------------------------------------------------------------+
| Wakeup-priority          | Picks the waking entry of highest priority, then greatest age, in two  |
| selection                | pipelined levels.                                                      |
+--------------------------+------------------------------------------------------------------------+
| Bank scheduler           | Grants the SRAM in each cycle to a refill, to the first half of a save |
|                          | or to a deferred second half.                                          |
+--------------------------+------------------------------------------------------------------------+
| Bank rotation            | Row-order rotation on writes and the inverse rotation on reads.        |
+--------------------------+------------------------------------------------------------------------+
| Refill staging buffer    | One context in flops with a valid bit for each beat, filled from the   |
|                          | SRAM or from a cluster-memory fetch and drained to the restore port.   |
|                          | Each beat slot is reused as soon as it is drained.                     |
+--------------------------+------------------------------------------------------------------------+
| Restore output           | A two-entry register slice that holds beat, tag and last flag at the   |
|                          | engine edge, so that ``engine_restore_ready`` loads one register       |
|                          | level.                                                                 |
+--------------------------+------------------------------------------------------------------------+
| Spill channel            | Sends write-arounds and fetches to the top's spill arbiter in issue    |
|                          | order, except that a write-around can pass a fetch that waits for the  |
|                          | staging buffer (section 14.1).                                         |
+--------------------------+------------------------------------------------------------------------+
| Write-around records     | 16 entries of tag, priority and a fetch-pending flag for contexts held |
|                          | in cluster memory.                                                     |
+--------------------------+------------------------------------------------------------------------+

3.2 Save
--------

A save is accepted beat by beat into the spill buffer. In the cycle after
beat 0's transfer, the lowest-numbered free entry of the thread state table
is allocated in state saving, with the save's tag and priority and an age of
0. If no entry is free, a write-around record is allocated instead (section
8). The engine issues the thread's lookup only after beat 0 has been
accepted, so a hint always finds its entry or its record.

The bank scheduler writes the first half of the save (rows 0 and 1) once
beats 0 and 1 are in the spill buffer, and the second half (rows 2 and 3)
once beats 2 and 3 are in and no refill or first half is waiting. The entry
goes from saving to parked when beat 3 enters the spill buffer, and the
written flag of each half is set by that half's second row write. Beat b of
the next save is accepted only when spill slot b is already free, so each
beat slot is reused as soon as its row has been written or its beat sent to
the top. The engine may leave gaps between beats.

3.3 Hints and refill
--------------------

A hint reaches the partitions on one of four lanes, and the lane's valid bit
rises only at the partition that the hint names. Hint match compares the four
lanes with all entries and records in one cycle. A lane that matches an
entry in state saving or parked sets the entry's waking flag.

Selection runs in each cycle over the entries that are waking, parked and
have both halves written. It picks the highest priority, then the greatest
age, then the lowest entry number. The winner's refill reads its four rows on
consecutive cycles once the bank scheduler grants the SRAM and the
staging-buffer slot that each row lands in has drained. The entry goes to
state restoring when its row 0 is read, which takes it out of the
candidates, and it is freed when its row 3 has been read. Each row passes the
inverse rotation into the staging buffer, or straight into the restore
output when it is the next beat in line.

The staging buffer frees each beat slot as soon as it drains, so the first
half of one refill is read while the second half of the previous refill is
still leaving. This is the early restore of the reference's scheme (section
4.4). A waking entry whose save is unfinished is not eligible. This keeps a
refill from reading rows that are still being written, and it keeps the
refill's priority from blocking the deferred half that the refill waits for
(Cirque-CSU design review, R3).

4 Top
=====

The top contains the units below.

+----------------------+----------------------------------------------------------------------------+
| Unit                 | Function                                                                   |
+======================+============================================================================+
| Hint router          | Registers the four hint ports at the notch, decodes the engine field (bits |
|                      | 31:29) and drives four lane valids to each partition over one shared       |
|                      | 96-bit tag bus, with one pipeline stage in the spine.                      |
+----------------------+----------------------------------------------------------------------------+
| Spill arbiter        | Strict round-robin arbitration over the eight spill channels, with one     |
|                      | free-running register stage for each partition column, shared by the two   |
|                      | partitions of the column, and an 8-entry output queue at the west edge.    |
|                      | A granted write-around moves as four consecutive beats. A burst is         |
|                      | granted only against credit for its beats in the queue, so                 |
|                      | ``cluster_request_ready`` reaches only the queue.                          |
+----------------------+----------------------------------------------------------------------------+
| Return path          | Registers ``cluster_response_*`` at the west edge and carries it east      |
|                      | through the same column stages, with a valid bit for the partition that    |
|                      | the response's engine field names.                                         |
+----------------------+----------------------------------------------------------------------------+
| APB registers        | Control, status, error and counter registers in the ``apb_pclk`` domain.   |
|                      | Each crossing passes through a synchronizer wrapper.                       |
+----------------------+----------------------------------------------------------------------------+
| Reset pipeline       | Registers ``core_rst_n`` and distributes it through the same number of     |
|                      | stages to all partitions and top register groups (section 9).              |
+----------------------+----------------------------------------------------------------------------+
| Port buffers         | One buffer between each top port and the partition pin or top register     |
|                      | that it serves. The flow inserts them.                                     |
+----------------------+----------------------------------------------------------------------------+

Cluster memory stores a context under its key {engine, tag}. A write-around
sends beats 0 to 3 with the key and the priority. A fetch sends the key alone.
Cluster memory answers it with beats 0 to 3 in order and removes the record,
or with one beat flagged ``error`` if the key is absent. It serves requests
to one key in arrival order, and the arbiter keeps the order of each
partition's requests, so a fetch never passes the write-around that it needs.
Its records for this cluster are cleared by ``core_rst_n``, like the engines
and the lookup engines.

5 Bank schedule
===============

The bank scheduler grants the SRAM in each cycle to one of three users, in
this order of priority:

1. a row of a refill, either the next row of the refill in progress or row 0
   of the entry that has won selection,
2. the first half of a save (rows 0 and 1), once beats 0 and 1 are in the
   spill buffer,
3. the second half of a save (rows 2 and 3), once beats 2 and 3 are in.

A save half is not interrupted. It writes its two rows on consecutive
cycles, and its second row goes ahead of any refill row. A refill reads its
rows in order, and a row waits while the staging slot that it lands in is
still full or has a read in flight. The refill does not hold the SRAM while
it waits, so save halves are written meanwhile, but no other refill starts
until its row 3 has been read. A refill starts only when staging slot 0 is
empty with no read in flight to it. The next save's first half may be written
before the previous save's second half. The scheduler decides each cycle's
user in the cycle before, including the last cycle of the current user, so
halves and refills run back to back without an idle cycle. Write-arounds and
fetches do not use the SRAM.

At the sustained rate a swap needs 4 row writes and 4 row reads in 8 cycles,
so the SRAM is busy in each cycle. The table shows the steady state of one
partition when the engine offers each save from cycle 0 of the period and
each hint arrives in cycle 4 of the period before its refill. Cycles are
counted modulo 8, and blank cells are idle.

+---------+--------------------------------+------------------------+------------------------+----------------------+
| Cycle   | SRAM                           | Save port              | Restore port           | Hint port            |
+=========+================================+========================+========================+======================+
| 0       | write row 2 of save k          | beat 0 of save k+1     |                        |                      |
+---------+--------------------------------+------------------------+------------------------+----------------------+
| 1       | write row 3 of save k          | beat 1 of save k+1     |                        |                      |
+---------+--------------------------------+------------------------+------------------------+----------------------+
| 2       | read row 0 of refill j         | beat 2 of save k+1     |                        |                      |
+---------+--------------------------------+------------------------+------------------------+----------------------+
| 3       | read row 1 of refill j         | beat 3 of save k+1     |                        |                      |
+---------+--------------------------------+------------------------+------------------------+----------------------+
| 4       | read row 2 of refill j         |                        | beat 0 of refill j     | hint for refill j+1  |
+---------+--------------------------------+------------------------+------------------------+----------------------+
| 5       | read row 3 of refill j         |                        | beat 1 of refill j     |                      |
+---------+--------------------------------+------------------------+------------------------+----------------------+
| 6       | write row 0 of save k+1        |                        | beat 2 of refill j     |                      |
+---------+--------------------------------+------------------------+------------------------+----------------------+
| 7       | write row 1 of save k+1        |                        | beat 3 of refill j,    |                      |
|         |                                |                        | last                   |                      |
+---------+--------------------------------+------------------------+------------------------+----------------------+

Beats 0 and 1 of save k+1 are taken in cycles 0 and 1 because rows 0 and 1
of save k were written in cycles 6 and 7 of the period before, and beats 2
and 3 follow as rows 2 and 3 of save k are written. The first half of save
k+1 is in the spill buffer from cycle 3, but refill j has priority, so the
half waits and is written in cycles 6 and 7. Its second half follows in
cycles 0 and 1 of the next period, ahead of refill j+1. Other timings of
saves and hints place the reads elsewhere in the period. Any idle cycle of
the SRAM lowers the rate below one swap every 8 cycles.

6 Swap schedule
===============

Each engine sustains one full swap every 8 cycles. In the steady state of
section 5 the save port accepts four beats and the restore port delivers four
beats in each 8 cycles, so each engine port is busy half of the time and the
SRAM all of the time. The eight partitions share nothing on this path but the
hint router, and eight engines need one hint per cycle in all against a
capacity of four, so the rate holds in all eight partitions at once. The rate
does not depend on ``CONTEXTS_PER_ENGINE``.

A write-around moves its context through the shared spill arbiter instead of
the SRAM. The west-edge queue sends at most one beat per cycle for the whole
cluster. Because a burst is granted only when the cycles of all its beats at
the queue input are free, and strict round robin lets no partition pass the
one that waits, the peak is about 0.62 beats a cycle with all eight
partitions writing around, and about 0.74 with fetches alone (estimate, not
yet measured by a run). Write-arounds happen only when a backing store is
full, so the sustained swap rate does not depend on this figure, and engines
that are writing around run slower.

The testbench measures the rate with all eight engines at full load. The
bound and the figure that it prints are given in the Cirque-CSU interface,
section 9.

7 Latency
=========

The table gives the path from a hint to the last refill beat when nothing
contends. Cycle 0 is the cycle in which ``hintH_valid`` is high at the top's
port.

+----------+----------------------------------------------------------------------------------+
| Cycle    | Stage                                                                            |
+==========+==================================================================================+
| 0        | Hint captured by the top's hint input register at the notch.                     |
+----------+----------------------------------------------------------------------------------+
| 1        | Engine field decoded to one lane valid for each partition, captured by the spine |
|          | register at mid-array.                                                           |
+----------+----------------------------------------------------------------------------------+
| 2        | Captured by the partition's hint register.                                       |
+----------+----------------------------------------------------------------------------------+
| 3        | Tag compare over 4 lanes and all entries, entry set to waking.                   |
+----------+----------------------------------------------------------------------------------+
| 4, 5     | Selection levels 1 and 2, winner registered and granted.                         |
+----------+----------------------------------------------------------------------------------+
| 6        | Row 0 address at the SRAM.                                                       |
+----------+----------------------------------------------------------------------------------+
| 7        | Row 0 data, inverse rotation, captured by the restore output register.           |
+----------+----------------------------------------------------------------------------------+
| 8 to 11  | Beats 0 to 3 valid at the engine port. Rows 1 to 3 are read in cycles 7 to 9.    |
+----------+----------------------------------------------------------------------------------+

The last beat is at the port in cycle 11. A save half that already holds the
banks adds at most 2 cycles, because a save half is not interrupted, which
gives 13.

A second hint for the same engine is read straight after the first refill,
because selection runs in each cycle and the staging buffer frees beat by
beat (Cirque-CSU design review, R1). The table gives the second context's
timing for a second hint d cycles after the first, with the first context's
last beat in cycle 11.

=  ===========  ==============  =============  =====================
d  Second hint  Its row 0 read  Its last beat  Latency from its hint
=  ===========  ==============  =============  =====================
0  0            10              15             15
1  1            10              15             14
2  2            10              15             13
3  3            10              15             12
4  4            10              15             11
5  5            11              16             11
6  6            12              17             11
7  7            13              18             11
8  8            14              19             11
=  ===========  ==============  =============  =====================

Two hints for one engine in the same cycle, restore back-pressure and a fetch
that holds the staging buffer count as contention. With two hints in the same
cycle, the second context still arrives within the hint's 16-cycle lead. The
bounds that the testbench checks are given in the Cirque-CSU interface,
section 9.

Three or four hints for one engine in the same cycle are beyond the two that
the 16-cycle lead covers, and this is a limit of the design rather than an
error. Without other contention the four contexts end 11, 15, 19 and 23
cycles after the hints, so the third and the fourth arrive after their
lookup responses.

The cycle counts above do not depend on the SRAM model. Whether the read path
from the SRAM through inverse rotation to the restore output register closes
in one cycle at SS rests on the typical-only SRAM view. The placed partition
meets it with +522.9 ps of slack at SS with ideal clocks (run partition-03),
which is an estimate until sign-off timing.

8 Write-around and fetch
========================

When no entry is free at beat 0, the save is written around to cluster
memory. The lowest-numbered free write-around record is allocated with the
tag and priority, and the write-around takes its place in the partition's
spill channel at that moment. It asks the arbiter only once all four beats are
in the spill buffer, so an engine that pauses in mid-save does not hold the
shared arbiter. The limit ``config_overflow_limit`` comes from register
OVERFLOW_LIMIT, which resets to 16 and saturates at 16. The save port holds
beat 0 of a save until an entry is free, fewer records than the limit are in
use or the partition holds the record credit.

A fetched context frees its record but no entry, and the engine may hold it
until a save has been taken for it (section 14.6). With the limit written
below the records in use, that save would have no place, so the record credit
gives it a record. The credit is set in the cycle after a fetch's beat 3
arrives without error. It ends at the next allocation at beat 0, to an entry
or a record, unless another fetch's beat 3 arrives in that cycle, or when the
fetched context's beat 0 is taken at the restore port. No allocation comes
between the fetch's beat 3 and the credit's use, so a free record exists
whenever the credit is used.

A hint that matches a record sets its fetch-pending flag, and the fetch takes
its place in the spill channel at that moment, behind the record's own
write-around. The fetch asks the arbiter once it is at the head of the
channel, the write-around has been sent and the whole staging buffer is empty.
While it waits at the head, no new refill is granted in that partition, so
refills cannot hold it off (Cirque-CSU design review, M6 and S2), and the
fetched context is restored within the bound of the Cirque-CSU interface,
section 9, even at the full swap rate. The pending write-around passes such a
fetch while the engine leaves an offered restore beat untaken, because the
engine may hold that restore until its next save is taken, and that save needs
the spill slots that the write-around holds (section 14.1). Refills stay held
meanwhile. The staging buffer is then reserved for the fetch's beats, so the
return path does not stall (section 14.1). The fetched beats are held until
beat 3 has arrived, so that an error never leaves part of a context at the
engine, and then leave like a refill. The record is freed when beat 3 arrives.

Cluster memory serves requests to one key in arrival order, and the arbiter
keeps each partition's order, so a fetch cannot overtake the write-around that
it needs (Cirque-CSU design review, R2). A fill beat that no fetch awaits is
dropped and counted. A fetch answered with an error frees its record,
restores nothing and sets a sticky error bit, as a hint that matches nothing
does.

9 Resets
========

9.1 Core reset
--------------

``core_rst_n`` is a synchronous, active-low reset of the whole cluster. The
engines, the lookup engines and cluster memory's records for this cluster are
reset with it. The top registers it at the west edge and carries it through
two register stages in all to each partition's ``core_rst_n`` pin, and the
partition registers it once more before use. Each top register group takes
its copy after the same three stages, so the whole core domain enters and
leaves reset in the same cycle. The reset registers are plain shift-register
stages on ``core_clk`` and not synchronizers, because the reset is
synchronous. The ready and valid registers of the ports (engine save ready,
engine restore valid, cluster request valid and cluster response ready) take
their reset after two stages, so they clear one edge before the logic behind
them.

Let edge L be the first ``core_clk`` edge that samples ``core_rst_n`` low,
and H the first edge after it that samples it high again. The table gives
the timing.

+--------------+-------------------------------------------------------------------------------+
| Edges        | Effect                                                                        |
+==============+===============================================================================+
| up to L+2    | Transfers can complete as usual. Their effect is discarded by the reset.      |
+--------------+-------------------------------------------------------------------------------+
| L+2 to H+2   | The port ready and valid registers are reset, so they are 0 in every cycle    |
|              | that ends at an edge from L+3 to H+3.                                         |
+--------------+-------------------------------------------------------------------------------+
| L+3 to H+2   | The logic is reset. Hints sampled at the top's port are dropped.              |
+--------------+-------------------------------------------------------------------------------+
| H+3          | First normal update of the logic. Hints are taken again.                      |
+--------------+-------------------------------------------------------------------------------+
| H+4          | First edge at which a transfer can complete.                                  |
+--------------+-------------------------------------------------------------------------------+

``core_rst_n`` must be held low for at least 4 cycles, so that H is L+4 or
later. The 4 cycles are the three pipeline stages and the registered ready. A
shorter pulse is outside the specification, because a partition could then
accept a beat that its reset discards (Cirque-CSU design review, M7).

A core reset alone has these effects:

* all entries, records, buffered beats, pending hints and fill beats in the
  core domain are discarded,
* the core-domain counters and error bits are cleared,
* the core's copy of the configuration returns to an overflow limit of 16,
* the ready and valid outputs of the core domain are held low, and no port
  accepts a transfer while the logic behind it is in reset,
* APB registers stay accessible, and a read of a core-snapshot register
  follows the rules of section 14.5.

What the engines, the lookup engines and cluster memory must do during the
reset is given in section 14.6.

When the core leaves reset, it asks for the held configuration, and the APB
side sends it once STATE.core_active has risen (section 14.5), so the
register and the configuration in use agree (Cirque-CSU design review, R7).
Port
readies rise only after all partitions and top register groups have left
reset (R5). What the ports and registers show is given in the Cirque-CSU
interface, section 12.

All flops are scan flops, and no ASAP7 scan flop has an asynchronous reset,
so all resets are synchronous. A gated register that has a reset gets the
reset ORed into its clock-gate enable, because a synchronous reset acts only
on a clock edge (R6). Payload registers have no reset.

9.2 APB reset
-------------

``apb_presetn`` is a synchronous, active-low reset of the APB domain alone. An
APB reset returns OVERFLOW_LIMIT to 16 and sends that value to the core
through the configuration handshake, so traffic keeps running with the reset
value. A snapshot read in progress is abandoned, and the core side of its
handshake returns to idle when it sees the request fall. ``apb_pready`` and
``apb_pslverr`` are 0 from the first ``apb_pclk`` edge that samples
``apb_presetn`` low, and not in the cycle before it, so an access can still
complete at that edge. The core domain keeps running throughout.

The crossings use four-phase level handshakes rather than toggles, so a reset
of one side leaves no half-finished exchange. The side in reset drops its
level, and the other side sees it through its synchronizer and returns to
idle.

10 Clocks, modes and test
=========================

The design has the two clocks below.

============  ===================================  ================================
Clock         Period                               Domain
============  ===================================  ================================
``core_clk``  1,111 ps (900 MHz)                   everything but the APB registers
``apb_pclk``  10 ns, asynchronous to ``core_clk``  APB registers
============  ===================================  ================================

There are two modes. In ``func`` both clocks run at their rates and
``scan_en`` is 0. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1.
Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. The SDC
is in ps and fF.

The partition's clock tree starts at its ``core_clk`` pin in the middle of
its inner edge, next to the spine registers that the partition exchanges data
with, and includes the SRAM clock pins. Its insertion target is 250 ps at SS.
The top's tree runs along the spine and reaches each partition's clock pin
earlier than the top's own registers by that partition's insertion, as
measured on the routed partition's view at each corner. Without that offset
the partition's registers would lag the spine's by about 85 to 300 ps, and a
pin on the outer edge would add about 50 ps more, which would need hold
buffers on the fill paths (Cirque-CSU design review, R9). The residual skew
between top and partition registers is 25 ps at SS, and it is part of the
partition's port budgets (section 13).

Each partition has 4 balanced scan chains, and the top
has 4 chains in the core domain and 1 in the APB domain, 37 in all, each with
a port pair of its own. No chain crosses a clock domain or ends on the first stage
of a synchronizer. Clock gates are ``ICGx2`` cells behind the
``csu_clock_gate`` wrapper, with the test enable driven by ``scan_en``. They
gate the state table entries, each beat of the two context buffers and the
wide pipeline registers. SRAMs, clock gates and synchronizers are reached only
through their wrappers.

In ``func`` the scan paths are not timed for setup. Setup from ``scan_in``
is cut at both levels, and setup to ``scan_out`` at the top, because with
``scan_en`` at 0 every scan flop takes its D input and no functional value
leaves through ``scan_out``. The shift mode times these paths in its 10 ns
period, and hold from ``scan_in`` stays timed in ``func`` with the shift
mode's budget. The exceptions rest on the netlist's structure, which
``make check-scan-paths`` proves on the stitched and final netlists of both
levels: ``scan_in`` reaches only the SI pins of chain heads and the
partitions' ``scan_in`` pins, through buffers, every SE pin follows
``scan_en`` in phase, and each ``scan_out`` is driven only from the last flop
of its chain or from a partition's ``scan_out`` pin.

Configuration moves from the APB domain to the core as a held bus qualified
by a synchronized request. Status is read as a snapshot that the core takes
on a synchronized request. Both use the two-flop ``csu_synchronizer``.

11 Floorplan
============

11.1 Arrangement
----------------

The die has two rows of four partitions. The lower row is mirrored about the
x axis, so all engine ports are on the die's outer edge. A horizontal spine
between the rows holds the top's logic. A notch one partition wide and about
half the spine's height is cut into the east edge on the spine's centreline
for the cluster's lookup coprocessor. The notch belongs to that neighbour and
never shrinks. The die is drawn as a polygon. If a tool cannot handle the
polygon, the notch becomes a full placement and routing blockage with no pins,
and that is listed as open.

Partitions 0 to 3 form the upper row from west to east, and partitions 4 to 7
the lower row. Lookup hints enter on the notch edges, and cluster memory, APB,
clock, reset and scan on the west edge. Channels between partitions are
plain, with no rows.

Inside a partition, drawn unmirrored with its outer edge to the north, the
four SRAMs stand along the north edge, flush with the core's north edge one
row inside the outline. Bank 0 is flush with the west edge and
mirrored so that its pins face east into a 10 um side channel. Bank 1 behind
that channel is also mirrored, so its pins face the centre. Banks 2 and 3
mirror this arrangement against the east edge. The centre gap holds the
rotation, the restore register slice and the save input, and the engine pins
sit over the gap on M3 and M5. Rows stop 2 um from each SRAM, which leaves
6 um of rows in each side channel, behind soft blockages that keep them for
the SRAMs' hold buffers (Cirque-CSU design review, R11). The
context buffers lie just south of the SRAMs. The state table, hint match and
selection lie near the south edge, where the hint, spill and fill pins are.

11.2 Sizes
----------

The partition is sized from the first synthesis at 32 contexts (run
synth-01), and its outline is the one placed in run partition-03. The die's
sizes are derived from that outline by the rules below, and they are
estimates until the top is placed.

The partition's width is a whole number of 0.054 um sites. The column
pitch, partition plus channel, is a multiple of 1.728 um, the least common
multiple of the site and the vertical track pitches of M3 (0.036 um), M5
(0.048 um) and M7 (0.064 um). Partition pins are on the north and south
edges on M3 and M5, and the top routes over the partitions on M7, so one
abstract sits on the same tracks in all columns and both orientations
(Cirque-CSU design review, R13). Because 1.728 um is a whole number of sites
and 10 um is not, the channel cannot be exactly 10 um, and it is 10.044 um
(186 sites). The partition's height and its core edges fall on whole 0.27 um
rows, and so do the other vertical sizes of the die and the notch edges. The
core stops one row short of the partition's north and south edges, so that
the outer rails and their vias to M5 lie inside the outline.

The partition is sized as follows.

+--------------------------------------+------------------------+------------------------------------------+
| Item                                 | Value                  | Basis                                    |
+======================================+========================+==========================================+
| Standard-cell area                   | 4,665 um²              | 30,511 cells with their 5,226 flops      |
|                                      |                        | swapped for scan flops (run              |
|                                      |                        | partition-01)                            |
+--------------------------------------+------------------------+------------------------------------------+
| SRAM area                            | 2,809 um²              | 4 × 16.72 × 42.0 um                      |
+--------------------------------------+------------------------+------------------------------------------+
| Core area at 53% utilization         | 14,102 um²             | (4,665 + 2,809) / 0.53                   |
+--------------------------------------+------------------------+------------------------------------------+
| Width                                | 129.924 um             | 2,406 sites, which hold the SRAM band    |
|                                      |                        | below with a 43.044 um centre gap        |
+--------------------------------------+------------------------+------------------------------------------+
| Height                               | 108.27 um (401 rows)   | 14,102 / 129.924 = 108.5 um, set to the  |
|                                      |                        | nearest row count whose rows less one    |
|                                      |                        | are a multiple of 8                      |
+--------------------------------------+------------------------+------------------------------------------+
| Core                                 | 129.924 × 107.73 um    | one row inside the north and south edges |
|                                      | (399 rows)             |                                          |
+--------------------------------------+------------------------+------------------------------------------+
| Utilization at the floorplan         | 53.4%                  | 7,474 um² of cells and SRAMs in the core |
|                                      |                        | (run partition-01)                       |
+--------------------------------------+------------------------+------------------------------------------+
| Utilization as placed                | 54.7%                  | cells, taps and SRAMs, 33,472 instances  |
|                                      |                        | (31,341 cells with port and repair       |
|                                      |                        | buffers, 2,127 taps and 4 SRAMs), run    |
|                                      |                        | partition-03                             |
+--------------------------------------+------------------------+------------------------------------------+

The SRAM band sets the width. The table gives its parts from west to east in
the unmirrored partition. The SRAMs occupy y = 66.0 to 108.0 um.

==================  =====================  ===========================
x (um)              Part                   Pins face
==================  =====================  ===========================
0 to 16.72          bank 0, mirrored       east, into the side channel
16.72 to 26.72      side channel, 10 um
26.72 to 43.44      bank 1, mirrored       east, into the centre gap
43.44 to 86.484     centre gap, 43.044 um
86.484 to 103.204   bank 2                 west, into the centre gap
103.204 to 113.204  side channel, 10 um
113.204 to 129.924  bank 3                 west, into the side channel
==================  =====================  ===========================

The SRAM pins are on M4. With the SRAMs flush with the core's north edge,
the pins fall on the 0.048 um M4 tracks when the die's rows less one are a
multiple of 8 (2.16 um, 45 M4 pitches), which is why the partition has 401
rows. The 568 engine pins need 23.4 um of edge on every second M3 and M5
track (24.3 pins per um), and they are placed between x = 44.44 and 85.484
um, which leaves the rest of the gap for the logic below them. The 710
inner-edge pins need 29.2 um of the 129.924 um south edge. The spill pins
take the west third, the fill pins the east third and the hint, control and
status pins the middle, with ``core_clk`` at x = 64.956 um (run
partition-03).

The die is sized as follows.

+--------------------------------+----------------------------+----------------------------------------------+
| Item                           | Value                      | Basis                                        |
+================================+============================+==============================================+
| Column pitch                   | 139.968 um                 | 81 grid steps, partition plus channel        |
+--------------------------------+----------------------------+----------------------------------------------+
| Channel between partitions     | 10.044 um                  | the pitch less the partition's width, within |
|                                |                            | the 12 um limit                              |
+--------------------------------+----------------------------+----------------------------------------------+
| Spine                          | 48.6 um, 180 rows          | the two 256-bit buses and the notch, below   |
+--------------------------------+----------------------------+----------------------------------------------+
| North and south strips         | 5.4 um, 20 rows            | rows for port buffers                        |
+--------------------------------+----------------------------+----------------------------------------------+
| West strip                     | 5.184 um                   | 3 grid steps, so that column 0 starts on the |
|                                |                            | grid                                         |
+--------------------------------+----------------------------+----------------------------------------------+
| East strip                     | 6.912 um                   | 4 grid steps, so that the notch keeps at     |
|                                |                            | least its planned width                      |
+--------------------------------+----------------------------+----------------------------------------------+
| Notch                          | 136.836 × 24.3 um          | x = 425.088 to 561.924, y = 125.82 to 150.12 |
|                                |                            | (90 rows), half the spine, with 45 rows of   |
|                                |                            | spine on each side                           |
+--------------------------------+----------------------------+----------------------------------------------+
| Die bounding box               | 561.924 × 275.94 um        | 1,022 rows                                   |
+--------------------------------+----------------------------+----------------------------------------------+

The partition origins are at x = 5.184, 145.152, 285.12 and 425.088 um. The
lower row starts at y = 5.4 um and the upper row at y = 162.27 um.

The spine is sized by the spill path going west and the return path going
east, about 290 signals each. Horizontal tracks give 20.83 per um on M4 and
15.63 per um on M6. At 70% use, which leaves the rest for the top's straps,
clock and pin access, the 580 signals need 580 / (0.7 × 36.46) = 22.7 um, which
set the first spine at 90 rows. Hints, status and configuration use M2 over the spine's
cells and M6 over the partitions. The top's 18,447 cells take about
2,800 um² as synthesized (run synth-01) and about 3,200 um² once its 5,798
flops are scan flops (estimate, scaled from the partition), about a quarter
of the spine's rows.

The top's utilization counts its cells, taps and the eight partitions over
the core's box, the notch included, and is held between 74.5% and 77.2%
from placement to the routed top (``flow/csu_cluster/floorplan_rules.toml``).
The box is 154,753.9 um², the partitions take 112,535.0 um², and the rows
free of partitions and hard blockages 27,469.1 um² (signoff-07's power
grid). The floor is the floorplan's own 74.6%, taps (117.5 um²) and the scan
netlist as synthesized (2,803.1 um²), so a top under it has lost logic. The
ceiling lets the top's cells grow to a quarter of the free rows, the share
that the spine was sized for, so that three quarters of the rows stay open
for the buses' pin access and the west band's hold cells:
(112,535.0 + 117.5 + 27,469.1 / 4) / 154,753.9 = 77.2%. Signoff-05's routed
top stood at 75.8%, with its cells on 17% of the free rows.

At 24.3 um the spine left 5.94 um beside the notch on each side, and the
top's global route did not converge (run cluster-09): about 540 nets with
loads in both partitions 3 and 7, mostly column 3's fill bits and the hint
tag bits, ran their trunks through the notch. The spine is therefore 48.6 um
and the notch stays half of it, so each half-spine beside the notch is
12.15 um. Both half-spines are hard placement blockages except for a 4 um gap
at the east partitions' clock pins, and every net with loads above and below
the notch is split after global placement into one buffered net a side, with
each buffer pair west of the notch's face (run cluster-10). Column 3's fill
stage then stands west of the face, which breaks the fill and hint input
budgets of partitions 3 and 7 at placement (design review, L1).

The strips hold one buffer for each top port. The west edge carries 742 pins
(cluster memory 582, APB 83, clock and reset 2, scan 75), which need 41 um of
edge on every second M4 and M6 track and are centred on the spine. The 132
hint pins sit on the notch edges.

Each cluster memory input needs two or three hold delay cells at FF, because
the 5% OCV falls on a register clock that arrives about 580 ps after the
port at SS. While the placer runs, the 15 um band beside the west pins is
therefore held to 40% density, and the delay cells fill it afterwards. With
the band left to the placer, the tree stage filled the first 5 um to 86%,
and detailed routing stopped at 756 violations there (run signoff-02). With
the band held, the same top routed to no violation in 17 passes (run
signoff-03).

11.3 Layers
-----------

Partitions route on M1 to M5. The top routes on M1 to M7, and over the
partitions on M6 and M7. M8 and M9 carry power only.

12 Power
========

The partition's grid is M1 and M2 rails with M5 straps, and the straps are
its supply pins. The top adds M6 and M7 straps that join the partitions' M5
and an M8 and M9 mesh. Supply is fed on M9 at an assumed bump pitch of 50 um
for each rail, modelled as points under a 16 um pad, until the chip's bump map
is fixed.

The partition's LEF gives each M5 supply strap also in pieces of at most
10.8 um. The top's IR analysis feeds a block's current in at the centre of
each shape of its supply pins, and the pieces spread it along the straps,
as the partition's rails do.

The static IR-drop limit of 2% is shared between the levels, because the
partition is fed through its M5 pins from the top's grid and the two drops
add. The table gives the split at the 0.7 V typical supply.

=========  =====  =======
Level      Share  Drop
=========  =====  =======
Partition  0.4%   2.8 mV
Top        1.6%   11.2 mV
Together   2.0%   14.0 mV
=========  =====  =======

Each SRAM is counted at 3 mW at the full swap rate, drawn in its footprint.
The four SRAMs of a partition draw 12 mW in a band of 129.924 × 42.0 um,
which is 2.20 W/mm² or 3.14 A/mm² at 0.7 V, and 17.1 mA for each partition. Within
one SRAM footprint it is 4.27 W/mm² (6.1 A/mm²). The 32 SRAMs draw 96 mW in
all. Scaled from the kit's notes, the SRAM bands would drop about 1.8% in the
top on a plain mesh (estimate, Cirque-CSU design review, R10), more than the
top's share. The top's M8 and M9 mesh is therefore sized for the SRAM bands,
and its analysis draws each SRAM's current in its footprint.

13 Timing budgets
=================

13.1 Top ports
--------------

The top's port budgets are given below against the 1,111 ps period.

+------------------------------------------+------------------------------------------------+
| Ports                                    | Budget                                         |
+==========================================+================================================+
| Engine ports                             | 400 ps input and output delay, ``func``        |
+------------------------------------------+------------------------------------------------+
| Lookup hints                             | 450 ps input delay, ``func``                   |
+------------------------------------------+------------------------------------------------+
| Cluster memory                           | 600 ps input and output delay, ``func``        |
+------------------------------------------+------------------------------------------------+
| APB                                      | 4 ns of the 10 ns period, ``func``             |
+------------------------------------------+------------------------------------------------+
| Other ports in ``func``                  | 400 ps                                         |
+------------------------------------------+------------------------------------------------+
| All ports in ``shift``                   | 4 ns of the 10 ns period                       |
+------------------------------------------+------------------------------------------------+

The Vt mix is LVT first and unrestricted, SLVT at most 28% of cells, and RVT
allowed. The SRAM timing view is typical only, so it is derated by 10%, and
figures that rest on it are estimates.

13.2 Partition ports
--------------------

The partition's port budgets are derived from the top's budgets, from the
top's registers and wires on each path and from the 25 ps skew between the
levels. Both levels count port budgets from the mean clock arrival at their
registers, and the partition's registers may be up to 25 ps early or late
against the top's. An input budget is the delay that the top uses before the
partition pin, which is its register's clock-to-output or its own port budget
followed by its wire, plus the skew. An output budget is the delay that the
top needs after the pin, which is its wire and logic and its capturing
register's setup time, or its own port budget, plus the skew.

The top's share is derived from the floorplan of section 11 with these
figures for the slow LVT corner:

* register clock to output 90 ps (``DFFHQNx2`` into 5 fF), setup 15 ps
  (``DFFHQN``),
* port buffer and edge strip 45 ps (``BUFx4`` into 3 fF),
* repeated wire 0.8 ps per um (``BUFx6f`` every 100 um on the pre-route RC,
  with 25% for detours), rounded to 10 ps, over 222 um from the spine
  register at mid-array to partitions 0 and 3, 82 um from a column register
  to its pins and 502 um from the west edge to the far pin,
* a gate of 40 ps on grant and fill, and on the spill outputs a valid fan-out
  of 80 ps and the column's AND-OR merge of 40 ps.

The budgets are rounded up to 10 ps. Ports behind top registers keep their
``func`` budgets in ``shift``, because those depend on the top's registers
and wires, not on the period.

+--------------------------------+---------+------------------------------------------+-----------+-----------+
| Partition ports                | Dir     | Top's share                              | Top (ps)  | Budget    |
|                                |         |                                          |           | (ps)      |
+================================+=========+==========================================+===========+===========+
| ``engine_save_*``,             | in      | port budget 400, buffer and strip 45     | 445       | 470       |
| ``engine_restore_ready``       |         |                                          |           |           |
+--------------------------------+---------+------------------------------------------+-----------+-----------+
| ``engine_restore_*``,          | out     | buffer and strip 45, port budget 400     | 445       | 470       |
| ``engine_save_ready``          |         |                                          |           |           |
+--------------------------------+---------+------------------------------------------+-----------+-----------+
| ``hint_valid``, ``hint_tag``,  | in      | register for all eight partitions 90,    | 270       | 300       |
| ``config_overflow_limit``,     |         | 222 um of wire 180                       |           |           |
| ``core_rst_n``                 |         |                                          |           |           |
+--------------------------------+---------+------------------------------------------+-----------+-----------+
| ``spill_grant``, ``fill_*``    | in      | column register 90, gate 40, 82 um of    | 200       | 230       |
|                                |         | wire 70                                  |           |           |
+--------------------------------+---------+------------------------------------------+-----------+-----------+
| ``spill_*`` outputs            | out     | 82 um of wire 70, valid fan-out 80,      | 205       | 230       |
|                                |         | merge 40, setup 15                       |           |           |
+--------------------------------+---------+------------------------------------------+-----------+-----------+
| ``status_*``                   | out     | 222 um of wire 180 to the counters'      | 195       | 220       |
|                                |         | input register, setup 15                 |           |           |
+--------------------------------+---------+------------------------------------------+-----------+-----------+
| ``scan_*`` in ``func``         | both    | port budget 400, buffer and strip 45,    | 845       | 870       |
|                                |         | 502 um of wire 400                       |           |           |
+--------------------------------+---------+------------------------------------------+-----------+-----------+
| ``engine_*`` in ``shift``      | both    | port budget 4,000, buffer and strip 45   | 4,045     | 4,070     |
+--------------------------------+---------+------------------------------------------+-----------+-----------+
| ``scan_*`` in ``shift``        | both    | port budget 4,000, buffer and strip 45,  | 4,445     | 4,470     |
|                                |         | 502 um of wire 400                       |           |           |
+--------------------------------+---------+------------------------------------------+-----------+-----------+
| Other ports in ``shift``       |         | as in ``func``                           |           | as in     |
|                                |         |                                          |           | ``func``  |
+--------------------------------+---------+------------------------------------------+-----------+-----------+

Each budget includes the 25 ps skew. For hold, each partition input and
output takes a minimum delay of -25 ps in both modes, which is the skew
alone, and the top's minimum wire and clock-to-output delays are left as
margin. The budgets assume that the top drives each partition's spill grant
and fill inputs from a register stage in the spine beside the partition's
column, captures its spill outputs in that stage and its status outputs in
the counters' input registers.

13.3 Stage margins
------------------

Each stage before detailed routing predicts the extracted setup slack as
its own SS slack less a written margin (``flow/LEVEL/stage_margins.toml``).
A margin is the median, over the 200 worst extracted endpoints of a named
run, of the stage's slack less the extracted slack, and it holds when the
mean distance of the prediction from the extracted slack stays within
40 ps. A margin is fitted on one run and tested by the next. The margins
and their measured correlation are tabulated in the RC and margin tables
(section 2), with the run that gave each figure.

The partition's placement is timed with the clock arrivals of the last
routed partition as ideal latencies, each register, clock gate and SRAM
clock pin at its arrival at SS less the registers' mean
(``flow/csu_partition/clock_latencies.txt``, from signoff-07). On ideal
clocks alone the best single margin left 51.5 ps on signoff-07, because
clock gate enables and SRAM paths see a clock up to 80 ps earlier than the
registers once the tree is built. With the latencies the same placement
came within 32.6 ps of the extraction about a margin of 101 ps, and a
later trial build (partition-15) came within 27.9 ps of its own. The
partition's clock tree margin is 25 ps and its global route margin -2 ps.

The top's placement margin has no single value that holds: the worst
extracted endpoints are the cluster memory inputs behind the hold cells
that the tree stage adds (section 11.2 and the pending list). Its clock
tree margin is 15 ps and its global route margin 8 ps.

14 Decisions
============

The rules below fix details of the protocols, the partition's pipeline and
the registers. They include the fixes of the protocol-model findings M1 to
M7 of the Cirque-CSU design review, and the write-around's pass and the
record credit (sections 14.1 and 8), which the pipeline model checks with an
engine that holds the first beat of a restore until a save of its own has
been taken.

14.1 Spill channel
------------------

* ``spill_request`` is a register output. It is high while the head of the
  partition's spill channel is ready to leave and has not been granted, and
  ``spill_request_write`` says whether the head is a write-around of 4 beats
  or a fetch of 1 beat.
* ``spill_grant`` is a one-cycle pulse that reaches the partition through the
  top's column stages. The burst starts in the cycle after the partition
  samples the grant and runs on consecutive cycles without a stall, so the
  column stages need no back-pressure.
* A write-around carries its tag and priority on every beat. A fetch is one
  beat with priority 0 and data 0.
* ``spill_request`` is low from the first burst cycle until the next head is
  ready, and it rises at the earliest in the second cycle after a burst's
  last beat.
* The spill channel keeps issue order with one exception. The pending
  write-around passes an older fetch that waits for the staging buffer (a
  beat held, a refill in progress or a fetch outstanding) when
  ``restore_stalled`` is 1 in the cycle in which the head is chosen, the
  cycle before ``spill_request`` rises. ``restore_stalled`` is a register, 1
  in the cycle after one with ``engine_restore_valid`` = 1 and
  ``engine_restore_ready`` = 0. With restore ready held at 1 the order is
  strict, so the fetch bound of the Cirque-CSU interface, section 9, holds.
* A write-around takes its place in the cycle after beat 0 of its save is
  accepted, and a fetch when the hint matches its record. Fetches matched in
  the same cycle queue in record order, and fetches matched in the cycle in
  which a write-around is placed go ahead of it. At most one write-around is
  pending at a time.
* While a fetch whose write-around has been sent is at the head, no new refill
  is granted, also while the pending write-around passes it. The refill in
  progress finishes, and the fetch then takes the whole staging buffer,
  reserved from the cycle in which it raises ``spill_request`` until its beat
  3 or its error beat (M6).

14.2 Spill arbiter and return path
----------------------------------

* A partition in column c (partitions c and c+4) is c+1 stages from the west
  edge, and the two partitions of a column share one stage. The cycle counts
  are given below.

  ==================================================================  ======
  Path                                                                Cycles
  ==================================================================  ======
  ``spill_request`` at the partition pin to the arbiter               1+c
  Arbiter's grant register to beat 0 at the queue input               3+2c
  Arbiter's grant register to ``cluster_request_valid``, queue empty  4+2c
  ``cluster_response_*`` at the port to ``fill_valid`` at the pin     2+c
  ==================================================================  ======

* The arbiter keeps a 9-bit map of the queue input's coming cycles and grants
  a burst only when the cycle of each of its beats is free, so bursts from
  different columns never collide.
* The top ignores a partition's request from its grant until the cycle after
  that burst's ``spill_last`` reaches the column 0 stage, because the request
  reaches the arbiter through the column stages and may still show the old
  value.
* The arbiter holds 8 credits for the queue, one for each of its 7 stored
  entries and one for its output register. A burst is granted only if the registered credit count is at
  least its number of beats (4 or 1), and the grant subtracts them. Each beat
  accepted at ``cluster_request_*`` returns one credit two cycles later,
  through a register beside the queue, so ``cluster_request_ready`` reaches
  only the queue (Cirque-CSU design review, R12).
* Arbitration is strict round robin. The first pending partition after the
  last one granted waits for its credit and its queue cycles, and no other
  partition is granted meanwhile.
* The return path does not stall. ``cluster_response_ready`` is a register
  output that is 1 whenever the core domain is out of reset.

14.3 Fill
---------

* A partition has at most one fetch outstanding. It accepts a fill beat only
  if the beat's tag is the fetch's tag and its beat number is the next one
  expected. Any other fill beat is dropped and reported.
* Accepted beats are held in the staging buffer until beat 3 has arrived. A
  fill beat with the error flag for the outstanding fetch ends it, clears the
  beats already held and frees the record, and nothing is restored.
* The response's priority field is not used, and the top does not forward it.

14.4 Partition
--------------

* A save is 4 beats, and its tag and priority are taken with beat 0. Gaps
  between beats are allowed.
* The save port's ready is a register. Ready for beat b rises only when spill
  slot b is already free. Ready for beat 0 also needs a free entry, fewer
  records in use than the limit or the record credit (section 8), all taken
  one cycle earlier. Because the state behind ready and allocation is
  registered, an entry freed in a cycle can be allocated from the next cycle.
* Allocation happens in the cycle after beat 0's transfer. The lowest-numbered
  free entry is allocated, in state saving with age 0. If none is free, the
  lowest-numbered free record is allocated. An allocation that ready allowed
  is not cancelled by a lower limit written later. A hint sampled at the top's
  port in the cycle of beat 0's transfer, or later, finds the entry or record.
* An entry is free, saving, parked or restoring. It goes from saving to
  parked when beat 3 enters the spill buffer, to restoring when its row 0 is
  read and to free when its row 3 is read. The written flag of a half is set
  by that half's second row write.
* The age of every entry increments, saturating at 255, in each cycle in
  which an entry is allocated in the partition. Record allocations do not
  count.
* An entry is a refill candidate when it is waking, parked and has both
  halves written. Selection takes the highest priority, then the greatest
  age, then the lowest entry number.
* An entry stops being a candidate no later than one cycle after its refill
  is granted. This is safe because a refill keeps other refills off the SRAM
  for its four rows, against the two stages of the selection (M1).
* A hint lane wakes every entry in state saving or parked with its tag, and
  sets the fetch-pending flag of every record in use with its tag whose fetch
  is not yet pending. A lane that matches neither is reported as an unknown
  hint. A lane that finds its entry already waking or restoring, or its
  record's fetch already pending, counts as matched, has no further effect
  and is not an error. A hint after the entry is freed is unknown.
* When an entry is freed in the cycle in which a hint matches it, the free
  wins and the hint counts as matched (M2).
* The bank scheduler gives a refill row priority over a first half, and a
  first half over a second half (section 5). Each half writes its two rows on
  consecutive cycles. A refill waiting for a staging slot does not hold the
  SRAM, so save halves are written meanwhile.
* A row that arrives for the next beat in line, with no older beat waiting,
  goes straight to the restore output.
* Restores leave as beats 0 to 3 in order, with the tag on every beat and the
  last flag on beat 3. Refills and fetched contexts leave in the order in
  which their first beat entered the staging buffer.
* A record is freed when its fetch's beat 3, or its error beat, has arrived.
* Status pulses are registers, high for one cycle in the cycle after their
  event. The parked and record counts change one cycle after the allocation
  or the release.
* A core reset discards all entries, records, buffers and pending hints.

14.5 Registers and crossings
----------------------------

* APB-domain registers answer in the first access cycle.
* A snapshot read runs a four-phase level handshake. The APB side holds the
  register index and raises a request, the core captures that one register
  and raises an acknowledge, and the APB side completes the transfer and drops
  the request, after which the core drops the acknowledge. A read of ERROR
  clears in the core the bits that it returned, and an error event in the
  cycle of the capture stays set.
* Held buses (the register index and the configuration value) are taken one
  cycle after the synchronized request is seen. The APB side starts a
  handshake only after two samples of the acknowledge read low, and takes the
  word after two samples read high. A snapshot read waits while the previous
  read's acknowledge is still high.
* After a core reset the core answers no handshake until it has seen both
  APB-side requests low, and STATE.core_active rises only then.
* A snapshot read while STATE.core_active is 0, or one whose request is
  still high after a core reset, completes with ``apb_pslverr`` and zero data
  rather than hanging. A read that the core's reset interrupts fails so or,
  if the APB side had already taken the word, returns the data captured
  before the reset. A read whose request is raised only after the reset
  completes normally, with data captured after it. A read that finds the
  core inactive fails even if an acknowledge arrives in the same cycle.
* An access to an unmapped offset, including any offset whose bits [1:0] are
  not 0, or a write to a read-only register, completes at once with
  ``apb_pslverr``.
* OVERFLOW_LIMIT is sent to the core as a held 5-bit bus qualified by a
  four-phase request and acknowledge. A write compares all 32 bits of
  ``apb_pwdata`` with 16 and stores 16 for any larger value (0x100 stores
  16). It takes effect when the access completes. The core's copy resets to
  16 and asks for the held value when it leaves reset, and an APB reset
  returns the register to 16 and sends it.
* STATE.config_busy is 1 while a configuration handshake runs or a new value
  waits to be sent, including while the core is in reset after a write, and
  while the core asks for the value after its reset.
* The counters add the number of pulses in each cycle. PARKED and RECORDS
  are the partitions' counts, registered in the top.
* Core-domain counters and error bits are reset by ``core_rst_n`` alone.

14.6 Engines, lookup engines and cluster memory
-----------------------------------------------

* The engines, the lookup engines and cluster memory may still drive valid
  and ready until edge L+2 of section 9.1, and what completes then is
  discarded. From edge L+3 until H they drive none. Hints that arrive while
  the core is in reset are dropped without being counted as unknown.
* An engine never has two parked contexts with the same tag. A context is
  parked from the transfer of its save's beat 0 until the last beat of its
  restore is taken.
* The engine may hold restore ready low before the first beat of a restore
  until a save of its own has been taken for that restore, one save for each
  restore, as an engine whose resident threads are all in use must. It never
  makes a restore wait for a second save.
