====================
Cirque-CSU interface
====================

The cluster ``csu_cluster`` connects eight engines, four lookup engines, the
cluster memory and an APB host. Each engine has a save port and a restore
port on the outer edge of its partition (``csu_partition``). Lookup hints
enter at the notch, and cluster memory, APB, clock, reset and scan at the west
edge. All ports but APB are synchronous to ``core_clk``, and transfers are
sampled at rising clock edges.

1 Ports of csu_cluster
======================

1.1 Clock and reset
-------------------

The clock and reset ports are listed below.

+------------------------+-------+--------+--------------+----------------------------------------------------+
| Port                   | Dir   | Width  | Clock        | Meaning                                            |
+========================+=======+========+==============+====================================================+
| ``core_clk``           | in    | 1      |              | Core clock, 1,111 ps (900 MHz).                    |
+------------------------+-------+--------+--------------+----------------------------------------------------+
| ``core_rst_n``         | in    | 1      | ``core_clk`` | Synchronous active-low reset of the whole core     |
|                        |       |        |              | domain, low for at least 4 cycles (section 12).    |
+------------------------+-------+--------+--------------+----------------------------------------------------+

1.2 Engine ports
----------------

Each engine N (0 to 7) has the ports below, written out for each engine
(``engine0_save_valid`` to ``engine7_restore_last``). They connect to
partition N.

+----------------------------+-------+--------+--------------+----------------------------------------------------+
| Port                       | Dir   | Width  | Clock        | Meaning                                            |
+============================+=======+========+==============+====================================================+
| ``engineN_save_valid``     | in    | 1      | ``core_clk`` | A save beat is offered.                            |
+----------------------------+-------+--------+--------------+----------------------------------------------------+
| ``engineN_save_ready``     | out   | 1      | ``core_clk`` | The offered beat is taken at this edge.            |
+----------------------------+-------+--------+--------------+----------------------------------------------------+
| ``engineN_save_data``      | in    | 256    | ``core_clk`` | One beat of the context in register order.         |
+----------------------------+-------+--------+--------------+----------------------------------------------------+
| ``engineN_save_tag``       | in    | 24     | ``core_clk`` | Lookup tag of the thread, read with beat 0.        |
+----------------------------+-------+--------+--------------+----------------------------------------------------+
| ``engineN_save_priority``  | in    | 3      | ``core_clk`` | Wakeup priority, 7 highest, read with beat 0.      |
+----------------------------+-------+--------+--------------+----------------------------------------------------+
| ``engineN_restore_valid``  | out   | 1      | ``core_clk`` | A restore beat is offered.                         |
+----------------------------+-------+--------+--------------+----------------------------------------------------+
| ``engineN_restore_ready``  | in    | 1      | ``core_clk`` | The engine takes the offered beat at this edge.    |
+----------------------------+-------+--------+--------------+----------------------------------------------------+
| ``engineN_restore_data``   | out   | 256    | ``core_clk`` | One beat of the restored context in register       |
|                            |       |        |              | order.                                             |
+----------------------------+-------+--------+--------------+----------------------------------------------------+
| ``engineN_restore_tag``    | out   | 24     | ``core_clk`` | Tag of the restored context, on every beat.        |
+----------------------------+-------+--------+--------------+----------------------------------------------------+
| ``engineN_restore_last``   | out   | 1      | ``core_clk`` | High on beat 3.                                    |
+----------------------------+-------+--------+--------------+----------------------------------------------------+

1.3 Lookup hints
----------------

Each hint port H (0 to 3) has the ports below. A hint has no ready.

+------------------------+-------+--------+--------------+----------------------------------------------------+
| Port                   | Dir   | Width  | Clock        | Meaning                                            |
+========================+=======+========+==============+====================================================+
| ``hintH_valid``        | in    | 1      | ``core_clk`` | A hint is present in this cycle.                   |
+------------------------+-------+--------+--------------+----------------------------------------------------+
| ``hintH_data``         | in    | 32     | ``core_clk`` | Engine and tag of the hint, laid out as below.     |
+------------------------+-------+--------+--------------+----------------------------------------------------+

The fields of ``hintH_data`` are:

=====  ========  ==============================================
Bits   Field     Meaning
=====  ========  ==============================================
31:29  engine    engine, and so partition, that the hint is for
28:24  reserved  ignored
23:0   tag       lookup tag of the thread
=====  ========  ==============================================

1.4 Cluster memory
------------------

The cluster-memory ports are listed below.

+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| Port                          | Dir   | Width  | Clock        | Meaning                                            |
+===============================+=======+========+==============+====================================================+
| ``cluster_request_valid``     | out   | 1      | ``core_clk`` | A request beat is offered.                         |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_request_ready``     | in    | 1      | ``core_clk`` | Cluster memory takes the offered beat at this      |
|                               |       |        |              | edge.                                              |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_request_write``     | out   | 1      | ``core_clk`` | 1 for a write-around beat, 0 for a fetch.          |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_request_engine``    | out   | 3      | ``core_clk`` | Engine part of the key.                            |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_request_tag``       | out   | 24     | ``core_clk`` | Tag part of the key.                               |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_request_beat``      | out   | 2      | ``core_clk`` | Beat number, 0 for a fetch.                        |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_request_priority``  | out   | 3      | ``core_clk`` | Priority of the context on a write-around.         |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_request_data``      | out   | 256    | ``core_clk`` | Context beat on a write-around, 0 on a fetch.      |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_response_valid``    | in    | 1      | ``core_clk`` | A response beat is offered.                        |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_response_ready``    | out   | 1      | ``core_clk`` | 1 whenever the core domain is out of reset.        |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_response_engine``   | in    | 3      | ``core_clk`` | Engine part of the key.                            |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_response_tag``      | in    | 24     | ``core_clk`` | Tag part of the key.                               |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_response_beat``     | in    | 2      | ``core_clk`` | Beat number.                                       |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_response_priority`` | in    | 3      | ``core_clk`` | Stored priority. Not used.                         |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_response_error``    | in    | 1      | ``core_clk`` | 1 if the fetched key is absent.                    |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+
| ``cluster_response_data``     | in    | 256    | ``core_clk`` | Context beat.                                      |
+-------------------------------+-------+--------+--------------+----------------------------------------------------+

1.5 APB
-------

The APB slave ports are listed below. They follow the APB protocol with
``pready`` and ``pslverr``.

+------------------------+-------+--------+--------------+----------------------------------------------------+
| Port                   | Dir   | Width  | Clock        | Meaning                                            |
+========================+=======+========+==============+====================================================+
| ``apb_pclk``           | in    | 1      |              | APB clock, 10 ns, asynchronous to ``core_clk``.    |
+------------------------+-------+--------+--------------+----------------------------------------------------+
| ``apb_presetn``        | in    | 1      | ``apb_pclk`` | Synchronous active-low reset of the APB domain.    |
+------------------------+-------+--------+--------------+----------------------------------------------------+
| ``apb_paddr``          | in    | 12     | ``apb_pclk`` | Byte address of the register.                      |
+------------------------+-------+--------+--------------+----------------------------------------------------+
| ``apb_psel``           | in    | 1      | ``apb_pclk`` | Select.                                            |
+------------------------+-------+--------+--------------+----------------------------------------------------+
| ``apb_penable``        | in    | 1      | ``apb_pclk`` | Access phase.                                      |
+------------------------+-------+--------+--------------+----------------------------------------------------+
| ``apb_pwrite``         | in    | 1      | ``apb_pclk`` | 1 for a write.                                     |
+------------------------+-------+--------+--------------+----------------------------------------------------+
| ``apb_pwdata``         | in    | 32     | ``apb_pclk`` | Write data.                                        |
+------------------------+-------+--------+--------------+----------------------------------------------------+
| ``apb_prdata``         | out   | 32     | ``apb_pclk`` | Read data.                                         |
+------------------------+-------+--------+--------------+----------------------------------------------------+
| ``apb_pready``         | out   | 1      | ``apb_pclk`` | The access completes at this edge.                 |
+------------------------+-------+--------+--------------+----------------------------------------------------+
| ``apb_pslverr``        | out   | 1      | ``apb_pclk`` | The access completes with an error.                |
+------------------------+-------+--------+--------------+----------------------------------------------------+

1.6 Scan
--------

The scan ports are listed below. Chain 4p+c is chain c of partition p,
chains 32 to 35 are the top's core-domain chains and chain 36 is the top's
APB-domain chain. In RTL the top's chains have ``scan_out`` tied to 0,
and the flow stitches them.

+------------------------+-------+--------+----------------+----------------------------------------------------+
| Port                   | Dir   | Width  | Clock          | Meaning                                            |
+========================+=======+========+================+====================================================+
| ``scan_en``            | in    | 1      | both           | Shift enable, 0 in ``func`` and 1 in ``shift``.    |
+------------------------+-------+--------+----------------+----------------------------------------------------+
| ``scan_in``            | in    | 37     | ``core_clk``,  | Chain inputs.                                      |
|                        |       |        | chain 36       |                                                    |
|                        |       |        | ``apb_pclk``   |                                                    |
+------------------------+-------+--------+----------------+----------------------------------------------------+
| ``scan_out``           | out   | 37     | ``core_clk``,  | Chain outputs.                                     |
|                        |       |        | chain 36       |                                                    |
|                        |       |        | ``apb_pclk``   |                                                    |
+------------------------+-------+--------+----------------+----------------------------------------------------+

2 Ports of csu_partition
========================

The partition's ports are listed below. All are in ``core_clk``. The engine
ports are on the outer edge and all others on the inner edge. ``spill_*`` and
``fill_*`` carry the cluster-memory fields less the engine number, which the
top adds and decodes.

+--------------------------------+-------+--------+--------------------------------------------------------------+
| Port                           | Dir   | Width  | Meaning                                                      |
+================================+=======+========+==============================================================+
| ``core_clk``                   | in    | 1      | Core clock, in the middle of the inner edge.                 |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``core_rst_n``                 | in    | 1      | Reset from the top's reset pipeline, registered once more    |
|                                |       |        | inside. The engine ports' ready and valid registers take it  |
|                                |       |        | from the pin, one edge earlier.                              |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``engine_save_valid``          | in    | 1      | As ``engineN_save_valid``.                                   |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``engine_save_ready``          | out   | 1      | As ``engineN_save_ready``.                                   |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``engine_save_data``           | in    | 256    | As ``engineN_save_data``.                                    |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``engine_save_tag``            | in    | 24     | As ``engineN_save_tag``.                                     |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``engine_save_priority``       | in    | 3      | As ``engineN_save_priority``.                                |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``engine_restore_valid``       | out   | 1      | As ``engineN_restore_valid``.                                |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``engine_restore_ready``       | in    | 1      | As ``engineN_restore_ready``.                                |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``engine_restore_data``        | out   | 256    | As ``engineN_restore_data``.                                 |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``engine_restore_tag``         | out   | 24     | As ``engineN_restore_tag``.                                  |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``engine_restore_last``        | out   | 1      | As ``engineN_restore_last``.                                 |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``hint_valid``                 | in    | 4      | Bit L is high when hint port L carries a hint for this       |
|                                |       |        | engine.                                                      |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``hint_tag``                   | in    | 96     | Tag of lane L in bits 24L+23 to 24L, shared by all           |
|                                |       |        | partitions.                                                  |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``spill_request``              | out   | 1      | The head of the spill channel is ready and not yet granted.  |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``spill_request_write``        | out   | 1      | 1 if that head is a write-around, 0 if a fetch.              |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``spill_grant``                | in    | 1      | One-cycle grant pulse from the arbiter.                      |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``spill_valid``                | out   | 1      | A burst beat is present.                                     |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``spill_write``                | out   | 1      | 1 on write-around beats, 0 on a fetch.                       |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``spill_beat``                 | out   | 2      | Beat number.                                                 |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``spill_last``                 | out   | 1      | Last beat of the burst.                                      |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``spill_tag``                  | out   | 24     | Tag.                                                         |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``spill_priority``             | out   | 3      | Priority.                                                    |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``spill_data``                 | out   | 256    | Context beat, 0 on a fetch.                                  |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``fill_valid``                 | in    | 1      | A response beat for this engine is present. No ready.        |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``fill_beat``                  | in    | 2      | Beat number.                                                 |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``fill_tag``                   | in    | 24     | Tag.                                                         |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``fill_error``                 | in    | 1      | The fetched key was absent.                                  |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``fill_data``                  | in    | 256    | Context beat.                                                |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``config_overflow_limit``      | in    | 5      | Limit on write-around records in use, 0 to 16, held by the   |
|                                |       |        | top.                                                         |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``status_parked_count``        | out   | 6      | Entries not free, 0 to 32 (``SLOT_WIDTH`` + 1 bits).         |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``status_record_count``        | out   | 5      | Write-around records in use, 0 to 16.                        |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``status_save_accepted``       | out   | 1      | Pulse when beat 0 of a save is accepted.                     |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``status_restore_done``        | out   | 1      | Pulse when the last restore beat is taken.                   |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``status_writearound_sent``    | out   | 1      | Pulse when the last beat of a write-around is sent.          |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``status_fetch_sent``          | out   | 1      | Pulse when a fetch is sent.                                  |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``status_unknown_hint``        | out   | 1      | Pulse when a hint lane matches nothing.                      |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``status_fetch_error``         | out   | 1      | Pulse when a fetch is answered with an error.                |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``status_dropped_fill``        | out   | 1      | Pulse when a fill beat is dropped.                           |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``scan_en``                    | in    | 1      | Shift enable.                                                |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``scan_in``                    | in    | 4      | Chain inputs.                                                |
+--------------------------------+-------+--------+--------------------------------------------------------------+
| ``scan_out``                   | out   | 4      | Chain outputs, tied to 0 in RTL and stitched by the flow.    |
+--------------------------------+-------+--------+--------------------------------------------------------------+

Each status pulse is a register output, high for one cycle in the cycle
after its event. ``status_unknown_hint`` is high once for a cycle in which
any lane matches nothing. The parked and record counts change one cycle after
the allocation or release.

3 Transfers
===========

A transfer on a valid/ready port takes place at a rising edge of ``core_clk``
at which valid and ready are both 1. The source may raise valid without
waiting for ready. Once valid is 1, the source holds valid and the payload
stable until the transfer. The unit keeps these rules on its restore and
cluster-request outputs, and the engines and cluster memory must keep them on
the save and cluster-response inputs. All ready and valid outputs of the core
domain are register outputs.

4 Engine save and restore
=========================

A save is four beats, sent in register order as beats 0 to 3 (Cirque-CSU
specification, section 2). The unit counts the beats, so the save port has no
beat number. The tag and priority are read with beat 0 and ignored on beats 1
to 3. The engine may leave gaps between beats. The next save starts with beat
0 after beat 3 of the previous one.

``engineN_save_ready`` is a register output. It is high for beat b only
when these hold:

* spill slot b is already free, which is the case one cycle after beat b of
  the previous save has been written to the SRAM or sent to cluster memory,
* for beat 0, one cycle earlier an entry was free, fewer write-around records
  than the limit in OVERFLOW_LIMIT were in use or the partition held the
  record credit,
* the core domain is out of reset (section 12).

A fetch that ends with beat 3 gives its partition the record credit from the
edge at which the partition takes that beat, 2+c edges after
``cluster_response`` takes it for a partition in column c. An error beat gives
none. The credit ends at the next allocation at beat 0 of a save, to an entry
or a record, or at the edge at which the engine takes the fetched context's
beat 0, whichever comes first. A beat 3 taken in the cycle of that allocation
leaves it set. With the credit, a save may take a record even when the
records in use are not below the limit, so a record above the limit is taken
only while a fetched context waits at the restore port, at most one for each
fetched context.

The save is allocated its entry or record in the cycle after beat 0's
transfer. The engine issues a thread's lookup only after beat 0 of its save
has been accepted. A hint that arrives at the hint port in the cycle of that
transfer or later finds the thread's entry or record.

A restore is four beats 0 to 3 in order, with the tag on every beat and
``engineN_restore_last`` on beat 3. The beats of one context are not
interleaved with another's, but gaps between them are possible. The engine
may hold ``engineN_restore_ready`` low before the first beat of a restore
until a save of its own has been taken for that restore, one save for each
restore, as an engine whose resident threads are all in use must. It never
makes a restore wait for a second save.

When several entries of one engine are waking and fully written at the same
time, they are restored in this order: highest priority first, then the older
save, then the lower entry number. Entries are allocated at the
lowest-numbered free entry. The age that orders the older save counts later
entry allocations in the partition, not saves written around, and saturates
at 255. In any other case, and between a refilled and a fetched context, the
order is free. Each context is restored whole and once, with the data and tag
that were saved. An engine never has two parked contexts with the same tag,
where a context is parked from the transfer of its save's beat 0 until the
last beat of its restore is taken.

5 Lookup hints
==============

Each hint port carries at most one hint a cycle, and the four ports are
independent. Port H feeds lane H of all partitions, and the top decodes the
engine field so that only the named partition sees the lane valid. A hint for
a thread that is parked or still saving wakes its entry, and the context is
restored when it is fully written and selected. A hint for a thread whose
context was written around starts a fetch (section 7). A hint that matches
neither an entry nor a record is dropped and sets the engine's bit in
ERROR[7:0].

A lookup engine sends each hint 16 cycles before its lookup response. The
latency from hint to the last restore beat is given in section 9.

6 Cluster memory
================

6.1 Requests
------------

A write-around is four request beats 0 to 3 with the key {engine, tag}, the
priority and the data. The four beats leave on consecutive transfers, and no
other request is placed between them, although ``cluster_request_ready`` may
delay them. A fetch is one request beat. The fields are listed below.

===================  =====================  ======================================
Field                Write-around beat b    Fetch
===================  =====================  ======================================
``write``            1                      0
``engine``, ``tag``  key                    key
``beat``             b                      0
``priority``         thread priority        0, ignored by cluster memory
``data``             beat b of the context  0
===================  =====================  ======================================

The arbiter serves the eight engines in strict round-robin order. The first
requesting engine after the one last served waits until the queue has credit
and free cycles for its burst, and no other engine is served meanwhile. The
order between engines is otherwise free, but each engine's requests leave in
the order in which the engine's partition issued them, except that a pending
write-around can pass an older fetch (section 7.1). A requesting engine waits
for at most seven other bursts.

6.2 Responses
-------------

Cluster memory answers a fetch with beats 0 to 3 in order, each with the key,
the stored priority, the data and ``error`` = 0, and removes the record. If
the key is absent, it answers with one beat with ``beat`` = 0 and ``error`` =
1, whose data and priority are ignored. The unit takes each response beat
when out of reset, because ``cluster_response_ready`` is then 1. Answers to
fetches of different engines may interleave.

6.3 Behaviour of cluster memory
-------------------------------

The testbench models cluster memory as follows:

* it stores a context under its key and serves requests to one key in
  arrival order,
* several contexts under one key are kept in arrival order, and a fetch takes
  the oldest,
* it sends an error only as a single beat 0 for an absent key,
* ``core_rst_n`` clears its records for this cluster and all answers still
  due, so no response arrives for a request made before a core reset.

7 Partition spill and fill channels
===================================

7.1 Spill channel
-----------------

The partition's spill channel holds write-arounds and fetches in issue order.
A write-around takes its place in the cycle after beat 0 of its save is
accepted and asks for a grant once all four beats are in the spill buffer. A
fetch takes its place when a hint matches its record, and asks for a grant
once it is at the head, its record's write-around has been sent and the whole
staging buffer is empty. While such a fetch is at the head, no new refill is
granted in that partition. The refill in progress finishes, and the staging
buffer is then reserved for the fetch from the cycle in which it raises
``spill_request`` until its beat 3 or its error beat arrives.

Requests leave in strict issue order with one exception. The channel chooses
its head in a cycle in which it has no request or burst and the head is ready,
and it raises ``spill_request`` in the next cycle. The pending write-around
passes an older fetch that waits for the staging buffer (the buffer holds a
beat, a refill is in progress or a fetch is outstanding) if
``engineN_restore_valid`` = 1 and ``engineN_restore_ready`` = 0 in the cycle
before that choice. The fetch keeps new refills held meanwhile. With
``engineN_restore_ready`` held at 1 the order is strict.

``spill_request`` is high while the head is ready and not yet granted, and
``spill_request_write`` gives its kind. ``spill_grant`` is a one-cycle pulse.
The burst starts in the cycle after the partition samples ``spill_grant`` = 1
and runs on consecutive cycles without a stall. ``spill_request`` is low from
the first burst cycle until the next head is ready, and it rises at the
earliest in the second cycle after a burst's last beat. The fields of a burst
are listed below.

==================  =====================  ============
Field               Write-around beat b    Fetch
==================  =====================  ============
``spill_valid``     1                      1
``spill_write``     1                      0
``spill_beat``      b                      0
``spill_last``      1 on beat 3            1
``spill_tag``       record's tag           record's tag
``spill_priority``  record's priority      0
``spill_data``      beat b of the context  0
==================  =====================  ============

The top ignores a partition's ``spill_request`` from its grant until the
cycle after that burst's ``spill_last`` has reached the column 0 stage. It
grants a burst only with credit for all of its beats in the 8-entry west-edge
queue, counting bursts in flight. The cycle counts of the column stages are
given in the Cirque-CSU specification, section 14.2.

7.2 Fill channel
----------------

The top registers each response beat at the west edge, carries it east through
the column stages and raises ``fill_valid`` only at the partition that
``cluster_response_engine`` names. The partition accepts a fill beat only if
it has a fetch outstanding whose tag equals ``fill_tag`` and whose next
expected beat equals ``fill_beat``. A partition has at most one fetch
outstanding. An accepted beat with ``fill_error`` = 1 ends the fetch, clears
the beats already held, frees the record and restores nothing. Any other fill
beat is dropped and pulses ``status_dropped_fill``. Accepted data beats are
held in the staging buffer until beat 3 has arrived and then go to the
restore port like a refill. The record is freed when beat 3 arrives.

8 APB registers
===============

The registers are 32 bits wide at word-aligned byte offsets. Unless noted,
they are in the ``apb_pclk`` domain. The table gives the map.

+----------+----------------------+------------------+--------------+------------------------------------------------+
| Offset   | Name                 | Access           | Reset        | Contents                                       |
+==========+======================+==================+==============+================================================+
| 0x000    | ID                   | RO               | 0x4353_5501  | Constant.                                      |
+----------+----------------------+------------------+--------------+------------------------------------------------+
| 0x004    | OVERFLOW_LIMIT       | RW               | 16           | [4:0] limit on write-around records in use for |
|          |                      |                  |              | each engine. A write of a value above 16       |
|          |                      |                  |              | stores 16.                                     |
+----------+----------------------+------------------+--------------+------------------------------------------------+
| 0x008    | STATE                | RO               | 0            | [0] core_active, the core domain is out of     |
|          |                      |                  |              | reset and has seen both APB-side requests low. |
|          |                      |                  |              | [1] config_busy, a configuration handshake is  |
|          |                      |                  |              | running or a value waits to be sent.           |
+----------+----------------------+------------------+--------------+------------------------------------------------+
| 0x010    | ERROR                | RO, core         | 0            | [7:0] unknown hint, [15:8] fetch error,        |
|          |                      | snapshot, clear  |              | [23:16] dropped fill, one bit for each engine  |
|          |                      | on read          |              | N at bit N of each field.                      |
+----------+----------------------+------------------+--------------+------------------------------------------------+
| 0x014    | PARKED_LOW           | RO, core         | 0            | Byte N holds the number of entries not free in |
|          |                      | snapshot         |              | engine N, for engines 0 to 3.                  |
+----------+----------------------+------------------+--------------+------------------------------------------------+
| 0x018    | PARKED_HIGH          | RO, core         | 0            | The same for engines 4 to 7 in bytes 0 to 3.   |
|          |                      | snapshot         |              |                                                |
+----------+----------------------+------------------+--------------+------------------------------------------------+
| 0x01C    | RECORDS_LOW          | RO, core         | 0            | Byte N holds the write-around records in use   |
|          |                      | snapshot         |              | in engine N, for engines 0 to 3.               |
+----------+----------------------+------------------+--------------+------------------------------------------------+
| 0x020    | RECORDS_HIGH         | RO, core         | 0            | The same for engines 4 to 7 in bytes 0 to 3.   |
|          |                      | snapshot         |              |                                                |
+----------+----------------------+------------------+--------------+------------------------------------------------+
| 0x024    | SAVE_COUNT           | RO, core         | 0            | Saves accepted (beat 0) in all engines. Wraps. |
|          |                      | snapshot         |              |                                                |
+----------+----------------------+------------------+--------------+------------------------------------------------+
| 0x028    | RESTORE_COUNT        | RO, core         | 0            | Restores completed (last beat taken) in all    |
|          |                      | snapshot         |              | engines. Wraps.                                |
+----------+----------------------+------------------+--------------+------------------------------------------------+
| 0x02C    | WRITEAROUND_COUNT    | RO, core         | 0            | Write-arounds sent in all engines. Wraps.      |
|          |                      | snapshot         |              |                                                |
+----------+----------------------+------------------+--------------+------------------------------------------------+
| 0x030    | FETCH_COUNT          | RO, core         | 0            | Fetches sent in all engines. Wraps.            |
|          |                      | snapshot         |              |                                                |
+----------+----------------------+------------------+--------------+------------------------------------------------+
| 0x034    | DROPPED_FILL_COUNT   | RO, core         | 0            | Fill beats dropped in all engines. Wraps.      |
|          |                      | snapshot         |              |                                                |
+----------+----------------------+------------------+--------------+------------------------------------------------+

Bits not listed read as 0. The access rules are:

* ID, OVERFLOW_LIMIT and STATE answer with ``apb_pready`` in the first access
  cycle.
* A read of a core-snapshot register holds ``apb_pready`` low while a
  four-phase handshake with the core runs, and completes within 16
  ``apb_pclk`` cycles of its setup phase. The core captures that one register
  when it sees the request, so two registers read one after the other are
  taken at different times. The APB side starts the handshake only after two
  samples of the previous acknowledge read low, and takes the word after two
  samples of the new acknowledge read high.
* A read of ERROR clears in the core only the bits that it returned. An
  error event in the cycle of the capture stays set.
* A snapshot read while STATE.core_active is 0, or one that a core reset
  interrupts before the APB side has taken the word, completes with
  ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. A read that finds
  core_active low fails even if the acknowledge arrives in the same cycle. A
  read whose request is raised only after the reset completes normally, with
  data captured after the reset.
* An access to an unmapped offset, including 0x00C, offsets above 0x034 and
  any address with bits [1:0] not 0, completes in the first access cycle with
  ``apb_pslverr`` = 1, and a read returns 0. So does a write to a read-only
  register.
* A write to OVERFLOW_LIMIT compares all 32 bits of ``apb_pwdata`` with 16,
  so a write of 31, of 0x20 or of 0x100 stores 16. The register takes the
  value at the edge at which the access completes.
* The core takes a new OVERFLOW_LIMIT through a configuration handshake.
  STATE.config_busy is 1 while the handshake runs or a value waits to be
  sent, including while the core is in reset after a write and while the core
  asks for the value after its own reset. When STATE reads core_active = 1
  and config_busy = 0, the core uses the value that OVERFLOW_LIMIT returns. A
  write during a handshake is sent after it, and the last value written is
  the one in use. With the core active and no other handshake running,
  STATE.config_busy falls within 7 ``apb_pclk`` cycles of the edge at which
  the write completes, so a read of STATE whose setup phase is sampled 8 or
  more cycles after that edge returns config_busy = 0. Records already in use
  above a lowered limit stay in use, and new write-arounds wait until fewer
  records than the limit are in use or a fetch has left the record credit
  (section 4).
* SAVE_COUNT and the other counters add the number of events in each cycle,
  so events of several engines in one cycle are all counted. PARKED and
  RECORDS hold the partitions' counts, registered in the top.
* After the ports have been idle for 16 ``core_clk`` cycles, a snapshot
  includes all earlier events.

9 Measured figures
==================

The testbench measures the two figures below. They are the unit's rate and
latency bounds.

+----------------------------------+------------+--------------+----------------------------------------------------+
| Figure                           | Run        | Bound        | Measured as                                        |
+==================================+============+==============+====================================================+
| ``FIGURE cycles_per_swap``       | workload   | at most 8.00 | Cycles per swap of the slowest engine, with all    |
|                                  |            |              | eight engines at full load, printed with two       |
|                                  |            |              | decimals.                                          |
+----------------------------------+------------+--------------+----------------------------------------------------+
| ``FIGURE refill_latency_cycles`` | latency    | at most 14   | Worst latency from a hint to the last beat of its  |
|                                  |            |              | context when nothing contends.                     |
+----------------------------------+------------+--------------+----------------------------------------------------+

In the workload run each engine first parks 16 contexts. Then, for each
engine, a save is offered every 8 cycles and a hint for the engine's oldest
parked thread is sent every 8 cycles on hint port N mod 4, and
``engineN_restore_ready`` is held at 1. Over a window of at least 64 swaps,
each engine's cycles per swap is the mean interval between its accepted
saves (beat 3) and between its completed restores (last beat), whichever is
larger. The figure is the largest over the eight engines.

Latency is counted from the edge that samples ``hintH_valid`` = 1 to the edge
at which the restore beat with ``engineN_restore_last`` = 1 is taken, with
``engineN_restore_ready`` held at 1. In the latency run a hint is sent at
least 8 cycles after beat 3 of its save was accepted. The figure covers
single hints, hints sent while a save of the same engine is in progress, and
pairs of hints for one engine 1 to 8 cycles apart, each measured from its own
hint. Two hints for one engine in the same cycle count as contention. They
are checked separately, and the second context's last beat must be taken at
most 16 cycles after the hints. Back-pressure on the restore port and a fetch
that holds the staging buffer are contention too, and no latency bound
applies to the contexts that they delay.

A context fetched from cluster memory has a bound of its own, which holds
with its engine at the full swap rate and any number of its contexts
waking, because no new refill starts while the fetch waits at the head of
the spill channel (section 10). The bound assumes that cluster memory
answers in the cycle after the fetch with four consecutive beats and that no
other engine requests at the arbiter. For a partition in column c (engines c
and c+4), the fetch is taken at ``cluster_request`` at most 19+3c cycles
after the hint, and the last restore beat at most 30+4c cycles after it. The
table gives the steps, counted from the edge that samples the hint.

============  ===================================================================
Cycles        Step
============  ===================================================================
3             Tag compare sets fetch-pending, and the fetch stands at the head.
12            The refill in progress, granted by cycle 4 and delayed at most 2
              cycles by a save half, has left the staging buffer.
13            ``spill_request`` is high.
15+c          The request has reached the arbiter, and its grant register is set.
19+3c         ``cluster_request_valid`` with the fetch, taken at once.
20+3c, 23+3c  Beats 0 and 3 at ``cluster_response``.
25+4c         Beat 3 at the partition's fill pins.
30+4c         Beat 3 taken at the restore port, 4 beats after beat 0.
============  ===================================================================

10 Where requests meet
======================

The table gives the outcome wherever two requests meet on one entry, record,
bank, key or resource.

+------------------------------------+----------------------------------------------------------------------------+
| Case                               | Outcome                                                                    |
+====================================+============================================================================+
| Save and hint for the same tag     | A hint sampled at the hint port one cycle before beat 0's transfer or      |
|                                    | later finds the entry, still saving, and sets it waking. The refill starts |
|                                    | once both halves are written. If the save is written around, the hint sets |
|                                    | the record's fetch pending and the fetch follows the write-around. A hint  |
|                                    | sampled two or more cycles before beat 0's transfer reaches its tag        |
|                                    | compare (cycle 3 of the latency table, Cirque-CSU specification, section   |
|                                    | 7) no later than the cycle in which the save is allocated, so it does not  |
|                                    | find the save. It acts only on a context that holds the tag at its compare |
|                                    | and is dropped as an unknown hint if there is none. The saved context      |
|                                    | waits for a hint of its own.                                               |
+------------------------------------+----------------------------------------------------------------------------+
| Two hints in one cycle, one        | The entry wakes once and is restored once. No error. For a record, one     |
| engine, same tag                   | fetch.                                                                     |
+------------------------------------+----------------------------------------------------------------------------+
| Two hints in one cycle, one        | Both entries wake and are restored one after the other in the order of     |
| engine, different tags             | section 4. The second context's last beat is taken at most 16 cycles after |
|                                    | the hints.                                                                 |
+------------------------------------+----------------------------------------------------------------------------+
| Four hints in one cycle            | Lanes for different engines do not interact. Hints for one engine wake all |
|                                    | their entries, which are restored in the order of section 4. Without other |
|                                    | contention the contexts end 11, 15, 19 and 23 cycles after the hints, so   |
|                                    | the third and the fourth miss the 16-cycle lead. This is a limit of the    |
|                                    | design, not an error.                                                      |
+------------------------------------+----------------------------------------------------------------------------+
| Hint for an entry already waking   | The hint counts as matched. No effect and no error. An entry is restoring  |
| or restoring                       | from the read of its row 0 until the read of its row 3.                    |
+------------------------------------+----------------------------------------------------------------------------+
| Hint compared in the cycle in      | The free wins. The entry is freed and does not wake, and the hint counts   |
| which its entry or record is freed | as matched, so no error is raised. The next context saved in that entry    |
|                                    | needs its own hint. The same holds for a record freed by its fetch's beat  |
|                                    | 3 or error beat. A hint compared in that cycle counts as matched and       |
|                                    | starts nothing, and a later one is unknown.                                |
+------------------------------------+----------------------------------------------------------------------------+
| Hint for a record whose fetch is   | No effect and no error.                                                    |
| pending or outstanding             |                                                                            |
+------------------------------------+----------------------------------------------------------------------------+
| Hint for an unknown tag            | Dropped. ``status_unknown_hint`` pulses and ERROR[N] is set. This includes |
|                                    | a tag whose entry has been freed by its refill, and a tag from before a    |
|                                    | core reset.                                                                |
+------------------------------------+----------------------------------------------------------------------------+
| Same tag saved twice in one engine | Outside the specification. An engine never has two parked contexts with    |
|                                    | the same tag (section 4).                                                  |
+------------------------------------+----------------------------------------------------------------------------+
| Same tag in two engines            | Different keys. No interaction.                                            |
+------------------------------------+----------------------------------------------------------------------------+
| Refill and a save half waiting for | The refill's rows go first. The half is written after them, or in a cycle  |
| the SRAM                           | in which the refill waits for a staging slot, and beats of the next save   |
|                                    | that need the half's spill slots wait. An entry is a candidate only when   |
|                                    | both its halves are written, so no refill waits for its own save. No data  |
|                                    | is affected.                                                               |
+------------------------------------+----------------------------------------------------------------------------+
| Refill and a save half already     | The half is not interrupted and writes its second row first, which adds at |
| holding the SRAM                   | most 2 cycles to the refill.                                               |
+------------------------------------+----------------------------------------------------------------------------+
| First half of a save and second    | The first half goes first. Each half writes its two rows on consecutive    |
| half of the previous save          | cycles.                                                                    |
+------------------------------------+----------------------------------------------------------------------------+
| Refill waiting for a staging slot  | The refill does not hold the SRAM, so save halves are written meanwhile.   |
| and save halves                    | The refill continues when its slot drains, and no other refill starts      |
|                                    | before its row 3 is read. The engine may therefore hold                    |
|                                    | ``engineN_restore_ready`` low before the first beat of a restore until a   |
|                                    | save of its own has been taken for that restore, one save for each         |
|                                    | restore, as an engine whose resident threads are all in use must. It never |
|                                    | makes a restore wait for a second save.                                    |
+------------------------------------+----------------------------------------------------------------------------+
| Fetch and its own write-around     | The fetch leaves after the write-around's last beat, and cluster memory    |
|                                    | serves them in order, so the fetch returns the context.                    |
+------------------------------------+----------------------------------------------------------------------------+
| Fetches matched in one cycle       | They queue in the spill channel in record order.                           |
+------------------------------------+----------------------------------------------------------------------------+
| Fetch matched in the cycle in      | The fetch goes ahead of that write-around in the spill channel, unless the |
| which a write-around is placed     | write-around passes it under the rule of section 7.1.                      |
+------------------------------------+----------------------------------------------------------------------------+
| Fetch at the head and new refills  | While a fetch whose write-around has been sent is at the head of the spill |
|                                    | channel, no new refill starts in that partition, also while the pending    |
|                                    | write-around passes the fetch (section 7.1). The refill in progress        |
|                                    | finishes, and the staging buffer is then reserved for the fetch until its  |
|                                    | beat 3 or its error beat arrives.                                          |
+------------------------------------+----------------------------------------------------------------------------+
| Refilled and fetched contexts on   | They leave in the order in which their first beats entered the staging     |
| one restore port                   | buffer, each whole. The order between them is free.                        |
+------------------------------------+----------------------------------------------------------------------------+
| Fill beat that no fetch awaits     | Dropped, whatever its tag, beat number or error flag.                      |
|                                    | ``status_dropped_fill`` pulses, DROPPED_FILL_COUNT counts it and           |
|                                    | ERROR[16+N] is set.                                                        |
+------------------------------------+----------------------------------------------------------------------------+
| Fetch answered with an error       | The record is freed and nothing is restored. ERROR[8+N] is set. A later    |
|                                    | hint for that tag is unknown.                                              |
+------------------------------------+----------------------------------------------------------------------------+
| Write-arounds and fetches of       | Strict round robin at the arbiter. The first requesting engine after the   |
| several engines                    | one last served waits for credit and for free queue cycles, and no other   |
|                                    | engine is served meanwhile. Each burst leaves whole, and each engine's     |
|                                    | order is kept. Bursts of different columns never meet at the queue,        |
|                                    | because the arbiter reserves each beat's cycle.                            |
+------------------------------------+----------------------------------------------------------------------------+
| Save port at the overflow limit    | Beat 0 of a new save waits while no entry is free, the records in use are  |
|                                    | not below the limit and the partition holds no record credit (section 4).  |
|                                    | It is taken once an entry frees (a refill has read its row 3) or a fetch   |
|                                    | ends and frees its record. After beat 3 the record credit admits it, and   |
|                                    | after an error beat it is admitted only if fewer records than the limit    |
|                                    | are left in use. A held beat 0 offered then is taken at the second edge    |
|                                    | after the entry or record frees, which for a record is 4+c cycles after    |
|                                    | ``cluster_response`` takes the fetch's beat 3 or error beat, for column c, |
|                                    | if spill slot 0 is free by then. Beats 1 to 3 of a started save are not    |
|                                    | held by the limit. An entry is preferred to a record.                      |
+------------------------------------+----------------------------------------------------------------------------+
| Limit written below the records in | No record is freed. New write-arounds wait until fewer records than the    |
| use                                | limit are in use, except for one save while a fetched context waits at the |
|                                    | restore port (the record credit of section 4). With no fetched context     |
|                                    | waiting, a limit of 0 stops all write-arounds. A beat 0 that ready had     |
|                                    | already allowed under the old limit still allocates its record.            |
+------------------------------------+----------------------------------------------------------------------------+
| ERROR read and a new error event   | An event in the cycle of the capture stays set, and only the returned bits |
|                                    | are cleared.                                                               |
+------------------------------------+----------------------------------------------------------------------------+
| Configuration write during a       | The last value written is sent after the running handshake and is the one  |
| configuration handshake            | in use.                                                                    |
+------------------------------------+----------------------------------------------------------------------------+
| Configuration write during a core  | STATE.config_busy stays 1, and the value is sent once STATE.core_active    |
| reset                              | has risen after the reset.                                                 |
+------------------------------------+----------------------------------------------------------------------------+
| Snapshot read and a core reset     | A read while STATE.core_active is 0, or whose request is still high after  |
|                                    | the reset, completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. A    |
|                                    | read that the reset interrupts fails so or, if the APB side had already    |
|                                    | taken the word, returns the data captured before the reset. A read whose   |
|                                    | request is raised only after the reset completes normally (section 12.1).  |
+------------------------------------+----------------------------------------------------------------------------+

11 Back-pressure
================

The table gives the effect of back-pressure on each valid/ready port.

+--------------------------------+------------------------------------------------------------------------------+
| Port                           | Effect                                                                       |
+================================+==============================================================================+
| Save port, ready low           | The engine holds its beat. Ready is low for the reasons of section 4.        |
+--------------------------------+------------------------------------------------------------------------------+
| Restore port, engine's ready   | The unit holds the beat. The refill in progress pauses while the staging     |
| low                            | slot of its next row is full, and save halves use the SRAM meanwhile, so the |
|                                | refill does not stall the save port. No new refill starts. No data is lost.  |
+--------------------------------+------------------------------------------------------------------------------+
| Cluster request, ready low     | The unit holds the beat, also in the middle of a write-around. The west-edge |
|                                | queue fills and grants stop, so write-arounds and fetches wait. Engines      |
|                                | whose saves are written around stall at the save port, and refills continue. |
+--------------------------------+------------------------------------------------------------------------------+
| Cluster response               | No back-pressure. ``cluster_response_ready`` is 1 whenever the core domain   |
|                                | is out of reset.                                                             |
+--------------------------------+------------------------------------------------------------------------------+
| APB                            | ``apb_pready`` stays low during a snapshot read.                             |
+--------------------------------+------------------------------------------------------------------------------+

12 Resets
=========

12.1 Core reset
---------------

Edges of ``core_clk`` are numbered from L, the first edge that samples
``core_rst_n`` = 0, and from H, the first edge after it that samples
``core_rst_n`` = 1. ``core_rst_n`` must be held low for at least 4 cycles,
so that H is L+4 or later, which covers the three reset stages and the
registered ready. A shorter pulse is outside the specification. The ready and
valid outputs are ``engineN_save_ready``, ``engineN_restore_valid``,
``cluster_request_valid`` and ``cluster_response_ready``. Their registers
take the reset one edge before the logic behind them, as the table shows
edge by edge.

+------------+----------------------+--------------------------+--------------------------------------+
| Edge       | Logic                | Ready and valid outputs  | Transfers and hints at the edge      |
|            |                      | in the cycle that ends   |                                      |
|            |                      | at the edge              |                                      |
+============+======================+==========================+======================================+
| L, L+1     | runs                 | as before the reset      | Transfers can complete as usual and  |
|            |                      |                          | hints are sampled. Their effect is   |
|            |                      |                          | discarded by the reset.              |
+------------+----------------------+--------------------------+--------------------------------------+
| L+2        | runs, and the port   | as before the reset      | The last edge at which a transfer    |
|            | ready and valid      |                          | can complete. Its effect is          |
|            | registers are reset  |                          | discarded.                           |
+------------+----------------------+--------------------------+--------------------------------------+
| L+3 to H+2 | reset, with the port | 0                        | No transfer completes. Hints are     |
|            | registers            |                          | dropped and raise no error.          |
+------------+----------------------+--------------------------+--------------------------------------+
| H+3        | first normal update  | 0                        | No transfer completes. Hints are     |
|            |                      |                          | taken again.                         |
+------------+----------------------+--------------------------+--------------------------------------+
| H+4        | runs                 | as set at H+3            | The first edge at which a transfer   |
|            |                      |                          | can complete.                        |
+------------+----------------------+--------------------------+--------------------------------------+

The engines, the lookup engines and cluster memory may still drive valid and
ready until edge L+2, and what completes then is discarded. From edge L+3
until H they drive none. Hints that arrive while the core is in reset are
dropped without being counted as unknown.

A core reset alone has these outcomes:

* All parked contexts, write-around records, buffered beats and pending
  hints are discarded, and the counters and ERROR bits are cleared. Cluster memory,
  the engines and the lookup engines are reset with the unit.
* A save in mid-handshake is lost, and the engine starts again with beat 0
  after the reset. A write-around reset after some of its beats reached
  cluster memory leaves nothing behind, because cluster memory's records are
  cleared too.
* A fetch outstanding at the reset is forgotten, and a response beat already
  in the top's return path is discarded.
* A hint for a tag from before the reset, sampled at edge H+3 or later, is an
  unknown hint. It sets ERROR[N] and starts no fetch.
* A tag written around before the reset and again after it is fetched with
  the data written after it.
* The core's configuration is 16 until the configuration handshake that
  follows the reset has finished. STATE.core_active reads 0 from the reset
  until the core has left it and seen both APB-side requests low.
  STATE.config_busy reads 1 while the core asks for the value after its
  reset.
* A snapshot read completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0
  while STATE.core_active is 0, and so does a read whose request is still
  high after the reset. A read that the reset interrupts completes either
  with that error or, if the APB side had already taken the word, with the
  data captured before the reset. A read whose request is raised only after
  the reset completes normally, with data captured after the reset.

A save offered from the first cycle after a core reset is taken at edge H+4,
because every entry and spill slot is then free, and a hint is taken from
edge H+3.

12.2 APB reset
--------------

``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from the first
``apb_pclk`` edge that samples ``apb_presetn`` = 0 until an access is served
after the reset. They are not cleared in the cycle before that edge, so an
access can still complete at it. The APB registers take their reset values
at the same edges. An APB reset alone has these outcomes:

* OVERFLOW_LIMIT returns to 16, and the value is sent to the core when the
  reset ends. STATE.config_busy reads 1 until the core uses it.
* Traffic at the core ports continues without a break.
* A snapshot read in progress is abandoned. If it was a read of ERROR that the
  core had already captured, the captured bits are cleared and lost.
* A configuration handshake in progress is abandoned, and the value sent after
  the reset, 16, is the one in use.
* Counters and ERROR bits keep their values, because they belong to the core
  domain.

An access whose setup phase is sampled at the first edge with ``apb_presetn``
= 1 or later is served. A register in the APB domain answers in its first
access cycle. A snapshot read waits until the core has dropped the
acknowledge of any read that the reset abandoned, and then runs as usual.
