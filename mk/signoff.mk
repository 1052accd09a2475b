# ----------------------------------------------------------------------------
# signoff.mk : full sign-off of both levels and own checks
# ----------------------------------------------------------------------------
.PHONY: signoff signoff-partition signoff-cluster check-ir-estimate check-supply-sources \
        check-reset-netlist-partition check-reset-netlist-cluster

SIGNOFF_OUT          := build/signoff
SIGNOFF_SUMMARY      := $(SIGNOFF_OUT)/summary.txt
override SIGNOFF_THREADS_csu_partition := 4
override SIGNOFF_THREADS_csu_cluster   := 14
OWN_CHECKS_PARTITION ?=
OWN_CHECKS_CLUSTER   ?=

# ============================================================================
# Static IR estimate
# ============================================================================
# Both levels from their grids, with the partition's power at the top. The
# case with one M5 strap pair in ten must fail.
IR_PARTITION_ODB   ?= $(PARTITION)/4_place.odb
IR_CLUSTER_ODB     ?= $(CLUSTER)/4_place.odb
IR_PARTITION_VIEWS ?= $(PARTITION)/views
IR_WORK            := build/ir_estimate

check-ir-estimate: $(IR_PARTITION_ODB) $(IR_CLUSTER_ODB) $(IR_PARTITION_VIEWS)/csu_partition.lef
	mkdir -p $(IR_WORK)
	if NUM_CORES=$(THREADS) python3 tools/ir_estimate.py csu_partition tests/cases/ir_partition_sparse_straps.json \
	     > $(IR_WORK)/sparse_straps.log 2>&1; then \
	  echo "check-ir-estimate: the sparse-strap case passed"; exit 1; fi
	grep -q "^FAIL VDD: " $(IR_WORK)/sparse_straps.log
	echo "check-ir-estimate: the sparse-strap case fails as it must"
	GEOMETRY_ODB=$(IR_PARTITION_ODB) GEOMETRY_SDC=constraints/csu_partition_func.sdc \
	  GEOMETRY_JSON=$(IR_WORK)/csu_partition.json NUM_CORES=$(THREADS) \
	  openroad -no_splash -exit tools/ir_geometry.tcl > $(IR_WORK)/csu_partition_geometry.log 2>&1
	NUM_CORES=$(THREADS) python3 tools/ir_estimate.py csu_partition $(IR_WORK)/csu_partition.json
	NUM_CORES=$(THREADS) python3 tools/ir_estimate.py csu_cluster $(IR_CLUSTER_ODB) \
	  --partition $(IR_WORK)/csu_partition.json --partition-views $(IR_PARTITION_VIEWS)

# ============================================================================
# Supply points
# ============================================================================
# The top's configuration carries the bump points that its power-grid stage
# writes, because signoff reads them only from the configuration.
check-supply-sources: $(CLUSTER)/3_pdn.odb
	python3 -c 'import sys, tomllib; \
	  written = tomllib.load(open("$(CLUSTER)/3_pdn_sources.toml", "rb"))["sources"]; \
	  configured = tomllib.load(open("signoff/csu_cluster.toml", "rb"))["power"]["sources"]; \
	  same = written == configured; \
	  print("check-supply-sources:", "PASS" if same else "FAIL, signoff/csu_cluster.toml differs from $(CLUSTER)/3_pdn_sources.toml"); \
	  sys.exit(0 if same else 1)'

# ============================================================================
# Four-state reset of the final netlists
# ============================================================================
# The reset testbench on each level's final netlist, the top's with the
# partition's beneath it, then with partition 3's restore valid flop left
# unreset, which must fail on the output behind it. A variable left empty
# stops the target.
RESET_NETLISTS := build/reset_netlists

# $(1) target, $(2) level, $(3) names of the netlist variables, top first,
# $(4) unreset case, $(5) output behind it
define reset_netlists
$(foreach name,RESET_NETLISTS $(3),$(if $(strip $($(name))),,$(error $(1): $(name) is empty)))
rm -rf $(RESET_NETLISTS)/$(2)
mkdir -p $(RESET_NETLISTS)/$(2)
python3 tools/reset_check.py --level $(2) --netlist $(foreach name,$(3),$($(name))) --work $(RESET_NETLISTS)/$(2)/good
if python3 tools/reset_check.py --level $(2) --netlist $(foreach name,$(3),$($(name))) --work $(RESET_NETLISTS)/$(2)/unreset \
     --case $(4) > $(RESET_NETLISTS)/$(2)/unreset.log 2>&1; then \
  echo "$(1): the unreset case passed"; exit 1; fi
grep -q "^reset_check: FAIL $(5) " $(RESET_NETLISTS)/$(2)/unreset.log
echo "$(1): the unreset case fails as it must"
endef

check-reset-netlist-partition:
	$(call reset_netlists,$@,csu_partition,RESET_PARTITION_NETLIST, \
	  tests/cases/reset_netlist_partition_unreset_restore_valid.json,engine_restore_valid)

check-reset-netlist-cluster:
	$(call reset_netlists,$@,csu_cluster,RESET_CLUSTER_NETLIST RESET_PARTITION_NETLIST, \
	  tests/cases/reset_netlist_unreset_restore_valid.json,engine3_restore_valid)

# ============================================================================
# Sign-off
# ============================================================================
# Each level is run whole and its figures go to runs/signoff.csv. The
# partition's run follows its own build, so that with make -j 2 it runs
# beside the top's build, and the top's run follows the partition's, because
# its levels check reads that report. A run or an own check that fails is
# recorded in the level's summary and the next one still runs. An own check
# whose target stands as a key in signoff/pending counts as open.
define signoff_level
signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS_$(1)) --record --out $(SIGNOFF_OUT)/$(1) \
  > $(SIGNOFF_OUT)/$(1).log 2>&1 || true
verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $(SIGNOFF_OUT)/$(1).log | tail -n 1); \
  printf '%-28s %s\n' "$(1)" "$${verdict:-ERROR}" >> $(SIGNOFF_OUT)/summary_$(1).txt
endef

define own_check
if $(MAKE) --no-print-directory $(1) > $(SIGNOFF_OUT)/$(1).log 2>&1; then verdict=PASS; \
  elif grep -q "^$(1)[[:space:]]" signoff/pending; then verdict=OPEN; \
  else verdict=FAIL; fi; \
  printf '%-28s %s\n' "$(1)" "$$verdict" >> $(SIGNOFF_OUT)/summary_$(2).txt
endef

signoff-partition: partition-route
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/summary_csu_partition.txt
	$(call signoff_level,csu_partition)
	$(foreach check,$(OWN_CHECKS_PARTITION),$(call own_check,$(check),csu_partition)$(newline))

signoff-cluster: cluster-route handoff signoff-partition
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/summary_csu_cluster.txt
	$(call own_check,check-supply-sources,csu_cluster)
	$(call signoff_level,csu_cluster)
	$(foreach check,$(OWN_CHECKS_CLUSTER),$(call own_check,$(check),csu_cluster)$(newline))

signoff: signoff-partition signoff-cluster
	cat $(SIGNOFF_OUT)/summary_csu_partition.txt $(SIGNOFF_OUT)/summary_csu_cluster.txt > $(SIGNOFF_SUMMARY)
	cat $(SIGNOFF_SUMMARY)
	! grep -Eq ' (FAIL|ERROR)$$' $(SIGNOFF_SUMMARY)

define newline


endef
