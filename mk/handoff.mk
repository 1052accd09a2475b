# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels
# ----------------------------------------------------------------------------
.PHONY: handoff

HANDOFF         := build/handoff
HANDOFF_CORNERS := slow fast typical

# GDS, netlist, SPEF and SDC of the final database, then the LEF abstract
# and one Liberty view a corner
handoff_files = $(addprefix build/$(1)/6_final.,gds v spef sdc) \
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

# The SDC of each mode is the committed one, which sign-off reads
handoff_modes = $(foreach mode,func shift,constraints/$(1)_$(mode).sdc)

define handoff_constraints
for file in $(call handoff_modes,$(1)); do \
  if [ ! -f $$file ]; then echo "handoff: $$file is missing"; exit 1; fi; \
  cp $$file $(HANDOFF)/$(1)/; \
done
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
	{ echo "commit $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ' with local changes')"; \
	  cd $(HANDOFF) && sha256sum */*; } > $(HANDOFF)/MANIFEST
	ls -l $(HANDOFF)/*
