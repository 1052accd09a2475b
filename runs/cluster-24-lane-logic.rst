Clusters 24 to 26: logic out of the repeater lanes
==================================================

Signoff-08's top missed setup by 334.8 ps at SS on
``u_partition_7/spill_data[244]`` into column 3's stage register
``stage_data[244]``. Its path, read from signoff's SS report and the
final database:

* partition 7's pin at (464.4, 113.6) um, on the partition's inner edge
  beside the notch,
* a slew buffer in the lower lane, then 104 um west and north to the
  notch split's buffer ``notch_upper_28215238`` at (393.5, 158.5), west of
  the notch's face (x = 425.1 um), 331.8 ps,
* back 69 um east to column 3's merge ``_0702_`` (AO222) in the upper
  repeater lane at (462.3, 150.4),
* and 143 um west to the stage register at (324.8, 150.1), 273.4 ps.

Placement had put four of column 3's merges (``_0702_``, ``_0735_``,
``_0964_``, ``_0987_``), their tie cells and two return-path tag registers
in the two-row repeater lanes, and the merges' inputs from the other
partition then ran round the notch's face and back. The three worst
endpoints of signoff-08 (-334.8, -270.2 and -261.7 ps) pass through such
merges.

Runs: the top from placement to global route (``place.tcl``,
``scan_stitch.tcl``, ``cts.tcl``, ``grt.tcl`` on 8 threads) on
signoff-08's floorplan, grid and partition views, with
``clear_notch_sides`` changed as below. Signoff-09 then built the top on its
own partition views with cluster-26's rule.

.. table:: Lane rule against global route (ps; SS setup, FF hold)

   ==========  ===========================  =============  =============  ============================
   Run         Rule                         Routed,        After          Global route
                                            before         repair
                                            repair
   ==========  ===========================  =============  =============  ============================
   cluster-24  every logic cell and every   -58.6, -65.7   -66.3, -15.8   807.0 mm, 14 extra
               repeater that serves both                                  iterations; stage stopped
               sides out of the lanes                                     at its floor
   cluster-25  logic whose outputs go west  -887.5, -32.7  not reached    890.7 mm, 19 extra
               (through lane repeaters),                                  iterations; stopped by hand
               and lane repeaters fed from
               the west that drive west
   cluster-26  logic whose outputs go west  -769.1, -32.6  not reached    900.4 mm, 19 extra
               (through lane repeaters)                                   iterations; stopped by hand
   signoff-09  as cluster-26, own views     -56.1, -33.8   -11.6, -41.2   stage stopped on hold at FF
   cluster-27  as signoff-09, strays        -84.1, -26.6   -0.5, +2.0     passes after two rounds
               beside their leaf
   ==========  ===========================  =============  =============  ============================

Findings:

* Every rule takes the merges out of the lanes: cluster-26 left only the two
  tag registers there, and ``_0702_`` stood at the face (421.4, 150.4).
* In cluster-24 the tag register ``u_return_path/gen_column[3].tag[21]``,
  moved to the face, missed its budget into partition 3's ``fill_tag[21]``
  (pin at x = 520.1 um) by 66.3 ps, and the second repair round made it
  worse (-12.6 after the first).
* Clusters 25 and 26 routed 10% more wire than cluster-24 and read setup
  near -800 ps; the paths behind that figure were not reported, and the
  runs were stopped to free the cores. Signoff-09 ran the same rule on its
  own partition views and read -56.1 ps before repair, so the figure
  depends on more than the rule.
* Signoff-09's repair met setup (-11.6 ps) but left hold at FF at -41.2 ps
  after its second round (-17.3 after the first), and the stage stopped.

* Signoff-09's hold miss came from the clock tree, not the lanes: its
  worst hold path captures behind ``clkbuf_leaf_3_core_clk_regs``, 123.3 ps
  after its driver, whose net carried nine stray clock buffers up to 144 um
  out (``runs/signoff-09-clean-make.rst``).

Cluster-27 ran signoff-09's clock tree and global route stages again on its
scan database, with the top's stray buffers beside their leaf
(``split_stray_sinks 30 20 leaf``). Global route passed after two rounds
(-0.5 ps, +2.0 ps); its worst paths are the west edge's cluster memory
inputs, and one pin reads over the slew limit on the estimate,
``u_spill_arbiter/gen_column[3].u_column/_0688_/B1`` at 497.5 ps. It went
on to detailed route on 8 threads (the make's route takes 4), which
``runs/index.rst`` reports.

Signoff-08, without any rule, passed global route after one round (-13.6 ps,
+3.8 ps).
