# ----------------------------------------------------------------------------
# checks_timing.mk : four-state reset check and flat timing
# ----------------------------------------------------------------------------
.PHONY: check-reset check-reset-netlist check-flat-sta

CHECKS_TIMING := build/checks_timing

# ============================================================================
# Four-state reset
# ============================================================================
# Both levels on RTL, then the unreset case, which must fail on the output
# behind the register it leaves unknown
check-reset:
	mkdir -p $(CHECKS_TIMING)
	python3 tools/reset_check.py --level csu_cluster --work $(CHECKS_TIMING)/reset_cluster
	python3 tools/reset_check.py --level csu_partition --work $(CHECKS_TIMING)/reset_partition
	if python3 tools/reset_check.py --level csu_cluster --work $(CHECKS_TIMING)/reset_unreset \
	     --case tests/cases/reset_unreset_restore_valid.json > $(CHECKS_TIMING)/reset_unreset.log 2>&1; then \
	  echo "check-reset: the unreset case passed"; exit 1; fi
	grep -q "^reset_check: FAIL engine3_restore_valid " $(CHECKS_TIMING)/reset_unreset.log
	echo "check-reset: the unreset case fails as it must"

# The same testbench on the final netlists, read where they stand; the
# targets are in signoff.mk
RESET_PARTITION_NETLIST ?= $(PARTITION)/6_final.v
RESET_CLUSTER_NETLIST   ?= $(CLUSTER)/6_final.v

check-reset-netlist: check-reset-netlist-partition check-reset-netlist-cluster

# ============================================================================
# Flat timing
# ============================================================================
# Routed netlists and SPEF of both levels by default; FLAT_ESTIMATE=1 runs
# without SPEF, and the figures are then estimates. The truncated report
# must fail.
FLAT_TOP_NETLIST       ?= $(CLUSTER)/6_final.v
FLAT_PARTITION_NETLIST ?= $(PARTITION)/6_final.v
FLAT_TOP_SPEF          ?= $(CLUSTER)/6_final.spef
FLAT_PARTITION_SPEF    ?= $(PARTITION)/6_final.spef
FLAT_CORNERS           ?= slow fast
FLAT_ESTIMATE          ?=
FLAT_STA_THREADS       ?= 2

check-flat-sta: $(TECH)
	mkdir -p $(CHECKS_TIMING)
	if python3 tools/flat_sta.py --report tests/cases/flat_sta_truncated.rpt \
	     > $(CHECKS_TIMING)/flat_sta_truncated.log 2>&1; then \
	  echo "check-flat-sta: the truncated report passed"; exit 1; fi
	grep -q "^flat_sta: FAIL .*\[partition_to_spine\] lacks" $(CHECKS_TIMING)/flat_sta_truncated.log
	echo "check-flat-sta: the truncated report fails as it must"
	if python3 tools/flat_sta.py --report tests/cases/flat_sta_partial/flat_sta.rpt \
	     > $(CHECKS_TIMING)/flat_sta_partial.log 2>&1; then \
	  echo "check-flat-sta: the partly annotated report passed"; exit 1; fi
	grep -q "^flat_sta: FAIL 1 misses, first: slow partial drivers: 12$$" $(CHECKS_TIMING)/flat_sta_partial.log
	echo "check-flat-sta: the partly annotated report fails as it must, and on nothing else"
	python3 tools/flat_sta.py --corner $(FLAT_CORNERS) --threads $(FLAT_STA_THREADS) \
	  --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PARTITION_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --partition-spef $(FLAT_PARTITION_SPEF) \
	  $(if $(FLAT_ESTIMATE),--estimate) --out $(CHECKS_TIMING)
