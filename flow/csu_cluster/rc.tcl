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
# signoff-05 and signoff-06 was not found.
#
# The capacitance of M3, M5, M6 and M7 is the mean of signoff-07's and
# signoff-08's extractions (fF/um): M3 0.1746 and 0.1700, M5 0.1915 and
# 0.1876, M6 0.2180 and 0.2188, M7 0.1116 and 0.1176. The figures before,
# cluster 14's fit and for M7 the mean of signoff-06 and signoff-07, read
# +4.4%, +4.1%, -4.6% and -7.4% against signoff-08.
proc set_cluster_rc {} {
  set_flow_rc
  set_layer_rc -layer M2 -resistance 2.985E-02 -capacitance 1.809E-01
  set_layer_rc -layer M3 -resistance 3.162E-02 -capacitance 1.723E-01
  set_layer_rc -layer M5 -resistance 1.911E-02 -capacitance 1.896E-01
  set_layer_rc -layer M6 -resistance 1.189E-02 -capacitance 2.184E-01
  set_layer_rc -layer M7 -resistance 1.253E-02 -capacitance 1.146E-01
  set_wire_rc -signal -resistance 2.021E-02 -capacitance 1.918E-01
  set_wire_rc -clock  -resistance 2.226E-02 -capacitance 1.785E-01
}
