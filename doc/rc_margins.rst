======================================
Cirque-CSU RC correlation and margins
======================================

1 Wire RC before routing
========================

Both levels time their wires before detailed routing with per-layer
resistance and capacitance set by ``set_layer_rc``. Placement, the clock
tree stage, global route and the ECO's repair all use these figures, and
placement uses the single signal-wire figure of ``set_wire_rc`` as well. The
partition takes ``set_flow_rc`` in ``flow/common/backend.tcl``, fitted to the
extracted routed partition of run partition-09. The top takes
``set_cluster_rc`` in ``flow/csu_cluster/rc.tcl``, which starts from the
partition's figures and replaces M2, M5, M6 and both wire figures with a fit
to the top routed in run cluster-14. Layers that neither fit covers keep the
platform's figures from ORFS ``platforms/asap7/setRC.tcl``. Signals route on
M2 to M5 in the partition and M2 to M7 in the top, so M1 carries no
estimate that matters.

The fit of each figure is measured by ``make check-layout-partition`` and
``make check-layout-cluster`` on the final database and its SPEF. The check
fits extracted net resistance, less vias, and capacitance to each layer's
routed length by least squares over all routed nets, and reports the error
as (estimate − extracted) / extracted. The limit is 5% on every layer at
both levels. The signal-wire figure is reported but not judged, because it
is one value for all layers and is used at placement only.

1.1 Partition
-------------

The partition's figures and their fit in run signoff-05 (commit e6a360f)
are given below. Resistance is in ohm/um and capacitance in fF/um.

+-------------+---------------------+--------+---------+---------+--------+---------+---------+--------+
| Wire        | Source of estimate  | R est. | R extr. | R error | C est. | C extr. | C error | Nets   |
+=============+=====================+========+=========+=========+========+=========+=========+========+
| M2          | partition-09 fit    | 31.34  | 31.30   | +0.1%   | 0.1982 | 0.2045  | −3.1%   | 35,003 |
+-------------+---------------------+--------+---------+---------+--------+---------+---------+--------+
| M3          | partition-09 fit    | 31.62  | 31.65   | −0.1%   | 0.1774 | 0.1755  | +1.1%   | 33,955 |
+-------------+---------------------+--------+---------+---------+--------+---------+---------+--------+
| M4          | partition-09 fit    | 18.19  | 18.20   | −0.1%   | 0.2038 | 0.2049  | −0.6%   | 12,241 |
+-------------+---------------------+--------+---------+---------+--------+---------+---------+--------+
| M5          | partition-09 fit    | 19.02  | 19.02   | −0.0%   | 0.1722 | 0.1761  | −2.2%   | 4,191  |
+-------------+---------------------+--------+---------+---------+--------+---------+---------+--------+
| Clock wire  | tree's mean over    | 24.16  | 24.18   | −0.1%   | 0.1808 | 0.1825  | −0.9%   | 778    |
|             | M2, M4 and M5       |        |         |         |        |         |         |        |
+-------------+---------------------+--------+---------+---------+--------+---------+---------+--------+
| Signal wire | M2 to M5 weighted   | 26.70  | 25.05   | +6.6%   | 0.1880 | 0.1895  | −0.8%   | 34,225 |
|             | by routed length    |        |         | (not    |        |         |         |        |
|             |                     |        |         | judged) |        |         |         |        |
+-------------+---------------------+--------+---------+---------+--------+---------+---------+--------+

Every judged figure is within 5%. The signal-wire resistance misses by
+6.6%, so placement sees signal wires about 7% more resistive than they are
routed. The same check on the partition of run signoff-06 (the partition of
run signoff-02, checked at commit 3381f59) reads M2 to M5 and the clock wire
within 3.6% and the signal-wire resistance at +6.5%.

1.2 Top
-------

The top's figures are given below with their fit in runs signoff-05 (commit
e6a360f) and signoff-06 (commit 3381f59). Resistance is in ohm/um and
capacitance in fF/um, and the extracted values are those of signoff-05.

+-------------+------------------+--------+---------+--------+---------+-------------------+-------------------+------------+
| Wire        | Source of        | R est. | R extr. | C est. | C extr. | Error, signoff-05 | Error, signoff-06 | Nets,      |
|             | estimate         |        |         |        |         |                   |                   | signoff-05 |
+=============+==================+========+=========+========+=========+===================+===================+============+
| M2          | cluster-14 fit   | 29.85  | 29.86   | 0.1809 | 0.1787  | R −0.0%, C +1.2%  | R −0.1%, C +4.3%  | 38,202     |
+-------------+------------------+--------+---------+--------+---------+-------------------+-------------------+------------+
| M3          | partition-09 fit | 31.62  | 31.71   | 0.1774 | 0.1751  | R −0.3%, C +1.3%  | R −0.3%, C +0.9%  | 37,066     |
+-------------+------------------+--------+---------+--------+---------+-------------------+-------------------+------------+
| M4          | partition-09 fit | 18.19  | 18.09   | 0.2038 | 0.2015  | R +0.5%, C +1.2%  | R +0.5%, C +2.0%  | 20,253     |
+-------------+------------------+--------+---------+--------+---------+-------------------+-------------------+------------+
| M5          | cluster-14 fit   | 19.11  | 19.10   | 0.1954 | 0.1937  | R +0.1%, C +0.9%  | R −0.1%, C +1.0%  | 12,984     |
+-------------+------------------+--------+---------+--------+---------+-------------------+-------------------+------------+
| M6          | cluster-14 fit   | 11.89  | 11.89   | 0.2087 | 0.2101  | R +0.0%, C −0.6%  | R −0.0%, C −5.2%  | 4,578      |
+-------------+------------------+--------+---------+--------+---------+-------------------+-------------------+------------+
| M7          | platform         | 12.53  | 12.53   | 0.1470 | 0.1347  | R −0.0%, C +9.2%  | R −0.1%, C +38.4% | 2,726      |
+-------------+------------------+--------+---------+--------+---------+-------------------+-------------------+------------+
| Clock wire  | cluster-14 fit   | 22.26  | 21.68   | 0.1785 | 0.1736  | R +2.7%, C +2.8%  | R +2.9%, C +0.5%  | 693        |
+-------------+------------------+--------+---------+--------+---------+-------------------+-------------------+------------+
| Signal wire | cluster-14 fit   | 20.21  | 19.97   | 0.1918 | 0.1939  | R +1.2%, C −1.1%  | R +1.2%, C +0.5%  | 37,511     |
|             |                  |        |         |        |         | (not judged)      | (not judged)      |            |
+-------------+------------------+--------+---------+--------+---------+-------------------+-------------------+------------+

Three figures miss 5%:

* M7 capacitance in signoff-05, +9.2% over 2,726 nets,
* M7 capacitance in signoff-06, +38.4% over 2,808 nets (extracted 0.1062
  fF/um),
* M6 capacitance in signoff-06, −5.2% over 4,776 nets (extracted 0.2200
  fF/um).

M7 keeps the platform's figure, which was fitted on other designs and on no
run of this one. The top routes little on M7 (20.5 mm of signal wire in
signoff-05 against 128.7 mm on M6), and its extracted capacitance a micron
stays below the platform's figure. Signoff-06's top had 30.5 mm on M7 after
its ECO, and the cause of its larger error was not looked into. A block that
routes much of its signal length on M7 should fit M7 on its first routed run
before it relies on these figures.

1.3 Top refit after signoff-08
------------------------------

From commit 2aea513 the top's capacitance on M3, M5, M6 and M7 is the mean
of the extractions of runs signoff-07 and signoff-08, in fF/um, and the
resistances stay as above. The figures before it read, against signoff-08:
M3 +4.4% (partition-09 fit), M5 +4.1%, M6 −4.6% (cluster-14 fit) and M7
−7.4% (the mean of signoff-06 and signoff-07, set at e557fa0).

+-------+-------------+-------------+----------+
| Layer | Signoff-07  | Signoff-08  | Estimate |
+=======+=============+=============+==========+
| M3    | 0.1746      | 0.1700      | 0.1723   |
+-------+-------------+-------------+----------+
| M5    | 0.1915      | 0.1876      | 0.1896   |
+-------+-------------+-------------+----------+
| M6    | 0.2180      | 0.2188      | 0.2184   |
+-------+-------------+-------------+----------+
| M7    | 0.1116      | 0.1176      | 0.1146   |
+-------+-------------+-------------+----------+

No routed top has been extracted with these figures yet: signoff-09
stopped at the top's global route, so the fit is untested.

The partition's clock wire capacitance, 0.1808 fF/um, read +5.4% against
partition 16's extraction (0.1716) and +5.8% against signoff-09's
(0.1709), once the stray clock buffers hung on the leaf's input net
(commit 1fa922a). It is unchanged at f911205; a refit changes the tree
that the builder makes (run partition-17).

2 Stage margins
===============

Each stage of a level has a written setup margin in
``flow/csu_partition/stage_margins.toml`` and
``flow/csu_cluster/stage_margins.toml``. A stage's SS setup slack less its
margin predicts the extracted slack of the final database. Each margin is
the median, over the 200 worst extracted endpoints, of the stage's slack
less the extracted slack, fitted on run partition-10 for the partition and
on run cluster-14 for the top, so only later runs test them.

The layout check measures the margin's error as the mean, over the 200
worst extracted endpoints, of the absolute difference between the stage's
slack less its margin and the extracted slack, against a limit of 40 ps.
The extracted slack is the final database's, with its SPEF and propagated
clocks as the check times it, not ``signoff``'s own extraction. The margins and their measured errors are given below, in ps.
The median and mean are those of the stage's prediction less the extracted
slack in signoff-05.

+-----------+-------------+--------+--------------+-------------+----------------+-------------+
| Level     | Stage       | Margin | Fitted on    | Error,      | Median and     | Error,      |
|           |             |        |              | signoff-05  | mean,          | signoff-06  |
|           |             |        |              |             | signoff-05     |             |
+===========+=============+========+==============+=============+================+=============+
| Partition | placement   | 148    | partition-10 | 47.7        | +160.5, +153.7 | 52.6        |
|           |             |        |              | (missed)    |                | (missed)    |
+-----------+-------------+--------+--------------+-------------+----------------+-------------+
| Partition | clock tree  | 25     | partition-10 | 39.4        | +41.3, +54.0   | 21.6        |
+-----------+-------------+--------+--------------+-------------+----------------+-------------+
| Partition | global      | −2     | partition-10 | 17.2        | −8.6, −5.6     | 22.7        |
|           | route       |        |              |             |                |             |
+-----------+-------------+--------+--------------+-------------+----------------+-------------+
| Top       | placement   | 76     | cluster-14   | 274.7       | +368.3, +350.7 | 210.6       |
|           |             |        |              | (missed)    |                | (missed)    |
+-----------+-------------+--------+--------------+-------------+----------------+-------------+
| Top       | clock tree  | 15     | cluster-14   | 30.3        | +15.6, +32.6   | 45.1        |
|           |             |        |              |             |                | (missed)    |
+-----------+-------------+--------+--------------+-------------+----------------+-------------+
| Top       | global      | 8      | cluster-14   | 13.4        | −6.4, −3.0     | 35.5        |
|           | route       |        |              |             |                |             |
+-----------+-------------+--------+--------------+-------------+----------------+-------------+

The partition's signoff-06 figures are those of the partition of run
signoff-02, checked at commit 3381f59. The rows that miss 40 ps are:

* partition placement, 47.7 ps in signoff-05 and 52.6 ps in signoff-06,
* top placement, 274.7 ps in signoff-05 and 210.6 ps in signoff-06,
* top clock tree, 45.1 ps in signoff-06.

The partition's placement runs on ideal clocks, and its predictions spread
wider than any single margin covers. The best single margin for signoff-02
would have left 51.5 ps. The top's worst extracted endpoints are the cluster
memory inputs, each behind the hold cells that the clock tree stage adds and
that placement cannot foresee, so its placement margin cannot hold with one
figure. The partition's clock tree margin passes in signoff-05 by 0.6 ps.
Global route, which times the guides with the layer RC of section 1, holds
its margin at both levels in both runs.

2.1 Release 1.0
---------------

Run signoff-07 (release 1.0, commit 679f67e) measured the margins below,
with the margins as committed at that commit, in ps.

============  ============  ======  =============  ==================
Level         Stage         Margin  Error          Median, mean
============  ============  ======  =============  ==================
Partition     placement     148     52.6, missed   +134.6, +136.4
Partition     clock tree    25      21.6           +21.6, +31.8
Partition     global route  −2      22.7           −7.0, −1.1
Top           placement     76      245.1, missed  +319.7, +321.1
Top           clock tree    15      39.7           +23.5, +47.7
Top           global route  8       32.9           −1.4, +16.4
============  ============  ======  =============  ==================

From commit 6030cb8 the partition's placement is timed with the clock
arrivals of signoff-07's routed partition as ideal latencies, each register,
clock gate and SRAM clock pin at its arrival at SS less the registers' mean
(``flow/csu_partition/clock_latencies.txt``, written by
``make clock-latencies``). Signoff-07's placement re-timed so reads
+101.2 ps above the extraction at the median, and a margin of 101 ps leaves
a mean error of 32.6 ps, where the best single margin on ideal clocks left
51.5 ps. The margin is fitted on signoff-07. Trial partition-15, built on
4 threads with the latencies, passed with a mean error of 27.9 ps.
A block that takes this flow over should generate its own file from its
first routed build. The top's placement is still timed on ideal clocks:
its misses come from hold cells, not from skew.

In the same run the top's M7 capacitance read +31.7% (0.1470 estimated,
0.1116 fF/um extracted, 2,811 nets) and M6 −4.2%; every other layer of
both levels was within 4.2%. From commit e557fa0 the top estimates M7 at
0.1089 fF/um, the mean of signoff-06's and signoff-07's extraction.

3 Sources
=========

The figures come from the layout check's reports of run signoff-05
(``build/checks_layout/csu_partition/route.json``,
``build/checks_layout/csu_cluster/route.json`` and the logs of
``make check-layout-partition`` and ``make check-layout-cluster`` in that
run's clone) and from the same logs of run signoff-06. The committed
layer RC and margins have not changed since commit e6a360f. The RC fit at placement,
clock tree and global route was not measured on its own, and via
resistance, which the check subtracts, was not correlated. Paths through
an SRAM rest on its typical-only timing view, so their slacks, and the
margins' errors that include them, are estimates.
