# ----------------------------------------------------------------------------
# checks_layout.mk : own layout checks of both levels
# ----------------------------------------------------------------------------
.PHONY: check-layout-partition check-layout-cluster check-layout-bad

LAYOUT_CHECKS          := build/checks_layout

# Databases are read where they stand and are never prerequisites, so that
# no check rebuilds a level. The SPEF follows the routed database's name
# (6_final.spef, or 6_2_route.spef beside 6_2_route.odb).
LAYOUT_PARTITION_ODB   ?= $(PARTITION)/6_final.odb
LAYOUT_PARTITION_SPEF  ?= $(basename $(LAYOUT_PARTITION_ODB)).spef
LAYOUT_PARTITION_PLACE ?= $(PARTITION)/4_place.odb
LAYOUT_PARTITION_CTS   ?= $(PARTITION)/5_2_cts.odb
LAYOUT_PARTITION_GRT   ?= $(PARTITION)/6_1_grt.odb

LAYOUT_CLUSTER_ODB     ?= $(CLUSTER)/6_final.odb
LAYOUT_CLUSTER_SPEF    ?= $(basename $(LAYOUT_CLUSTER_ODB)).spef
LAYOUT_CLUSTER_PLACE   ?= $(CLUSTER)/4_place.odb
LAYOUT_CLUSTER_CTS     ?= $(CLUSTER)/5_2_cts.odb
LAYOUT_CLUSTER_GRT     ?= $(CLUSTER)/6_1_grt.odb

# The top is timed on the partition views that its stages were built with
LAYOUT_CLUSTER_VIEWS   ?= $(or $(CLUSTER_VIEWS_IN),$(PARTITION)/views)

# One report a database. Old reports are removed first, and a report that
# fails leaves none, so the check fails on it rather than reading a stale one.
# $(1) level, $(2) stage, $(3) database, $(4) SPEF
layout_report = REPORT_LEVEL=$(1) REPORT_STAGE=$(2) REPORT_ODB=$(3) REPORT_SPEF=$(4) PARTITION_VIEWS=$(LAYOUT_CLUSTER_VIEWS) \
  REPORT_JSON=$(LAYOUT_CHECKS)/$(1)/$(2).json $(OPENROAD) tools/layout_report.tcl \
  > $(LAYOUT_CHECKS)/$(1)/$(2).log 2>&1 || echo "layout report $(1) $(2) failed, see $(LAYOUT_CHECKS)/$(1)/$(2).log"

# The plan's insertion counts from the partition's clock pin, without the
# SDC's driving cell at the port, as the top's tree is balanced to it.
layout_insertion = BUILD_DIR=$(LAYOUT_CHECKS)/csu_partition PARTITION_ODB=$(LAYOUT_PARTITION_ODB) \
  PARTITION_SPEF=$(LAYOUT_PARTITION_SPEF) $(OPENROAD) flow/csu_cluster/partition_insertion.tcl \
  > $(LAYOUT_CHECKS)/csu_partition/partition_insertion.log 2>&1 \
  || echo "partition insertion failed, see $(LAYOUT_CHECKS)/csu_partition/partition_insertion.log"

check-layout-partition: check-layout-bad
	rm -rf $(LAYOUT_CHECKS)/csu_partition
	mkdir -p $(LAYOUT_CHECKS)/csu_partition
	$(layout_insertion)
	$(call layout_report,csu_partition,route,$(LAYOUT_PARTITION_ODB),$(LAYOUT_PARTITION_SPEF))
	$(call layout_report,csu_partition,place,$(LAYOUT_PARTITION_PLACE))
	$(call layout_report,csu_partition,cts,$(LAYOUT_PARTITION_CTS))
	$(call layout_report,csu_partition,grt,$(LAYOUT_PARTITION_GRT))
	python3 tools/check_layout.py csu_partition

# The top adds the routed partition's insertion and cells to its own, so it
# reads the partition's report from check-layout-partition.
check-layout-cluster: check-layout-bad
	rm -rf $(LAYOUT_CHECKS)/csu_cluster
	mkdir -p $(LAYOUT_CHECKS)/csu_cluster
	$(call layout_report,csu_cluster,route,$(LAYOUT_CLUSTER_ODB),$(LAYOUT_CLUSTER_SPEF))
	$(call layout_report,csu_cluster,place,$(LAYOUT_CLUSTER_PLACE))
	$(call layout_report,csu_cluster,cts,$(LAYOUT_CLUSTER_CTS))
	$(call layout_report,csu_cluster,grt,$(LAYOUT_CLUSTER_GRT))
	python3 tools/check_layout.py csu_cluster --partition $(LAYOUT_CHECKS)/csu_partition/route.json

# A routed report whose SLVT share is 31.1% must fail on that alone, and so
# must an insertion table without its fast corner
check-layout-bad:
	mkdir -p $(LAYOUT_CHECKS)
	if python3 tools/check_layout.py csu_partition --route tests/cases/layout_slvt_over.json \
	     --insertion tests/cases/layout_insertion.txt \
	     --only utilization,vt,clock,rc > $(LAYOUT_CHECKS)/bad.log 2>&1; then \
	  echo "check-layout-bad: the SLVT case passed"; exit 1; fi
	grep -q "^FAIL vt_slvt 31.1% " $(LAYOUT_CHECKS)/bad.log
	test "$$(grep -c '^FAIL ' $(LAYOUT_CHECKS)/bad.log)" -eq 1
	echo "check-layout-bad: the SLVT case fails as it must, and on nothing else"
	if python3 tools/check_layout.py csu_partition --route tests/cases/layout_slvt_over.json \
	     --insertion tests/cases/layout_insertion_no_fast.txt \
	     --only clock > $(LAYOUT_CHECKS)/bad_insertion.log 2>&1; then \
	  echo "check-layout-bad: the insertion table without its fast corner passed"; exit 1; fi
	grep -q "^FAIL insertion_table .*no row for fast" $(LAYOUT_CHECKS)/bad_insertion.log
	test "$$(grep -c '^FAIL ' $(LAYOUT_CHECKS)/bad_insertion.log)" -eq 1
	echo "check-layout-bad: the insertion table without its fast corner fails as it must, and on nothing else"
