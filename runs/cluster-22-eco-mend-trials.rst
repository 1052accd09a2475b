Clusters 22 and 23: two ECO mends for long wires, on signoff-07's routed top
============================================================================

Signoff-07's top kept 28 pins over the 320 ps slew limit at SS, worst
741.0 ps. 19 of them are the inputs of the ECO's mend buffers: the mend
puts its buffer at the far loads and the driver step a BUFx6f beside the
driver, so the wire between them stays whole. Those 19 wires join points
90 to 240 um apart and were routed in the ECO over 200 to 380 um, with up
to 176 um of M7 and 94 um of M2 (``notch_lower_246``: 346 um, 9.3 kOhm and
61 fF in signoff's extraction).

Changes tried:

* cluster-22 (commit bfe3f68): after the driver's buffer, one BUFx6f more
  at every 60 um on the straight line to the loads' centre, for every net
  that the driver step takes whose loads lie within 20 um of one another;
* cluster-23 (commit d36a6d3): no new cells; each mend buffer that stands
  at least 40 um from its driver moves halfway towards it, which halves
  both wires.

Run: ``flow/csu_cluster/eco.tcl`` at each commit on signoff-07's
``6_2_route.odb`` and its SPEF from the release clone, 4 threads, outside
make. Each database was then extracted in a scratch session with signoff's
via resistances and extraction rules, and timed with the flow's SDC and
the partition's views. The same session on signoff-07's own ECO database
read setup -28.14 ps and a worst slew of 741.0 ps, as ``signoff`` did, so
the columns below compare like with like.

.. table:: The ECO's long-wire mends (SS setup, FF hold, slew at SS)

   =========================  ===============  ===============  ================
   Figure                     Cluster-22       Cluster-23       Signoff-07's ECO
                              (chains)         (halfway)        (at the loads)
   =========================  ===============  ===============  ================
   Driver buffers             89               87               89
   Chain repeaters            107              none             none
   Mend buffers moved         none             23 of 40         none
   Nets routed again          871              762              764
   Router violations, end     0                0                0
   Pins over 320 ps           40, worst 655.3  29, worst 519.7  28, worst 741.0
   Mend buffer inputs over    0                1                19
   Setup                      -241.9           -80.1            -28.1
   Hold                       +5.1             +5.0             +4.9
   =========================  ===============  ===============  ================

Both changes cleared the wires that they were meant for, and both made
the design worse, because the rerouted nets crowd the spine at the notch's
west face, where column 3's stage stands, and detour there. In cluster-22
``u_column/net19625`` (a repair buffer's 41 loads) took 428 um of wire,
204 um of it on M7, where signoff-07 routed it in 122 um on M2 to M5; its
loads read 655 ps, and column 3's ``stage_data[28]`` missed setup by
241.9 ps. In cluster-23 the same endpoint missed by 55.6 ps, column 3's
gates read up to 370 ps, and ``u_partition_3/fill_valid`` missed setup by
80.1 ps; the partition 7 hint tags that the moved mends now drive read up
to 519.7 ps.

Decision: the ECO keeps signoff-07's mends (the file is back as at
2f1a203). The slow wires come from the routes that the ECO leaves to the
congested face, not from where its buffers stand, so the next change
belongs upstream of the ECO: fewer nets to mend after routing, or more
room at the face.

Not run: the finishing stage, ``signoff`` and the own checks on these
databases.
