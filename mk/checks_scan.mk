# ----------------------------------------------------------------------------
# checks_scan.mk : scan path proof behind the func mode's exceptions
# ----------------------------------------------------------------------------
.PHONY: check-scan-paths check-scan-paths-partition check-scan-paths-cluster

SCAN_PATHS := build/scan_paths

check-scan-paths: check-scan-paths-partition check-scan-paths-cluster

# The func SDCs cut setup from scan_in, and at the top to scan_out. Each
# netlist must show that scan_in reaches only chain heads' SI pins, that SE
# follows scan_en, and that scan_out comes only from chain ends. The routed
# netlist is read as well when it exists, because the tree, hold repair and
# ECO add cells on these paths.
# $(1) target, $(2) netlist, $(3) chain list, $(4) further options
scan_paths = $(if $(wildcard $(2)),python3 tools/scan_paths.py --netlist $(2) --chains $(3) $(4),\
  echo "$(1): no $(2), so that netlist is not checked")

check-scan-paths-partition: $(PARTITION)/5_1_scan.odb
	mkdir -p $(SCAN_PATHS)
	python3 tools/scan_paths.py --netlist $(PARTITION)/5_1_scan.v --chains $(PARTITION)/5_1_scan.chains
	$(call scan_paths,$@,$(PARTITION)/6_final.v,$(PARTITION)/5_1_scan.chains)
	if python3 tools/scan_paths.py --netlist tests/cases/scan_paths_partition_d.v \
	     --chains tests/cases/scan_paths_partition.chains > $(SCAN_PATHS)/partition_bad.log 2>&1; then \
	  echo "$@: the scan_in-to-D case passed"; exit 1; fi
	grep -q "^scan_paths: FAIL scan_in\[0\] reaches u_flop_c/D " $(SCAN_PATHS)/partition_bad.log
	echo "$@: the scan_in-to-D case fails as it must"

# Partition scan pins count as chain ends here, because the partition's own
# run proves what lies behind them.
check-scan-paths-cluster: $(CLUSTER)/5_1_scan.odb
	mkdir -p $(SCAN_PATHS)
	python3 tools/scan_paths.py --netlist $(CLUSTER)/5_1_scan.v --chains $(CLUSTER)/5_1_scan.chains \
	  --macro-lef $(CLUSTER_VIEWS_IN)/csu_partition.lef
	$(call scan_paths,$@,$(CLUSTER)/6_final.v,$(CLUSTER)/5_1_scan.chains,--macro-lef $(CLUSTER_VIEWS_IN)/csu_partition.lef)
	if python3 tools/scan_paths.py --netlist tests/cases/scan_paths_cluster_and.v \
	     --chains tests/cases/scan_paths_cluster.chains --macro-lef tests/cases/scan_paths_partition.lef \
	     > $(SCAN_PATHS)/cluster_bad.log 2>&1; then \
	  echo "$@: the AND-gate scan_out case passed"; exit 1; fi
	grep -q "^scan_paths: FAIL scan_out\[2\] is driven by u_out_gate/Y " $(SCAN_PATHS)/cluster_bad.log
	echo "$@: the AND-gate scan_out case fails as it must"
