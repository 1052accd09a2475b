# ----------------------------------------------------------------------------
# checks_scan.mk : scan path proof and shift through the final netlists
# ----------------------------------------------------------------------------
.PHONY: check-scan-paths check-scan-paths-partition check-scan-paths-cluster \
        check-scan-final check-scan-final-partition check-scan-final-cluster

# ============================================================================
# Scan paths behind the func mode's exceptions
# ============================================================================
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

# ============================================================================
# Shift through the hand-off netlists
# ============================================================================
SCAN_FINAL := build/scan_final

check-scan-final: check-scan-final-partition check-scan-final-cluster

# Each level's chains are shifted through 6_final.v, the netlist that the
# hand-off carries, which finishing writes from 6_final.odb after the tree,
# hold repair and the ECO. The chain list comes from the same build. The
# trace names any link that breaks, so the stitched netlist is left to
# check-scan and check-scan-cluster. Netlists are read where they stand and
# never rebuilt here.
SCAN_PARTITION_NETLIST     ?= $(PARTITION)/6_final.v
SCAN_PARTITION_CHAINS      ?= $(dir $(SCAN_PARTITION_NETLIST))5_1_scan.chains
SCAN_CLUSTER_NETLIST       ?= $(CLUSTER)/6_final.v
SCAN_CLUSTER_CHAINS        ?= $(dir $(SCAN_CLUSTER_NETLIST))5_1_scan.chains
SCAN_CLUSTER_PARTITION_LEF ?= $(CLUSTER_VIEWS_IN)/csu_partition.lef
SCAN_CLUSTER_OPTIONS        = --top csu_cluster --clock core_clk --clock apb_pclk --macro-lef $(SCAN_CLUSTER_PARTITION_LEF)

# A variable left empty stops the target
# $(1) target, $(2) names of the variables that it reads
scan_require = $(foreach name,$(2),$(if $(strip $($(name))),,$(error $(1): $(name) is empty)))

# $(1) level, $(2) netlist, $(3) chain list, $(4) further options, $(5) run
scan_shift = python3 tools/scan_shift.py --netlist $(2) --chains $(3) $(4) --work $(SCAN_FINAL)/$(1)/$(5)

# The swapped-SI case must break the trace of two chains and their shift
# $(1) target, then as scan_shift
define scan_swapped
if $(call scan_shift,$(2),$(3),$(4),$(5) --case tests/cases/scan_swapped_si.json,swapped) \
     > $(SCAN_FINAL)/$(2)/swapped.log 2>&1; then \
  echo "$(1): the swapped-SI case passed"; exit 1; fi
grep -q "^scan_shift: chain [0-9]* SI of .* comes from flop " $(SCAN_FINAL)/$(2)/swapped.log
grep -q "^scan_shift: chain [0-9]* ([0-9]* flops) FAIL [0-9]* of [0-9]* bits wrong" $(SCAN_FINAL)/$(2)/swapped.log
grep -q "^scan_shift: FAIL 2 of " $(SCAN_FINAL)/$(2)/swapped.log
echo "$(1): the swapped-SI case fails as it must, in the trace and in the shift"
endef

check-scan-final-partition:
	$(call scan_require,$@,SCAN_FINAL SCAN_PARTITION_NETLIST SCAN_PARTITION_CHAINS)
	rm -rf $(SCAN_FINAL)/csu_partition
	mkdir -p $(SCAN_FINAL)/csu_partition
	$(call scan_shift,csu_partition,$(SCAN_PARTITION_NETLIST),$(SCAN_PARTITION_CHAINS),,final)
	$(call scan_swapped,$@,csu_partition,$(SCAN_PARTITION_NETLIST),$(SCAN_PARTITION_CHAINS),)

check-scan-final-cluster:
	$(call scan_require,$@,SCAN_FINAL SCAN_CLUSTER_NETLIST SCAN_CLUSTER_CHAINS SCAN_CLUSTER_PARTITION_LEF)
	rm -rf $(SCAN_FINAL)/csu_cluster
	mkdir -p $(SCAN_FINAL)/csu_cluster
	$(call scan_shift,csu_cluster,$(SCAN_CLUSTER_NETLIST),$(SCAN_CLUSTER_CHAINS),$(SCAN_CLUSTER_OPTIONS),final)
	$(call scan_swapped,$@,csu_cluster,$(SCAN_CLUSTER_NETLIST),$(SCAN_CLUSTER_CHAINS),$(SCAN_CLUSTER_OPTIONS))
