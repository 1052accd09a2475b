# ----------------------------------------------------------------------------
# cluster_backend.mk : top stages from scan stitching to views
# ----------------------------------------------------------------------------
.PHONY: cluster-route cluster-views cluster-final check-scan-cluster

# ============================================================================
# Partition inputs
# ============================================================================
# The partition's views and database are read as plain files: no rule here
# rebuilds the partition. Its insertion comes from the routed database when
# that exists, else from the clock-tree database, and the stamps hash
# whichever is read.
CLUSTER_VIEWS_IN   ?= $(PARTITION)/views
CLUSTER_PARTITION_LIBS := $(CLUSTER_VIEWS_IN)/csu_partition_slow.lib $(CLUSTER_VIEWS_IN)/csu_partition_fast.lib
CLUSTER_PARTITION_DB    = $(firstword $(wildcard $(PARTITION)/6_final.odb) $(PARTITION)/5_2_cts.odb)
CLUSTER_PARTITION_SPEF  = $(wildcard $(basename $(CLUSTER_PARTITION_DB)).spef)
CLUSTER_OPENROAD        = BUILD_DIR=$(CLUSTER) PARTITION_VIEWS=$(CLUSTER_VIEWS_IN) $(OPENROAD)
CLUSTER_BACKEND        := flow/common/backend.tcl flow/common/mirror_session.tcl flow/csu_cluster/reports.tcl flow/csu_cluster/notch.tcl \
                          flow/csu_cluster/rc.tcl flow/common/clock_strays.tcl flow/common/hold_cells.tcl flow/csu_cluster/port_budgets.tcl

# The partition's view sessions write its Liberty views beside the LEF.
$(CLUSTER_PARTITION_LIBS) $(CLUSTER_VIEWS_IN)/csu_partition_typical.lib: $(CLUSTER_VIEWS_IN)/csu_partition.lef ;

$(CLUSTER)/partition_insertion.txt: $(CLUSTER)/partition_insertion.stamp
	BUILD_DIR=$(CLUSTER) PARTITION_ODB=$(CLUSTER_PARTITION_DB) $(OPENROAD) flow/csu_cluster/partition_insertion.tcl

# The views are written from the partition's database, so once they exist
# the database does too.
$(CLUSTER)/partition_insertion.stamp: flow/csu_cluster/partition_insertion.tcl $(STAGE_COMMON) \
                                      flow/common/backend.tcl flow/common/mirror_session.tcl constraints/csu_partition_func.sdc $(TECH) FORCE \
                                      | $(CLUSTER_VIEWS_IN)/csu_partition.lef
	python3 tools/stamp.py $@ $(filter-out FORCE,$^) $(CLUSTER_PARTITION_DB) $(CLUSTER_PARTITION_SPEF)

# The placement stage gives the partition pins their planned lead, and
# splits the nets on both sides of the notch.
$(CLUSTER)/4_place.stamp: $(CLUSTER)/partition_insertion.txt flow/csu_cluster/notch.tcl $(CLUSTER_PARTITION_LIBS)

# ============================================================================
# Scan chains and clock trees
# ============================================================================
$(CLUSTER)/5_1_scan.odb: $(CLUSTER)/5_1_scan.stamp
	$(CLUSTER_OPENROAD) flow/csu_cluster/scan_stitch.tcl

$(CLUSTER)/5_1_scan.stamp: $(CLUSTER)/4_place.odb flow/csu_cluster/scan_stitch.tcl $(STAGE_COMMON) $(TECH) FORCE
	$(STAMP)

$(CLUSTER)/5_2_cts.odb: $(CLUSTER)/5_2_cts.stamp
	$(CLUSTER_OPENROAD) flow/csu_cluster/cts.tcl

$(CLUSTER)/5_2_cts.stamp: $(CLUSTER)/5_1_scan.odb $(CLUSTER)/partition_insertion.txt flow/csu_cluster/cts.tcl \
                          $(STAGE_COMMON) $(CLUSTER_BACKEND) constraints/csu_cluster_func.sdc \
                          $(CLUSTER_PARTITION_LIBS) $(TECH) FORCE
	$(STAMP)

# Shift through every top chain of the stitched netlist; the swapped-SI
# case must fail
check-scan-cluster: $(CLUSTER)/5_1_scan.odb
	python3 tools/scan_shift.py --netlist $(CLUSTER)/5_1_scan.v --chains $(CLUSTER)/5_1_scan.chains \
	  --top csu_cluster --clock core_clk --clock apb_pclk --macro-lef $(CLUSTER_VIEWS_IN)/csu_partition.lef \
	  --work build/scan_shift/csu_cluster
	if python3 tools/scan_shift.py --netlist $(CLUSTER)/5_1_scan.v --chains $(CLUSTER)/5_1_scan.chains \
	     --top csu_cluster --clock core_clk --clock apb_pclk --macro-lef $(CLUSTER_VIEWS_IN)/csu_partition.lef \
	     --work build/scan_shift/csu_cluster_bad --case tests/cases/scan_swapped_si.json \
	     > build/check_scan_cluster_bad.log 2>&1; then \
	  echo "check-scan-cluster: the swapped-SI case passed"; exit 1; fi
	grep -q "^scan_shift: FAIL" build/check_scan_cluster_bad.log
	echo "check-scan-cluster: the swapped-SI case fails as it must"

# ============================================================================
# Global route, detailed route, ECO and finishing
# ============================================================================
$(CLUSTER)/6_1_grt.odb: $(CLUSTER)/6_1_grt.stamp
	$(CLUSTER_OPENROAD) flow/csu_cluster/grt.tcl

$(CLUSTER)/6_1_grt.stamp: $(CLUSTER)/5_2_cts.odb flow/csu_cluster/grt.tcl $(STAGE_COMMON) $(CLUSTER_BACKEND) \
                          constraints/csu_cluster_func.sdc $(CLUSTER_PARTITION_LIBS) $(TECH) FORCE
	$(STAMP)

$(CLUSTER)/6_2_route.odb: $(CLUSTER)/6_2_route.stamp
	$(CLUSTER_OPENROAD) flow/csu_cluster/route.tcl

$(CLUSTER)/6_2_route.stamp: $(CLUSTER)/6_1_grt.odb flow/csu_cluster/route.tcl $(STAGE_COMMON) \
                            $(CLUSTER_BACKEND) constraints/csu_cluster_func.sdc $(CLUSTER_PARTITION_LIBS) $(TECH) FORCE
	$(STAMP)

$(CLUSTER)/6_3_eco.odb: $(CLUSTER)/6_3_eco.stamp
	$(CLUSTER_OPENROAD) flow/csu_cluster/eco.tcl

$(CLUSTER)/6_3_eco.stamp: $(CLUSTER)/6_2_route.odb $(CLUSTER)/partition_insertion.txt flow/csu_cluster/eco.tcl \
                          flow/csu_cluster/clock_balance.tcl flow/common/vt_swap.tcl flow/common/eco_mend.tcl $(STAGE_COMMON) \
                          $(CLUSTER_BACKEND) constraints/csu_cluster_func.sdc $(CLUSTER_PARTITION_LIBS) $(TECH) FORCE
	$(STAMP)

# The GDS merges the partition's own, so a missing partition layout stops
# the final target here rather than giving a stream without it.
$(CLUSTER)/6_final.odb $(CLUSTER)/6_final.gds &: $(CLUSTER)/6_final.stamp
	PARTITION_GDS=$(PARTITION)/6_final.gds $(CLUSTER_OPENROAD) flow/csu_cluster/finish.tcl
	test -f $(CLUSTER)/6_final.gds

$(CLUSTER)/6_final.stamp: $(CLUSTER)/6_3_eco.odb $(PARTITION)/6_final.gds flow/csu_cluster/finish.tcl \
                          flow/csu_cluster/picture.tcl $(STAGE_COMMON) $(CLUSTER_BACKEND) constraints/csu_cluster_func.sdc \
                          $(CLUSTER_VIEWS_IN)/csu_partition.lef $(CLUSTER_PARTITION_LIBS) $(TECH) FORCE
	$(STAMP)

cluster-route: $(CLUSTER)/6_final.odb $(CLUSTER)/6_final.gds

# ============================================================================
# Views
# ============================================================================
# One session a corner, so that no view takes another corner's delays
$(CLUSTER)/views/csu_cluster.lef: $(CLUSTER)/views.stamp
	VIEW_CORNER=slow $(CLUSTER_OPENROAD) flow/csu_cluster/abstract.tcl
	VIEW_CORNER=fast $(CLUSTER_OPENROAD) flow/csu_cluster/abstract.tcl
	VIEW_CORNER=typical $(CLUSTER_OPENROAD) flow/csu_cluster/abstract.tcl

$(CLUSTER)/views.stamp: $(CLUSTER)/6_final.odb flow/csu_cluster/abstract.tcl $(STAGE_COMMON) \
                        constraints/csu_cluster_func.sdc $(CLUSTER_VIEWS_IN)/csu_partition_typical.lib \
                        $(CLUSTER_PARTITION_LIBS) $(TECH) FORCE
	$(STAMP)

cluster-views: $(CLUSTER)/views/csu_cluster.lef

# ============================================================================
# Picture
# ============================================================================
# The routed top for the run records, reduced to 64 colours
runs/cluster-route.png: $(CLUSTER)/6_final.odb flow/common/picture.tcl
	PICTURE_ODB=$< PICTURE_PNG=$(CLUSTER)/6_final_route.png PICTURE_WIDTH=480 \
	  PICTURE_HEATMAP=Wires $(PICTURE) > $(CLUSTER)/6_final_picture.log 2>&1
	convert $(CLUSTER)/6_final_route.png -colors 64 PNG8:$@

# Every top stage from the floorplan to the views and the routed picture
cluster-final: cluster-route cluster-views runs/cluster-route.png
