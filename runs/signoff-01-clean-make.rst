Signoff 01: make signoff from a clean checkout
=============================================

Run: ``make -j 2 signoff THREADS=10 ROUTE_THREADS=10 SIGNOFF_THREADS=5``
in a fresh clone of commit e961129 with an empty ``build/``, started at
09:06 UTC on 2026-12-21. Corners slow and fast for the flow, every corner
and mode for ``signoff run``. SRAM paths rest on the typical-only view,
so their figures are estimates.

An earlier start at f1e232d stopped at once: make had no rule for the
partition's GDS, which the top's finishing stage needs (fixed in d463b2b).
A second start at d463b2b was stopped during synthesis to take in the
partition's last electrical round at global route (e961129).

Partition
---------

Stage figures from each stage's own report (ps; SS setup, FF hold;
ideal clocks at placement, propagated from the tree on, the flow's
extraction after detailed route):

.. table:: Partition stages in signoff-01

   ================  ==================  ==================================
   Stage             Setup, hold         Notes
   ================  ==================  ==================================
   Placement         +148.3              ideal clocks, 55% utilization
   Clock tree        +7.8, +6.4          after repair; +5.6, -66.4 before
   Global route      +17.6, +10.0        after one round and the
                                         electrical round; -34.6, -23.4
                                         before repair
   Detailed route    +14.6, +2.6         29 passes, 168 min, 0 violations
   ================  ==================  ==================================

The router's counts were::

    Number of violations = 17013, 4619, 3725, 314, 104, 83, 38, 37, 37,
                           4, 4, 2, 2, 2, 2, 1, ..., 1, 0

The pass that held at one violation for 13 passes was an M5 spacing
between the VDD strap and the access wire of ``engine_save_data[208]``.
The route ran beside the cluster-15 ECO and sign-off runs, 9 more threads
on the same 15 cores, so its time is not that of the route alone.

The flow's extraction found one slew miss (333.9 ps at
``u_hint_match/_09004_/A``). The ECO inserted one buffer, routed 2 nets
again, and its router reached no violation.
