# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels
# ----------------------------------------------------------------------------
.PHONY: handoff check-handoff-sdc

HANDOFF         := build/handoff
HANDOFF_CORNERS := slow fast typical

# GDS, netlist and SPEF of the final database, then the LEF abstract and
# one Liberty view a corner
handoff_files = $(addprefix build/$(1)/6_final.,gds v spef) \
                build/$(1)/views/$(1).lef \
                $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/views/$(1)_$(corner).lib)

# Every file must exist and be no older than its level's final database, so
# that a view left from an earlier route is never handed off.
define handoff_level
mkdir -p $(HANDOFF)/$(1)
for file in $(call handoff_files,$(1)); do \
  if [ ! -f $$file ]; then echo "handoff: $$file is missing"; exit 1; fi; \
  if [ $$file -ot build/$(1)/6_final.odb ]; then echo "handoff: $$file is older than build/$(1)/6_final.odb"; exit 1; fi; \
  cp $$file $(HANDOFF)/$(1)/; \
done
endef

# The SDC of each mode is the committed one, which sign-off reads. The
# finishing stages save their session's constraints as 6_final.sdc, with
# the flow's case on scan_en lifted and scan_en cut, so that file is never
# handed off.
handoff_modes = $(foreach mode,func shift,constraints/$(1)_$(mode).sdc)

define handoff_constraints
for file in $(call handoff_modes,$(1)); do \
  if [ ! -f $$file ]; then echo "handoff: $$file is missing"; exit 1; fi; \
  cp $$file $(HANDOFF)/$(1)/; \
done
endef

# A level's folder must hold exactly its mode SDCs, each the same as its
# committed file
# $(1) level, $(2) hand-off folder
define handoff_sdc_check
found=$$(cd $(2)/$(1) 2>/dev/null && ls *.sdc 2>/dev/null | sort | xargs || true); \
expected="$(sort $(notdir $(call handoff_modes,$(1))))"; \
if [ "$$found" != "$$expected" ]; then echo "handoff: $(2)/$(1) holds SDC files '$$found', not '$$expected'"; exit 1; fi; \
for file in $(call handoff_modes,$(1)); do \
  if ! cmp -s $$file $(2)/$(1)/$$(basename $$file); then echo "handoff: $(2)/$(1)/$$(basename $$file) differs from $$file"; exit 1; fi; \
done; \
echo "handoff: the SDC files of $(1) are the committed ones"
endef

# The manifest names the commit that the views were taken at, with a note
# when the checkout had changes, and a checksum for each file
handoff: $(PARTITION)/6_final.odb $(PARTITION)/views/csu_partition.lef \
         $(CLUSTER)/6_final.odb $(CLUSTER)/views/csu_cluster.lef
	rm -rf $(HANDOFF)
	$(call handoff_level,csu_partition)
	$(call handoff_constraints,csu_partition)
	$(call handoff_level,csu_cluster)
	$(call handoff_constraints,csu_cluster)
	$(call handoff_sdc_check,csu_partition,$(HANDOFF))
	$(call handoff_sdc_check,csu_cluster,$(HANDOFF))
	{ echo "commit $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ' with local changes')"; \
	  cd $(HANDOFF) && sha256sum */*; } > $(HANDOFF)/MANIFEST
	ls -l $(HANDOFF)/*

# The SDC check alone, on the hand-off folder, after a copy in which the
# partition's func SDC carries the flow's cut from scan_en, which must fail
HANDOFF_SDC_CASE := build/handoff_sdc_case

check-handoff-sdc:
	rm -rf $(HANDOFF_SDC_CASE)
	mkdir -p $(HANDOFF_SDC_CASE)/csu_partition
	cp $(call handoff_modes,csu_partition) $(HANDOFF_SDC_CASE)/csu_partition/
	echo "set_false_path -from [get_ports scan_en]" >> $(HANDOFF_SDC_CASE)/csu_partition/csu_partition_func.sdc
	if ( $(call handoff_sdc_check,csu_partition,$(HANDOFF_SDC_CASE)) ) > $(HANDOFF_SDC_CASE)/check.log 2>&1; then \
	  echo "$@: the SDC with the flow's cut passed"; exit 1; fi
	grep -q "^handoff: $(HANDOFF_SDC_CASE)/csu_partition/csu_partition_func.sdc differs from constraints/csu_partition_func.sdc$$" $(HANDOFF_SDC_CASE)/check.log
	echo "$@: the SDC with the flow's cut fails as it must"
	$(call handoff_sdc_check,csu_partition,$(HANDOFF))
	$(call handoff_sdc_check,csu_cluster,$(HANDOFF))
