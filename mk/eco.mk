# Kit update and the ECO that closes it: make kit-update, make banned-cells

# ---- kit update and banned cells --------------------------------------------------------------

KIT := $(BUILD)/kit_update
KIT_FILES := $(KIT)/kit.tcl $(KIT)/kit.json $(KIT)/banned.txt $(KIT)/dont_use.txt $(KIT)/setRC.tcl \
	$(KIT)/rcx_patterns.rules $(KIT)/lef/asap7_tech_1x_201209.lef
ECO_NETLISTS := $(BUILD)/pse_partition_eco/6_final.v $(BUILD)/pse_eco/6_final.v

.PHONY: kit-update banned-cells

# The Liberty files under $(KIT)/lib follow the platform's names; kit.json lists them.
kit-update:
	@mkdir -p $(KIT)
	@$(STAMP) $(KIT)/kit_update.stamp --env FLOW_HOME --log $(KIT)/logs/kit_update.log \
	  --inputs scripts/kit_update.py \
	  --outputs $(KIT_FILES) \
	  -- $(PYTHON) scripts/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 --out $(KIT)

# both levels' ECO netlists, the partition's too since the top holds it as a block
banned-cells: kit-update
	$(PYTHON) scripts/banned_cells.py --banned $(KIT)/banned.txt $(ECO_NETLISTS)

# ---- ECO stages ---------------------------------------------------------------------------------

KIT_ECO_PARTITION := $(BUILD)/pse_partition_eco
KIT_ECO_TOP := $(BUILD)/pse_eco
KIT_ECO_VIEWS := $(KIT_ECO_PARTITION)/views
KIT_ECO_VIEW_FILES := $(KIT_ECO_VIEWS)/pse_partition.lef $(KIT_ECO_VIEWS)/pse_partition_slow.lib \
	$(KIT_ECO_VIEWS)/pse_partition_fast.lib $(KIT_ECO_VIEWS)/pse_partition_typical.lib
KIT_INPUTS := $(filter-out $(KIT)/lef/%,$(KIT_FILES)) $(KIT)/lef $(KIT)/lib
KIT_ECO_ENV := FLOW_KIT=$(KIT)/kit.tcl

# Each ECO stands on its level's frozen final database. ECO_FROZEN_DEPS= takes the databases as
# they are, without make looking at the frozen stages.
ECO_FROZEN_DEPS ?= yes

.PHONY: kit-eco kit-eco-partition kit-eco-top

kit-eco: kit-eco-partition kit-eco-top

kit-eco-partition: kit-update $(if $(ECO_FROZEN_DEPS),final-partition)
	@mkdir -p $(KIT_ECO_PARTITION)
	@FLOW_LEVEL=pse_partition FLOW_BUILD=$(KIT_ECO_PARTITION) NUM_THREADS=$(PARTITION_LATE_THREADS) FLOW_FROZEN_DB=$(BUILD)/pse_partition/6_final.odb \
	  $(KIT_ECO_ENV) $(STAMP) $(KIT_ECO_PARTITION)/6_final.stamp $(ENV_KEYS) FLOW_FROZEN_DB FLOW_KIT \
	  --log $(KIT_ECO_PARTITION)/logs/6_final.log \
	  --inputs $(BUILD)/pse_partition/6_final.odb $(KIT_INPUTS) $(SDC)/pse_partition.func.sdc \
	    $(SDC)/pse_partition.shift.sdc $(LIB) flow/lib/repair.tcl flow/lib/eco.tcl flow/kit_eco.tcl \
	    flow/kit_extract.tcl flow/pse_partition/kit_eco.tcl flow/pse_partition/setup.tcl \
	  --outputs $(KIT_ECO_PARTITION)/6_final.odb $(KIT_ECO_PARTITION)/6_final.def $(KIT_ECO_PARTITION)/6_final.v \
	    $(KIT_ECO_PARTITION)/6_final.spef $(KIT_ECO_PARTITION)/6_final.rpt \
	  -- $(RUN_OPENROAD) flow/pse_partition/kit_eco.tcl
	@$(STAMP) $(KIT_ECO_PARTITION)/6_final_gds.stamp --env FLOW_HOME --log $(KIT_ECO_PARTITION)/logs/6_final_gds.log \
	  --inputs $(KIT_ECO_PARTITION)/6_final.def flow/stream_gds.sh $(FAKERAM_LEFS) \
	  --outputs $(KIT_ECO_PARTITION)/6_final.gds \
	  -- flow/stream_gds.sh pse_partition $(KIT_ECO_PARTITION) $(FAKERAM_LEFS)
	@FLOW_LEVEL=pse_partition FLOW_BUILD=$(KIT_ECO_PARTITION) $(KIT_ECO_ENV) $(STAMP) $(KIT_ECO_VIEWS).stamp \
	  $(ENV_KEYS) FLOW_KIT --log $(KIT_ECO_PARTITION)/logs/views.log \
	  --inputs $(KIT_ECO_PARTITION)/6_final.odb $(KIT_ECO_PARTITION)/6_final.spef $(KIT_INPUTS) \
	    $(SDC)/pse_partition.func.sdc $(LIB) flow/lib/views.tcl flow/kit_views.tcl \
	    flow/pse_partition/setup.tcl \
	  --outputs $(KIT_ECO_VIEW_FILES) \
	  -- sh -c 'for corner in slow fast typical; do FLOW_VIEW_CORNER=$$corner $(RUN_OPENROAD) flow/kit_views.tcl || exit 1; done'

# The top reads the partition through the views of the partition's ECO (FLOW_BLOCK_VIEWS). Its
# ECO routes every net again, so Vt swaps and electrical repair on the routed database's own
# extraction follow, as in the frozen flow, then Vt swaps once more on the electrical stage's own
# extraction, and its final stage fills it.
KIT_ECO_TOP_ENV := FLOW_LEVEL=pse FLOW_BUILD=$(KIT_ECO_TOP) NUM_THREADS=$(TOP_THREADS) FLOW_BLOCK_VIEWS=$(KIT_ECO_VIEWS) \
	$(KIT_ECO_ENV)
KIT_ECO_TOP_INPUTS := $(KIT_INPUTS) $(KIT_ECO_VIEW_FILES) $(SDC)/pse.func.sdc $(SDC)/pse.shift.sdc $(LIB) flow/pse/setup.tcl

kit-eco-top: kit-eco-partition $(if $(ECO_FROZEN_DEPS),final-top)
	@mkdir -p $(KIT_ECO_TOP)
	@$(KIT_ECO_TOP_ENV) FLOW_FROZEN_DB=$(BUILD)/pse/6_final.odb FLOW_TO=6_1_kit $(STAMP) $(KIT_ECO_TOP)/6_1_kit.stamp \
	  $(ENV_KEYS) FLOW_FROZEN_DB FLOW_BLOCK_VIEWS FLOW_KIT FLOW_TO --log $(KIT_ECO_TOP)/logs/6_1_kit.log \
	  --inputs $(BUILD)/pse/6_final.odb $(KIT_ECO_TOP_INPUTS) flow/lib/repair.tcl flow/lib/eco.tcl flow/kit_eco.tcl \
	    flow/kit_extract.tcl flow/pse/kit_eco.tcl \
	  --outputs $(KIT_ECO_TOP)/6_1_kit.odb $(KIT_ECO_TOP)/6_1_kit.spef $(KIT_ECO_TOP)/6_1_kit.rpt \
	  -- $(RUN_OPENROAD) flow/pse/kit_eco.tcl
	@$(KIT_ECO_TOP_ENV) FLOW_FROM=6_1_kit FLOW_TO=6_2_vt $(STAMP) $(KIT_ECO_TOP)/6_2_vt.stamp \
	  $(ENV_KEYS) FLOW_BLOCK_VIEWS FLOW_KIT FLOW_FROM FLOW_TO --log $(KIT_ECO_TOP)/logs/6_2_vt.log \
	  --inputs $(KIT_ECO_TOP)/6_1_kit.odb $(KIT_ECO_TOP)/6_1_kit.spef $(KIT_ECO_TOP_INPUTS) flow/lib/repair.tcl flow/vt_eco.tcl \
	    flow/pse/kit_reroute.tcl flow/pse/kit_vt.tcl \
	  --outputs $(KIT_ECO_TOP)/6_2_vt.odb $(KIT_ECO_TOP)/6_2_vt.rpt \
	  -- $(RUN_OPENROAD) flow/pse/kit_vt.tcl
	@$(KIT_ECO_TOP_ENV) FLOW_FROM=6_2_vt FLOW_TO=6_3_drv $(STAMP) $(KIT_ECO_TOP)/6_3_drv.stamp \
	  $(ENV_KEYS) FLOW_BLOCK_VIEWS FLOW_KIT FLOW_FROM FLOW_TO --log $(KIT_ECO_TOP)/logs/6_3_drv.log \
	  --inputs $(KIT_ECO_TOP)/6_2_vt.odb $(KIT_ECO_TOP_INPUTS) flow/lib/eco.tcl flow/drv_eco.tcl \
	    flow/pse/kit_reroute.tcl flow/pse/kit_clock.tcl flow/pse/kit_drv.tcl \
	  --outputs $(KIT_ECO_TOP)/6_3_drv.odb $(KIT_ECO_TOP)/6_3_drv.rpt \
	  -- $(RUN_OPENROAD) flow/pse/kit_drv.tcl
	@$(KIT_ECO_TOP_ENV) FLOW_FROM=6_3_drv FLOW_TO=6_4_vt $(STAMP) $(KIT_ECO_TOP)/6_4_vt.stamp \
	  $(ENV_KEYS) FLOW_BLOCK_VIEWS FLOW_KIT FLOW_FROM FLOW_TO --log $(KIT_ECO_TOP)/logs/6_4_vt.log \
	  --inputs $(KIT_ECO_TOP)/6_3_drv.odb $(KIT_ECO_TOP_INPUTS) flow/lib/repair.tcl flow/vt_eco.tcl \
	    flow/pse/kit_reroute.tcl flow/pse/kit_vt_routed.tcl \
	  --outputs $(KIT_ECO_TOP)/6_4_vt.odb $(KIT_ECO_TOP)/6_4_vt.rpt \
	  -- $(RUN_OPENROAD) flow/pse/kit_vt_routed.tcl
	@$(KIT_ECO_TOP_ENV) FLOW_FROM=6_4_vt $(STAMP) $(KIT_ECO_TOP)/6_final.stamp \
	  $(ENV_KEYS) FLOW_BLOCK_VIEWS FLOW_KIT FLOW_FROM --log $(KIT_ECO_TOP)/logs/6_final.log \
	  --inputs $(KIT_ECO_TOP)/6_4_vt.odb $(KIT_ECO_TOP_INPUTS) flow/final.tcl \
	  --outputs $(KIT_ECO_TOP)/6_final.odb $(KIT_ECO_TOP)/6_final.def $(KIT_ECO_TOP)/6_final.v \
	    $(KIT_ECO_TOP)/6_final.spef $(KIT_ECO_TOP)/6_final.rpt \
	  -- $(RUN_OPENROAD) flow/final.tcl
	@$(STAMP) $(KIT_ECO_TOP)/6_final_gds.stamp --env FLOW_HOME --log $(KIT_ECO_TOP)/logs/6_final_gds.log \
	  --inputs $(KIT_ECO_TOP)/6_final.def flow/stream_gds.sh $(KIT_ECO_VIEWS)/pse_partition.lef \
	    $(KIT_ECO_PARTITION)/6_final.gds \
	  --outputs $(KIT_ECO_TOP)/6_final.gds \
	  -- flow/stream_gds.sh pse $(KIT_ECO_TOP) $(KIT_ECO_VIEWS)/pse_partition.lef $(KIT_ECO_PARTITION)/6_final.gds
