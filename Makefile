# ----------------------------------------------------------------------------
# Makefile : stages, checks and sign-off of both levels
# ----------------------------------------------------------------------------
SHELL          := /bin/bash
.SHELLFLAGS    := -euo pipefail -c
export TMPDIR  := /tmp

# Thread counts
# Each is fixed here, and a value given on make's command line is ignored,
# because the placer, repair and the router give different results at
# different thread counts. With make -j 2, the partition's sign-off (4)
# runs beside the top's stages (11) on 15 cores.
override THREADS := 11
OPENROAD       := NUM_CORES=$(THREADS) openroad -no_splash -exit
PICTURE        := QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/common/picture.tcl
STAGE_COMMON   := flow/common/stage.tcl
PARTITION      := build/csu_partition
CLUSTER        := build/csu_cluster
TECH           := build/tech/asap7.tcl
STAMP           = python3 tools/stamp.py $@ $(filter-out FORCE,$^)

rtl_of          = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
PARTITION_RTL  := $(call rtl_of,csu_partition)
CLUSTER_RTL    := $(call rtl_of,csu_cluster)

.PHONY: all test model tech synth partition cluster place check-floorplan \
        signoff-function signoff-function-partition signoff-function-cluster \
        signoff-early signoff-early-partition signoff-early-cluster check-floorplan-cluster check-reference partition-route partition-views clock-latencies check-scan clean FORCE
.DELETE_ON_ERROR:

all: place

# ============================================================================
# Technology set-up
# ============================================================================
tech: $(TECH)

$(TECH) build/tech/synth.mk: build/tech/setup.stamp
	python3 flow/tech/generate_setup.py --output build/tech

build/tech/setup.stamp: flow/tech/generate_setup.py FORCE
	$(STAMP)

# ============================================================================
# Synthesis
# ============================================================================
synth: $(PARTITION)/1_synth.v $(CLUSTER)/1_synth.v

$(PARTITION)/1_synth.v: $(PARTITION)/1_synth.stamp
	flow/synth.sh csu_partition

$(PARTITION)/1_synth.stamp: $(PARTITION_RTL) flow/synth.sh flow/csu_partition/config.mk \
                            constraints/csu_partition_func.sdc build/tech/synth.mk FORCE
	$(STAMP)

$(CLUSTER)/1_synth.v: $(CLUSTER)/1_synth.stamp
	flow/synth.sh csu_cluster

$(CLUSTER)/1_synth.stamp: $(CLUSTER_RTL) flow/synth.sh flow/csu_cluster/config.mk flow/csu_cluster/canonicalize.tcl \
                          constraints/csu_cluster_func.sdc build/tech/synth.mk FORCE
	$(STAMP)

# ============================================================================
# Partition: floorplan, power grid, placement, views
# ============================================================================
partition: $(PARTITION)/4_place.odb

$(PARTITION)/2_floorplan.odb: $(PARTITION)/2_floorplan.stamp
	$(OPENROAD) flow/csu_partition/floorplan.tcl

$(PARTITION)/2_floorplan.stamp: $(PARTITION)/1_synth.v flow/csu_partition/floorplan.tcl $(STAGE_COMMON) \
                                flow/csu_partition/scan_swap.tcl constraints/csu_partition_func.sdc $(TECH) FORCE
	$(STAMP)

$(PARTITION)/3_pdn.odb: $(PARTITION)/3_pdn.stamp
	$(OPENROAD) flow/csu_partition/pdn.tcl

$(PARTITION)/3_pdn.stamp: $(PARTITION)/2_floorplan.odb flow/csu_partition/pdn.tcl $(STAGE_COMMON) FORCE
	$(STAMP)

$(PARTITION)/4_place.odb: $(PARTITION)/4_place.stamp
	$(OPENROAD) flow/csu_partition/place.tcl

$(PARTITION)/4_place.stamp: $(PARTITION)/3_pdn.odb flow/csu_partition/place.tcl $(STAGE_COMMON) flow/common/backend.tcl flow/common/mirror_session.tcl \
                            flow/csu_partition/clock_latencies.txt constraints/csu_partition_func.sdc FORCE
	$(STAMP)

$(PARTITION)/4_place.png: $(PARTITION)/4_place.odb flow/common/picture.tcl
	PICTURE_ODB=$< PICTURE_PNG=$@ $(PICTURE)

# Scan chains and clock tree
$(PARTITION)/5_1_scan.odb: $(PARTITION)/5_1_scan.stamp
	$(OPENROAD) flow/csu_partition/scan_stitch.tcl

$(PARTITION)/5_1_scan.stamp: $(PARTITION)/4_place.odb flow/csu_partition/scan_stitch.tcl $(STAGE_COMMON) \
                             flow/common/backend.tcl flow/common/mirror_session.tcl FORCE
	$(STAMP)

$(PARTITION)/5_2_cts.odb: $(PARTITION)/5_2_cts.stamp
	$(OPENROAD) flow/csu_partition/cts.tcl

$(PARTITION)/5_2_cts.stamp: $(PARTITION)/5_1_scan.odb flow/csu_partition/cts.tcl $(STAGE_COMMON) \
                            flow/common/backend.tcl flow/common/mirror_session.tcl flow/common/clock_strays.tcl constraints/csu_partition_func.sdc FORCE
	$(STAMP)

# Global route, detailed route, ECO and finishing (antennas, fill, GDS)
$(PARTITION)/6_1_grt.odb: $(PARTITION)/6_1_grt.stamp
	$(OPENROAD) flow/csu_partition/grt.tcl

$(PARTITION)/6_1_grt.stamp: $(PARTITION)/5_2_cts.odb flow/csu_partition/grt.tcl $(STAGE_COMMON) \
                            flow/common/backend.tcl flow/common/mirror_session.tcl constraints/csu_partition_func.sdc FORCE
	$(STAMP)

$(PARTITION)/6_2_route.odb: $(PARTITION)/6_2_route.stamp
	$(OPENROAD) flow/csu_partition/route.tcl

$(PARTITION)/6_2_route.stamp: $(PARTITION)/6_1_grt.odb flow/csu_partition/route.tcl $(STAGE_COMMON) \
                              flow/common/backend.tcl flow/common/mirror_session.tcl FORCE
	$(STAMP)

$(PARTITION)/6_3_eco.odb: $(PARTITION)/6_3_eco.stamp
	$(OPENROAD) flow/csu_partition/eco.tcl

$(PARTITION)/6_3_eco.stamp: $(PARTITION)/6_2_route.odb flow/csu_partition/eco.tcl $(STAGE_COMMON) \
                            flow/common/backend.tcl flow/common/mirror_session.tcl flow/common/vt_swap.tcl flow/common/eco_mend.tcl \
                            flow/common/hold_cells.tcl constraints/csu_partition_func.sdc FORCE
	$(STAMP)

$(PARTITION)/6_final.odb $(PARTITION)/6_final.gds &: $(PARTITION)/6_final.stamp
	$(OPENROAD) flow/csu_partition/finish.tcl
	test -f $(PARTITION)/6_final.gds

$(PARTITION)/6_final.stamp: $(PARTITION)/6_3_eco.odb flow/csu_partition/finish.tcl $(STAGE_COMMON) \
                            flow/common/backend.tcl flow/common/mirror_session.tcl FORCE
	$(STAMP)

partition-route: $(PARTITION)/6_final.odb

# Shift through every chain of the stitched netlist; the swapped-SI case
# must fail
check-scan: $(PARTITION)/5_1_scan.odb
	python3 tools/scan_shift.py --netlist $(PARTITION)/5_1_scan.v --chains $(PARTITION)/5_1_scan.chains
	if python3 tools/scan_shift.py --netlist $(PARTITION)/5_1_scan.v --chains $(PARTITION)/5_1_scan.chains \
	     --case tests/cases/scan_swapped_si.json > build/check_scan_bad.log 2>&1; then \
	  echo "check-scan: the swapped-SI case passed"; exit 1; fi
	grep -q "^scan_shift: FAIL" build/check_scan_bad.log
	echo "check-scan: the swapped-SI case fails as it must"

# Views for the top, from the routed and extracted partition, so that they
# carry the tree's insertion and the stitched chains; one session a corner,
# so that no view takes another corner's delays
PARTITION_VIEWS_FROM := $(PARTITION)/6_final.odb
PARTITION_VIEW_SPEF  := $(PARTITION)/6_final.spef
PARTITION_VIEW        = VIEW_ODB=$(PARTITION_VIEWS_FROM) VIEW_SPEF=$(PARTITION_VIEW_SPEF)

$(PARTITION)/views/csu_partition.lef: $(PARTITION)/views.stamp
	$(PARTITION_VIEW) VIEW_CORNER=slow $(OPENROAD) flow/csu_partition/abstract.tcl
	$(PARTITION_VIEW) VIEW_CORNER=fast $(OPENROAD) flow/csu_partition/abstract.tcl
	$(PARTITION_VIEW) VIEW_CORNER=typical $(OPENROAD) flow/csu_partition/abstract.tcl

$(PARTITION)/views.stamp: $(PARTITION_VIEWS_FROM) flow/csu_partition/abstract.tcl $(STAGE_COMMON) \
                          constraints/csu_partition_func.sdc FORCE
	$(STAMP)

partition-views: $(PARTITION)/views/csu_partition.lef

# The clock arrivals that the partition's placement takes as latencies,
# written again from a routed build. LATENCY_SOURCE names its run and commit.
clock-latencies: $(PARTITION)/6_final.odb
	LATENCY_SOURCE="$(LATENCY_SOURCE)" $(OPENROAD) tools/clock_latencies.tcl

# Routed partition and congestion map of its global route, for the run
# records, reduced to 64 colours
runs/partition-route.png: $(PARTITION)/6_final.odb flow/common/picture.tcl
	PICTURE_ODB=$< PICTURE_PNG=$(PARTITION)/6_final.png PICTURE_WIDTH=480 \
	  PICTURE_HEATMAP=Wires $(PICTURE) > $(PARTITION)/6_final_picture.log 2>&1
	convert $(PARTITION)/6_final.png -colors 64 PNG8:$@

runs/partition-congestion.png: $(PARTITION)/6_1_grt.odb flow/common/picture.tcl
	PICTURE_ODB=$< PICTURE_PNG=$(PARTITION)/6_1_grt.congestion.png PICTURE_WIDTH=480 \
	  PICTURE_HEATMAP=Routing $(PICTURE) > $(PARTITION)/6_1_grt_picture.log 2>&1
	convert $(PARTITION)/6_1_grt.congestion.png -colors 64 PNG8:$@

# ============================================================================
# Top: floorplan, power grid, placement
# ============================================================================
cluster: $(CLUSTER)/4_place.odb

$(CLUSTER)/2_floorplan.odb: $(CLUSTER)/2_floorplan.stamp
	$(OPENROAD) flow/csu_cluster/floorplan.tcl

$(CLUSTER)/2_floorplan.stamp: $(CLUSTER)/1_synth.v $(PARTITION)/views/csu_partition.lef \
                              flow/csu_cluster/floorplan.tcl flow/csu_cluster/ports.tcl $(STAGE_COMMON) $(TECH) FORCE
	$(STAMP)

$(CLUSTER)/3_pdn.odb: $(CLUSTER)/3_pdn.stamp
	$(OPENROAD) flow/csu_cluster/pdn.tcl

$(CLUSTER)/3_pdn.stamp: $(CLUSTER)/2_floorplan.odb flow/csu_cluster/pdn.tcl $(STAGE_COMMON) $(TECH) FORCE
	$(STAMP)

$(CLUSTER)/4_place.odb: $(CLUSTER)/4_place.stamp
	$(OPENROAD) flow/csu_cluster/place.tcl

$(CLUSTER)/4_place.stamp: $(CLUSTER)/3_pdn.odb flow/csu_cluster/place.tcl $(STAGE_COMMON) flow/common/backend.tcl flow/common/mirror_session.tcl \
                          flow/csu_cluster/reports.tcl flow/csu_cluster/picture.tcl flow/csu_partition/scan_swap.tcl flow/csu_cluster/rc.tcl \
                          $(PARTITION)/views/csu_partition.lef constraints/csu_cluster_func.sdc $(TECH) FORCE
	$(STAMP)

place: $(PARTITION)/4_place.odb $(CLUSTER)/4_place.odb

# ============================================================================
# Checks
# ============================================================================
# The bad case must fail, which shows the check still judges
check-floorplan: $(PARTITION)/4_place.odb
	python3 tools/check_floorplan.py csu_partition $(PARTITION)/4_place.odb
	if python3 tools/check_floorplan.py csu_partition tests/cases/floorplan_bank_unmirrored.json > build/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan: the unmirrored-bank case passed"; exit 1; fi
	grep -q "^FAIL macros" build/check_floorplan_bad.log
	echo "check-floorplan: the unmirrored-bank case fails as it must"

check-floorplan-cluster: $(CLUSTER)/4_place.odb
	python3 tools/check_floorplan.py csu_cluster $(CLUSTER)/4_place.odb
	if python3 tools/check_floorplan.py csu_cluster tests/cases/floorplan_cluster_partition_unmirrored.json > build/check_floorplan_cluster_bad.log 2>&1; then \
	  echo "check-floorplan-cluster: the unmirrored-partition case passed"; exit 1; fi
	grep -q "^FAIL macros" build/check_floorplan_cluster_bad.log
	echo "check-floorplan-cluster: the unmirrored-partition case fails as it must"

model:
	model/run_models.sh

# The reference model's scenarios, and one deliberately wrong expectation
# that must fail
check-reference:
	python3 model/csu_reference.py --selftest
	mkdir -p build
	if python3 model/csu_reference.py --selftest --wrong "R2 requests of engine 0" > build/check_reference_bad.log 2>&1; then \
	  echo "check-reference: the wrong expectation passed"; exit 1; fi
	grep -q "FAIL R2 requests of engine 0" build/check_reference_bad.log
	echo "check-reference: the wrong expectation fails as it must"

# Sign-off groups that need only the sources, one level a target so that
# make -j runs them beside the flow
SIGNOFF_CORES  ?= 4

signoff-function: signoff-function-partition signoff-function-cluster

signoff-function-partition:
	signoff run signoff/csu_partition.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/function_partition

signoff-function-cluster:
	signoff run signoff/csu_cluster.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/function_cluster

# Constraints and taps before routing: the partition on its placed and
# stitched database, the top on its synthesized netlist. The partition's
# chains are stitched after placement, and until then its func SDC's cut
# from scan_in matches no path, which sign-off fails.
signoff-early: signoff-early-partition signoff-early-cluster

signoff-early-partition: $(PARTITION)/5_1_scan.odb
	signoff run signoff/csu_partition.toml -j $(SIGNOFF_CORES) --early $(PARTITION)/5_1_scan.odb

signoff-early-cluster: $(CLUSTER)/1_synth.v
	signoff run signoff/csu_cluster.toml -j $(SIGNOFF_CORES) --early $(CLUSTER)/1_synth.v

# The continuous-integration set; .ci/run gives it -j 3. Coverage runs from
# RTL freeze on.
test: check-reference signoff-function-partition signoff-function-cluster check-floorplan signoff-early \
      coverage check-reset check-layout-bad bench-64

# Own checks that make signoff runs after each level's signoff run
OWN_CHECKS_PARTITION := check-scan-final-partition check-scan-paths-partition check-reset check-reset-netlist-partition check-layout-partition
OWN_CHECKS_CLUSTER   := check-scan-final-cluster check-scan-paths-cluster check-reset-netlist-cluster check-layout-cluster check-flat-sta check-ir-estimate

# Stages after placement of the top, own checks, coverage and sign-off
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf build/*

FORCE:
