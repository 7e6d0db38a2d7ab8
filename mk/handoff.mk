# Hand-off views: make handoff
# The frozen levels and their kit-update ECO, each in a folder of its own under build/handoff.

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
PARTITION_ECO := $(BUILD)/pse_partition_eco
TOP_ECO := $(BUILD)/pse_eco

.PHONY: handoff handoff-views-top handoff-views-top-eco

# Abstract and timing views of a routed top, one corner a session as for the partition
# (top database folder, partition views folder, updated kit's folder or nothing)
define top_view_rule
@FLOW_LEVEL=pse FLOW_BUILD=$(1) FLOW_VIEW_DIR=$(1)/views FLOW_BLOCK_VIEWS=$(2) FLOW_KIT=$(if $(3),$(3)/kit.tcl) $(STAMP) $(1)/views.stamp \
  $(ENV_KEYS) FLOW_VIEW_DIR FLOW_BLOCK_VIEWS FLOW_KIT --log $(1)/logs/views.log \
  --inputs $(1)/6_final.odb $(1)/6_final.spef $(SDC)/pse.func.sdc $(LIB) flow/lib/views.tcl flow/handoff_views.tcl \
    flow/pse/setup.tcl \
    $(2)/pse_partition.lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/pse_partition_$(corner).lib) \
    $(if $(3),$(3)/kit.tcl $(3)/kit.json) \
  --outputs $(1)/views/pse.lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/views/pse_$(corner).lib) \
  -- sh -c 'for corner in $(HANDOFF_CORNERS); do FLOW_VIEW_CORNER=$$corner $(RUN_OPENROAD) flow/handoff_views.tcl || exit 1; done'
endef

handoff-views-top: gds-top views-partition
	$(call top_view_rule,$(BUILD)/pse,$(PARTITION_VIEWS))

handoff-views-top-eco: kit-eco-top kit-eco-partition
	$(call top_view_rule,$(TOP_ECO),$(PARTITION_ECO)/views,$(KIT))

# One level's files under names of their own (hand-off folder, design, database folder, views folder).
# The flow extracts once, with the kit's only rules file, so one SPEF serves every corner and is
# named after its rules rather than a corner.
define handoff_level
rm -rf $(HANDOFF)/$(1)
mkdir -p $(HANDOFF)/$(1)
cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2).gds
cp $(4)/$(2).lef $(HANDOFF)/$(1)/$(2).lef
for corner in $(HANDOFF_CORNERS); do cp $(4)/$(2)_$$corner.lib $(HANDOFF)/$(1)/ || exit 1; done
cp $(3)/6_final.v $(HANDOFF)/$(1)/$(2).v
cp $(3)/6_final.spef $(HANDOFF)/$(1)/$(2)_rcx_patterns.spef
cp $(SDC)/$(2).func.sdc $(SDC)/$(2).shift.sdc $(HANDOFF)/$(1)/
endef

handoff: gds-partition views-partition gds-top kit-eco-partition kit-eco-top handoff-views-top handoff-views-top-eco
	$(call handoff_level,pse_partition,pse_partition,$(BUILD)/pse_partition,$(PARTITION_VIEWS))
	$(call handoff_level,pse,pse,$(BUILD)/pse,$(BUILD)/pse/views)
	$(call handoff_level,pse_partition_eco,pse_partition,$(PARTITION_ECO),$(PARTITION_ECO)/views)
	$(call handoff_level,pse_eco,pse,$(TOP_ECO),$(TOP_ECO)/views)
	cp doc/pass_through_pins.csv $(HANDOFF)/pse/
	cp doc/pass_through_pins.csv $(HANDOFF)/pse_eco/
	cp scripts/kit_update.py $(HANDOFF)/
