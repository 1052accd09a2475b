# ----------------------------------------------------------------------------
# rc.tcl : wire RC estimates of csu_cluster
# ----------------------------------------------------------------------------

# The partition's figures missed the top's extracted capacitance by +9.6%
# on M2, -11.9% on M5 and -15.6% on M6, and the clock wire resistance by
# +8.5% (cluster 14), where the top's long M6 buses over the partitions and
# its sparse spine differ from the partition's dense M2 to M5. These figures
# are that run's fit to its extraction.
#
# M7 kept the platform's 0.147 fF/um, which read +9.2% against signoff-05's
# extraction (0.1346), +38.4% against signoff-06's (0.1062) and +31.7%
# against signoff-07's (0.1116). M7 carries under 3% of the top's wire
# (28.8 mm on 2,811 nets in signoff-07), mostly single tracks far apart, so
# its capacitance is nearly all to the layers above and below and follows
# how many of them stand beside one another; the cause of the step between
# signoff-05 and signoff-06 was not found. The figure is the mean of the
# last two extractions, 0.1089 fF/um, within 2.5% of each.
proc set_cluster_rc {} {
  set_flow_rc
  set_layer_rc -layer M2 -resistance 2.985E-02 -capacitance 1.809E-01
  set_layer_rc -layer M5 -resistance 1.911E-02 -capacitance 1.954E-01
  set_layer_rc -layer M6 -resistance 1.189E-02 -capacitance 2.087E-01
  set_layer_rc -layer M7 -resistance 1.253E-02 -capacitance 1.089E-01
  set_wire_rc -signal -resistance 2.021E-02 -capacitance 1.918E-01
  set_wire_rc -clock  -resistance 2.226E-02 -capacitance 1.785E-01
}
