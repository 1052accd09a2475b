=============================
Cirque-CSU integration notes
=============================

1 Block
=======

The cluster ``csu_cluster`` is one hardened block of 561.924 × 275.94 um on
ASAP7, with eight ``csu_partition`` blocks and 32 SRAMs inside it. The chip
places it twelve times. Its engine ports face the engines on the north and
south edges, its lookup hints enter at the notch in the east edge, and
cluster memory, APB, clock, reset and scan enter on the west edge. It runs
``core_clk`` at 1,111 ps (900 MHz) and ``apb_pclk`` at 10 ns, asynchronous
to each other. Release 1.0 is commit 679f67e, built and judged by run
signoff-07, one ``make signoff`` from a clean checkout; section 7 gives its
verdicts, its open items and the figures of its that differ from those
below. The figures of sections 2 to 6 come from run signoff-05, one ``make
signoff`` from a clean checkout of commit e6a360f, and from run signoff-06
(commit 3381f59), which rebuilt the top from global route with new partition
views and a new ECO. No top is signed off (section 7). Power and IR
figures rest on the SRAMs' typical-only model and are estimates.

2 Outline and keep-outs
=======================

The die is a polygon. A notch one partition wide and half the spine's height
is cut into the east edge between the two rows of partitions for the
cluster's lookup coprocessor. The notch belongs to that neighbour and never
shrinks. The cluster draws nothing inside it on any layer. In signoff-05's
final DEF the M8 and M9 straps stop 1 um short of the notch's edges and no
signal wire enters it, so the neighbour may use every layer, M1 to M9,
inside the notch. The neighbour's hint drivers meet the cluster's hint pins
on the notch's west face.

The outline is given below in um, with the origin at the die's south-west
corner.

=====================  ===================================================
Item                   Extent
=====================  ===================================================
Bounding box           x = 0 to 561.924, y = 0 to 275.94
Notch                  x = 425.088 to 561.924, y = 125.82 to 150.12
                       (136.836 × 24.3 um)
Lower partition row    y = 5.4 to 113.67, partitions 4 to 7, west to east
Spine                  y = 113.67 to 162.27
Upper partition row    y = 162.27 to 270.54, partitions 0 to 3
=====================  ===================================================

Outside the notch, the chip routes nothing over the cluster. The top routes
signals up to M7, and M8 and M9 carry its supply mesh. Note that the
top's LEF abstract (signoff-05's views) obstructs the whole bounding box on
every layer, the notch included, because it is written with occupied layers
bloated. Until the abstract follows the polygon, the chip's floorplan must
cut the notch out of the cluster's obstruction, or read the outline from
the DEF or GDS.

The cluster's own keep-outs are listed below. They constrain nothing
outside the cluster, and they are given so that the chip team knows why
the east column's spine carries no cells.

+------------------------------+------------------------------------------+------------------------------------------------+
| Keep-out                     | Extent (um)                              | Rule                                           |
+==============================+==========================================+================================================+
| Half-spines beside the notch | x = 425.088 to 561.924, y = 113.67 to    | Hard placement blockages on both sides of the  |
|                              | 125.82 and 150.12 to 162.27              | notch, except a 4 um soft gap at the east      |
|                              |                                          | partitions' clock pin for their leaf buffer.   |
|                              |                                          | Routing is free.                               |
+------------------------------+------------------------------------------+------------------------------------------------+
| East strip                   | x = 555.012 to 561.924, full height      | Hard placement blockage beside partitions 3    |
|                              |                                          | and 7, which have no port there.               |
+------------------------------+------------------------------------------+------------------------------------------------+
| Edge clearance               | one row (0.27 um) along every horizontal | No rows, so no cells, because an edge rail     |
|                              | edge of the die and the notch            | gets no vias from the grid.                    |
+------------------------------+------------------------------------------+------------------------------------------------+
| West port band               | 15 um beside the west pins               | Held to 40% density while the placer runs,     |
|                              |                                          | for the cluster memory inputs' hold cells.     |
+------------------------------+------------------------------------------+------------------------------------------------+

The top's floorplan is also getting repeater lanes beside the notch (run
pending).

3 Pins
======

3.1 Pin map
-----------

Every signal pin sits on every second track of two layers. The table gives
the pins by edge and layer, from signoff-05's LEF abstract. Engine N's pins
stand over partition N's engine pins, in the same order.

+------------------------+--------+----------------------------+----------+----------+------------------------------+
| Ports                  | Edge   | Span (um)                  | Layer 1  | Layer 2  | Pins                         |
+========================+========+============================+==========+==========+==============================+
| ``engine0_*`` to       | north  | x = 54.0 to 85.1, 194.0 to | M5: 324  | M7: 244  | 568 each (save 285, restore  |
| ``engine3_*``          |        | 225.1, 334.0 to 365.1,     | or 325   | or 243   | 283)                         |
|                        |        | 474.0 to 505.1             |          |          |                              |
+------------------------+--------+----------------------------+----------+----------+------------------------------+
| ``engine4_*`` to       | south  | as engines 0 to 3          | M5: 324  | M7: 244  | 568 each                     |
| ``engine7_*``          |        |                            | or 325   | or 243   |                              |
+------------------------+--------+----------------------------+----------+----------+------------------------------+
| ``hint0_*`` to         | notch  | y = 134.4 to 141.6 at x =  | M4: 75   | M6: 57   | 132 (33 a port)              |
| ``hint3_*``            | west   | 425.088                    |          |          |                              |
|                        | face   |                            |          |          |                              |
+------------------------+--------+----------------------------+----------+----------+------------------------------+
| ``scan_*``             | west   | y = 117.6 to 121.7         | M4: 43   | M6: 32   | 75                           |
+------------------------+--------+----------------------------+----------+----------+------------------------------+
| ``cluster_response_*`` | west   | y = 121.7 to 137.7         | M4: 166  | M6: 125  | 291                          |
+------------------------+--------+----------------------------+----------+----------+------------------------------+
| ``core_clk``,          | west   | y = 137.7 and 137.8        | M4: 1    | M6: 1    | 2 (``core_clk`` on M6)       |
| ``core_rst_n``         |        |                            |          |          |                              |
+------------------------+--------+----------------------------+----------+----------+------------------------------+
| ``cluster_request_*``  | west   | y = 137.9 to 153.7         | M4: 166  | M6: 125  | 291                          |
+------------------------+--------+----------------------------+----------+----------+------------------------------+
| ``apb_*``              | west   | y = 153.8 to 158.3         | M4: 48   | M6: 35   | 83                           |
+------------------------+--------+----------------------------+----------+----------+------------------------------+
| ``VDD``, ``VSS``       | top    | whole die                  | M9       |          | fed on M9 (section 6)        |
+------------------------+--------+----------------------------+----------+----------+------------------------------+

The block has 5,418 signal pins: 4,544 on the engine edges, 742 on the west
edge and 132 at the notch.

3.2 Port budgets
----------------

The ports were closed to the budgets below, in ``func`` against the 1,111
ps period (Cirque-CSU specification, section 13.1). Every budget counts from
the mean clock arrival at the top's port registers (section 4). The SDC
drives every input through a ``BUFx2_ASAP7_75t_R`` and loads every output
with 10 fF, and the chip's drivers and loads must be no worse. Hold is
checked with a minimum delay of 0 on every port.

+----------------------------------+---------------------------+-----------------------------+
| Ports                            | Input delay               | Output delay                |
+==================================+===========================+=============================+
| Engine save and restore          | 400 ps                    | 400 ps                      |
+----------------------------------+---------------------------+-----------------------------+
| Lookup hints                     | 450 ps                    | no outputs                  |
+----------------------------------+---------------------------+-----------------------------+
| Cluster memory request and       | 600 ps                    | 600 ps                      |
| response                         |                           |                             |
+----------------------------------+---------------------------+-----------------------------+
| APB                              | 4 ns of 10 ns             | 4 ns of 10 ns               |
+----------------------------------+---------------------------+-----------------------------+
| ``core_rst_n``, ``scan_en``,     | 400 ps                    | 400 ps                      |
| ``scan_in``, ``scan_out``        |                           |                             |
+----------------------------------+---------------------------+-----------------------------+
| Every port in ``shift``          | 4 ns of 10 ns             | 4 ns of 10 ns               |
+----------------------------------+---------------------------+-----------------------------+

Against these budgets, signoff-05's top missed setup by 14.6 ps at SS on
``cluster_response_error`` and held +2.7 ps of hold at FF. Signoff-06's top
met setup with +0.5 ps (``cluster_request_ready``) and hold with +4.8 ps.
In ``func``, setup from ``scan_in`` and to ``scan_out`` is not timed,
because ``scan_en`` is 0 and no flop captures a scan input.

4 Clocks and scan
=================

4.1 core_clk
------------

``core_clk`` enters on the west edge. The top's tree reaches each
partition's clock pin early by that partition's own insertion, so that the
partitions' registers meet the top's within 25 ps at SS. Partition 3 missed
that by 0.4 ps in signoff-05, and partitions 3 and 7 by 4.6 and 10.2 ps in
signoff-06 (section 7). The chip sees one insertion, from the cluster's
``core_clk`` pin to the top's port registers, and the port budgets count
from its mean. The chip's tree must therefore reach the cluster's
``core_clk`` pin earlier than the registers of the engines, lookup engines
and cluster memory by this insertion at each corner, or count the difference
in those blocks' budgets.

The table gives the insertion and the skew at the 701 port registers in
``func`` from ``signoff``'s clocks check. The skew is the largest distance of
a port register's clock from the mean, and its limit is 5% of the period
(55.6 ps).

==========  ================  ===========  ================  ===========
Corner      Insertion,        Skew,        Insertion,        Skew,
            signoff-05 (ps)   signoff-05   signoff-06 (ps)   signoff-06
==========  ================  ===========  ================  ===========
SS          592.1             49.5         561.2             39.1
TT          463.2             38.3         438.3             30.8
FF          393.8             34.9         372.7             25.7
==========  ================  ===========  ================  ===========

4.2 apb_pclk
------------

``apb_pclk`` runs at 10 ns, asynchronous to ``core_clk``, and enters on the
west edge. Every crossing into or out of its domain passes a two-flop
synchronizer or is a held bus qualified by a synchronized handshake. The
table gives its insertion and the skew at its 59 port registers in ``func``,
against a limit of 500 ps.

==========  ================  ===========  ================  ===========
Corner      Insertion,        Skew,        Insertion,        Skew,
            signoff-05 (ps)   signoff-05   signoff-06 (ps)   signoff-06
==========  ================  ===========  ================  ===========
SS          125.5             28.5         122.6             25.5
TT          94.4              22.9         92.1              20.3
FF          78.6              19.8         76.5              17.3
==========  ================  ===========  ================  ===========

4.3 Scan shift
--------------

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns. Every flop
is a scan flop, and clock gates are held open by ``scan_en``. The cluster
has 37 chains, each with a port pair of its own. No chain crosses a clock
domain. The table gives the chains as stitched in signoff-05.

=========  ==================================  ============  ==============
Chains     Contents                            Clock         Flops a chain
=========  ==================================  ============  ==============
0 to 31    chain c of partition p is 4p+c      ``core_clk``  1,306 or 1,307
32 to 35   top's core domain                   ``core_clk``  1,415
36         top's APB domain                    ``apb_pclk``  131
=========  ==================================  ============  ==============

The ports are ``scan_en``, ``scan_in[36:0]`` and ``scan_out[36:0]``, on the
west edge. A full load takes 1,415 shift cycles, 14.15 us at 10 ns.
``make check-scan`` and ``make check-scan-cluster`` shifted every chain of
both levels in signoff-05, and ``make check-scan-paths`` proved that
``scan_in`` reaches only chain heads and that every scan enable follows
``scan_en``.

5 Resets
========

5.1 Rules
---------

Both resets are synchronous and active low, so each clock must run while its
reset is low. The table gives the rule of each domain.

+------------------+----------------+--------------------------------------------------------------------------+
| Reset            | Clock          | Rule                                                                     |
+==================+================+==========================================================================+
| ``core_rst_n``   | ``core_clk``   | Resets the whole core domain of the cluster. The engines, the lookup     |
|                  |                | engines and cluster memory's records for this cluster must be reset with |
|                  |                | it. They may still drive valid and ready until edge L+2, and what        |
|                  |                | completes then is discarded. From edge L+3 until H they drive none       |
|                  |                | (edges L and H of section 5.2). It must be held low for at least 4       |
|                  |                | ``core_clk`` cycles, so that the first edge that samples it high is 4 or |
|                  |                | more edges after the first that samples it low. A shorter pulse is       |
|                  |                | outside the specification.                                               |
+------------------+----------------+--------------------------------------------------------------------------+
| ``apb_presetn``  | ``apb_pclk``   | Resets the APB registers alone. The core domain keeps running. The       |
|                  |                | specification sets no minimum width. The testbench holds it low for 4 to |
|                  |                | 7 ``apb_pclk`` edges, and shorter pulses were not simulated.             |
+------------------+----------------+--------------------------------------------------------------------------+

Each reset may be asserted alone, and the cluster defines what each does
alone. No order is needed at power-up. The core's copy of the configuration
resets to the same values as the APB registers and asks for the held
configuration when it leaves reset, and the APB side sends its values when
its own reset ends, so either order leaves the two in agreement. The
testbench powers up with both resets low, releases ``apb_presetn`` after 4
``apb_pclk`` cycles and ``core_rst_n`` about 2 cycles of each clock later.
The reverse order is the case of an APB reset alone, which the testbench
also runs.

5.2 Ports during and after a core reset
---------------------------------------

Let L be the first ``core_clk`` edge that samples ``core_rst_n`` low and H
the first that samples it high again. No port accepts a transfer while the
logic behind it is in reset. The table gives each port's behaviour
(Cirque-CSU interface, section 12.1).

+----------------------------+---------------------------------------------+----------------------------------------------+
| Port                       | During the reset                            | After the reset                              |
+============================+=============================================+==============================================+
| ``engineN_save_*``         | ``save_ready`` is 0 in the cycles ending at | A save offered from the first cycle after    |
|                            | edges L+3 to H+3. A save in mid-handshake   | the reset is taken at edge H+4.              |
|                            | is lost.                                    |                                              |
+----------------------------+---------------------------------------------+----------------------------------------------+
| ``engineN_restore_*``      | ``restore_valid`` is 0 from L+3 to H+3.     | Nothing from before the reset is restored.   |
|                            | Every parked context is discarded.          |                                              |
+----------------------------+---------------------------------------------+----------------------------------------------+
| ``hintH_*``                | Hints sampled from L+3 to H+2 are dropped   | Hints are taken from edge H+3. A hint for a  |
|                            | and raise no error.                         | tag from before the reset sets ERROR[N] and  |
|                            |                                             | starts no fetch.                             |
+----------------------------+---------------------------------------------+----------------------------------------------+
| ``cluster_request_*``      | ``cluster_request_valid`` is 0 from L+3 to  | The first request follows a new              |
|                            | H+3. A write-around cut by the reset leaves | write-around or fetch.                       |
|                            | nothing, because cluster memory's records   |                                              |
|                            | are cleared too.                            |                                              |
+----------------------------+---------------------------------------------+----------------------------------------------+
| ``cluster_response_*``     | ``cluster_response_ready`` is 0 from L+3 to | Ready is 1 from the cycle ending at H+4.     |
|                            | H+3. Beats already in the return path are   | Cluster memory must not answer a request     |
|                            | discarded.                                  | made before the reset.                       |
+----------------------------+---------------------------------------------+----------------------------------------------+
| ``apb_*``                  | Stays accessible. A read of a core-snapshot | STATE.core_active rises once the core has    |
|                            | register completes with ``apb_pslverr`` and | seen both APB-side requests low, and the     |
|                            | zero data while STATE.core_active is 0, and | configuration handshake then sends the held  |
|                            | so does one whose request is still high     | OVERFLOW_LIMIT. A read whose request is      |
|                            | after the reset. A read that the reset      | raised only after the reset completes        |
|                            | interrupts fails so or, if the APB side had | normally, with data captured after it.       |
|                            | already taken the word, returns the data    |                                              |
|                            | captured before the reset.                  |                                              |
+----------------------------+---------------------------------------------+----------------------------------------------+

Transfers at edges up to L+2 complete as usual, and the reset discards their
effect.

5.3 Ports during and after an APB reset
---------------------------------------

The table gives the APB port's behaviour (Cirque-CSU interface, section
12.2). The core ports carry traffic without a break throughout.

+----------------------------+---------------------------------------------+----------------------------------------------+
| Port                       | During the reset                            | After the reset                              |
+============================+=============================================+==============================================+
| ``apb_pready``,            | 0 from the first edge that samples          | An access whose setup phase is sampled at    |
| ``apb_pslverr``,           | ``apb_presetn`` low, and not in the cycle   | the first edge with ``apb_presetn`` high, or |
| ``apb_prdata``             | before it, so an access can still complete  | later, is served. APB-domain registers       |
|                            | at that edge. A snapshot read in progress   | answer in the first access cycle. A snapshot |
|                            | is abandoned.                               | read waits until the core has dropped the    |
|                            |                                             | acknowledge of an abandoned one.             |
+----------------------------+---------------------------------------------+----------------------------------------------+
| Core domain                | Keeps running with the configuration in     | OVERFLOW_LIMIT returns to 16 and is sent to  |
|                            | use. Counters and ERROR bits keep their     | the core. STATE.config_busy reads 1 until    |
|                            | values.                                     | the core uses it.                            |
+----------------------------+---------------------------------------------+----------------------------------------------+

6 Power
=======

6.1 Supply
----------

The cluster is fed on M9. Until the chip's bump map is fixed, the top's
analysis assumes bumps at a pitch of 50 um for each rail, in rows 50 um
apart (y = 12.97 to 262.97 um in six rows), with the rails alternating every
25 um along a row. Each bump is modelled as points on the M9 straps under a
16 um pad, and a pad counts only when it lies wholly on the die and clear of
the notch. In signoff-05 this gave 87 VDD and 90 VSS feed points under 66
pads of each rail, counted from the supply-point file. The M8 and M9 mesh is 1.6 um straps at 10.8 um pitch,
sized for the SRAM bands at the partitions' outer edges.

6.2 Consumption
---------------

The table gives the power at TT on the testbench's workload run, in which
all eight engines swap at the full rate, one swap every 8 cycles. Each
partition counts with the 29.5 mW of its own sign-off. The twelve-cluster
column is twelve times the cluster's figure. SRAM power is the fakeram
model's Liberty power plus the 3 mW for each SRAM that the sign-off
configuration adds, and the activity comes from a simulation without cell
delays, so glitch power is left out. Every figure is an estimate.

+------------------------+-------------------------------+-------------------------+------------------------------------------+
| Load                   | Per cluster                   | Twelve clusters         | Source                                   |
+========================+===============================+=========================+==========================================+
| Full swap rate         | 241.9 mW, of which 8 × 29.5   | 2,903 mW                | ``signoff`` power, signoff-05            |
|                        | mW in the partitions and 5.9  |                         |                                          |
|                        | mW in the top's own cells     |                         |                                          |
+------------------------+-------------------------------+-------------------------+------------------------------------------+
| Full swap rate         | 242.2 mW                      | 2,906 mW                | ``signoff`` power, signoff-06            |
+------------------------+-------------------------------+-------------------------+------------------------------------------+
| Idle                   | not measured                  | not measured            | no run simulated an idle workload        |
+------------------------+-------------------------------+-------------------------+------------------------------------------+

At 0.7 V the full rate draws about 346 mA for each cluster and 4.15 A for
twelve. Idle power was not measured. The standard cells' leakage in the
same reports, 0.63 mW for each partition and 0.11 mW for the top's own
cells (5.2 mW for a cluster, 62 mW for twelve), is a floor for it only,
because it leaves out the SRAMs' standby power and the clock trees, which
run while the clock gates are closed.

6.3 IR drop
-----------

The static IR-drop limit of 2% is shared between the levels, because the
partition is fed from the top's grid through its M5 pins and the two drops
add. The table gives the shares and ``signoff``'s static drop at each level.

=========  =====  ============  ============  ============  ============
Level      Share  VDD,          VSS,          VDD,          VSS,
                  signoff-05    signoff-05    signoff-06    signoff-06
=========  =====  ============  ============  ============  ============
Partition  0.4%   0.30%         0.30%         0.30%         0.30%
Top        1.6%   0.99%         1.00%         1.07%         0.91%
Together   2.0%   1.29%         1.30%         1.37%         1.21%
=========  =====  ============  ============  ============  ============

The partition in signoff-06 is that of run signoff-02. The row for both
levels adds the two worst drops, which need not fall at the same place, so
it bounds the drop at any one cell. The project's own estimate of the top's
grid gave 1.354% on VDD and 1.255% on VSS in signoff-05.

7 Open items
============

Release 1.0 (commit 679f67e, run signoff-07) is signed off at the partition
only. The partition has SIGNOFF PASS, with ``--release`` too. The top has
SIGNOFF FAIL. The open items stand in ``signoff/pending`` under the row
names below, with signoff-07's figures.

+-----------------------------+---------------------------------------------------------------------------+
| Row                         | Open item                                                                 |
+=============================+===========================================================================+
| ``csu_cluster:slack``       | Setup −28.1 ps at SS on the configuration bus into partitions 6 and 7,    |
|                             | through the notch's split buffer. Hold passes (+5.2 ps at FF).            |
+-----------------------------+---------------------------------------------------------------------------+
| ``csu_cluster:electrical``  | 28 pins over the 320 ps slew limit at SS (worst 741.0 ps), 19 of them the |
|                             | inputs of ECO buffers at the far loads of the notch's split nets.         |
|                             | Signoff-06, without the repeater lanes, had 127.                          |
+-----------------------------+---------------------------------------------------------------------------+
| ``csu_cluster:ir``          | Static VDD drop 1.80% against the top's 1.6% share, in the spine's lowest |
|                             | row above partition 5. With the partition's 0.30% the sum is 2.10%,       |
|                             | over the 2% limit. VSS reads 0.87%.                                       |
+-----------------------------+---------------------------------------------------------------------------+
| ``csu_cluster:placement``   | One filler 30.9 um from a tap, above the notch at the east strip.         |
+-----------------------------+---------------------------------------------------------------------------+
| ``check-flat-sta``          | Flat timing across the hierarchy misses setup at SS by 35.2 ps (the       |
|                             | configuration path) and hold at FF by 10.0 ps.                            |
+-----------------------------+---------------------------------------------------------------------------+
| ``check-layout-cluster``    | No utilization bounds at the release commit, M7 capacitance +31.7%, and   |
|                             | the placement margin. Partitions 3 and 7 lag the top's registers by 14.0  |
|                             | and 4.9 ps at SS, within 25 ps, and by 45.9 and 37.3 ps at FF.            |
+-----------------------------+---------------------------------------------------------------------------+
| ``check-layout-partition``  | The partition's placement margin, 52.6 ps against 40 ps.                  |
+-----------------------------+---------------------------------------------------------------------------+
| ``cluster-abstract-notch``  | Release 1.0's LEF abstract obstructs the notch: cut it out of the         |
|                             | cluster's obstruction in the chip's floorplan.                            |
+-----------------------------+---------------------------------------------------------------------------+
| ``partition-input-slew``    | Partition inputs over 320 ps, unseen before the views carried the limit   |
|                             | (commit 3381f59). The wires that still break it are in the electrical     |
|                             | row.                                                                      |
+-----------------------------+---------------------------------------------------------------------------+
| ``survivor-partition-92``,  | Surviving mutants within the bars. Five are shown by reasoning and        |
| ``-93``, ``-101``,          | scratch proofs, none committed, to change nothing at the ports.           |
| ``survivor-cluster-9``,     | ``survivor-cluster-13`` moves a status snapshot one ``core_clk`` cycle    |
| ``-13``, ``-92``            | earlier, within the freedom that the interface allows a read, so no port  |
|                             | test was written for it.                                                  |
+-----------------------------+---------------------------------------------------------------------------+

Release 1.0's figures that differ from those of sections 4 and 6: the top's
register clock arrival (its insertion from the cluster's ``core_clk`` pin)
is 608.7 ps at SS and 403.6 ps at FF, with the port registers within
31.8 ps of the mean at SS (limit 55.6 ps), and the cluster's power at TT is
242.1 mW, 2.91 W for twelve clusters (estimates, from the SRAMs'
typical-only model).

8 Sources
=========

The figures come from ``signoff``'s reports (``report.json`` of each level)
and the project's own check logs of runs signoff-05, signoff-06 and
signoff-07 (release 1.0), from
signoff-05's LEF abstract, final DEF, scan chain files and supply-point
file, and from the testbench. The twelve-cluster figures, the supply
current and the summed IR drop are derived from them. The chip-level
clock tree, bump map, power grid and timing were not analysed, and no
figure here was measured on silicon.
