# Greiz-PSE physical flow: RTL to placed database at each level
# Every step runs through scripts/stamp.py, which repeats it only when its inputs' content changed.

NUM_THREADS ?= 4
# Routing and repair results follow the thread count, so each level's stages pin their own: the
# signed-off partition was built with 4 threads up to routing and 5 from its post-route repair on.
PARTITION_THREADS ?= 4
PARTITION_LATE_THREADS ?= 5
TOP_THREADS ?= 8
partition_threads := $(PARTITION_THREADS)
partition_late_threads := $(PARTITION_LATE_THREADS)
top_threads := $(TOP_THREADS)
top_late_threads := $(TOP_THREADS)
RTL ?= rtl
SDC ?= constraints
BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_RTL := $(RTL)
export FLOW_SDC := $(SDC)
export FLOW_BLOCKS := $(BUILD)
export NUM_THREADS

STAMP := $(PYTHON) scripts/stamp.py
ENV_KEYS := --env FLOW_HOME FLOW_RTL FLOW_SDC
LIB := flow/lib/kit.tcl flow/lib/flow.tcl
RUN_OPENROAD := $(OPENROAD) -no_init -exit

.PHONY: all ci synth-partition floorplan-partition gpl-partition place-partition cts-partition \
	grt-partition repair-partition grt2-partition repair2-partition route-partition views-partition synth-top floorplan-top gpl-top place-top cts-top grt-top repair-top grt2-top repair2-top route-top \
	eco-partition eco-top vt-partition vt-top drv-partition drv-top final-partition final-top gds-partition gds-top clean

all: place-partition place-top

# level, RTL folders, extra inputs of the floorplan
define level_rules
$(1)_dir := $(BUILD)/$(2)
$(1)_env := FLOW_LEVEL=$(2) FLOW_BUILD=$(BUILD)/$(2) NUM_THREADS=$$($(1)_threads)
$(1)_sdc := $(SDC)/$(2).func.sdc
$(1)_sdc_shift := $(SDC)/$(2).shift.sdc

synth-$(1):
	@mkdir -p $$($(1)_dir)
	@$$($(1)_env) $(STAMP) $$($(1)_dir)/1_synth.stamp --env FLOW_HOME FLOW_RTL --log $$($(1)_dir)/logs/1_synth.log \
	  --inputs $(3) flow/synth/synth.tcl flow/lib/kit.tcl flow/$(2)/setup.tcl \
	  --outputs $$($(1)_dir)/1_synth.v $$($(1)_dir)/1_synth.sync $$($(1)_dir)/1_synth.stat \
	  -- $(YOSYS) -c flow/synth/synth.tcl

floorplan-$(1): synth-$(1) $(4)
	@$$($(1)_env) $(STAMP) $$($(1)_dir)/2_floorplan.stamp $(ENV_KEYS) --log $$($(1)_dir)/logs/2_floorplan.log \
	  --inputs $$($(1)_dir)/1_synth.v $$($(1)_dir)/1_synth.sync $$($(1)_sdc) $(LIB) $(5) \
	    flow/floorplan.tcl flow/$(2)/setup.tcl flow/$(2)/floorplan.tcl \
	  --outputs $$($(1)_dir)/2_floorplan.odb $$($(1)_dir)/2_floorplan.rpt \
	  -- $(RUN_OPENROAD) flow/floorplan.tcl
	@$$($(1)_env) $(STAMP) $$($(1)_dir)/3_power.stamp $(ENV_KEYS) --log $$($(1)_dir)/logs/3_power.log \
	  --inputs $$($(1)_dir)/2_floorplan.odb $(LIB) $(5) flow/power.tcl flow/$(2)/setup.tcl \
	  --outputs $$($(1)_dir)/3_power.odb $$($(1)_dir)/3_power.rpt \
	  -- $(RUN_OPENROAD) flow/power.tcl

gpl-$(1): floorplan-$(1)
	@$$($(1)_env) $(STAMP) $$($(1)_dir)/4_gpl.stamp $(ENV_KEYS) --log $$($(1)_dir)/logs/4_gpl.log \
	  --inputs $$($(1)_dir)/3_power.odb $$($(1)_sdc) $(LIB) $(5) flow/lib/scan.tcl flow/global_place.tcl \
	    flow/$(2)/setup.tcl $(wildcard flow/$(2)/fences.tcl) \
	  --outputs $$($(1)_dir)/4_gpl.odb $$($(1)_dir)/4_gpl.rpt $$($(1)_dir)/scan_chains.txt \
	  -- $(RUN_OPENROAD) flow/global_place.tcl

place-$(1): gpl-$(1)
	@$$($(1)_env) $(STAMP) $$($(1)_dir)/5_place.stamp $(ENV_KEYS) --log $$($(1)_dir)/logs/5_place.log \
	  --inputs $$($(1)_dir)/4_gpl.odb $$($(1)_sdc) $(LIB) $(5) flow/place.tcl flow/$(2)/setup.tcl \
	  --outputs $$($(1)_dir)/5_place.odb $$($(1)_dir)/5_place.rpt \
	  -- $(RUN_OPENROAD) flow/place.tcl

cts-$(1): place-$(1)
	@$$($(1)_env) $(STAMP) $$($(1)_dir)/5_1_cts.stamp $(ENV_KEYS) --log $$($(1)_dir)/logs/5_1_cts.log \
	  --inputs $$($(1)_dir)/5_place.odb $$($(1)_sdc) $$($(1)_sdc_shift) $(LIB) $(5) flow/cts.tcl flow/$(2)/setup.tcl \
	    flow/$(2)/clock.tcl \
	  --outputs $$($(1)_dir)/5_1_cts.odb $$($(1)_dir)/5_1_cts.rpt \
	  -- $(RUN_OPENROAD) flow/cts.tcl

grt-$(1): cts-$(1)
	@$$($(1)_env) $(STAMP) $$($(1)_dir)/5_2_grt.stamp $(ENV_KEYS) --log $$($(1)_dir)/logs/5_2_grt.log \
	  --inputs $$($(1)_dir)/5_1_cts.odb $$($(1)_sdc) $(LIB) $(5) flow/grt.tcl flow/$(2)/setup.tcl \
	  --outputs $$($(1)_dir)/5_2_grt.odb $$($(1)_dir)/5_2_grt.rpt \
	  -- $(RUN_OPENROAD) flow/grt.tcl

repair-$(1): grt-$(1)
	@$$($(1)_env) $(STAMP) $$($(1)_dir)/5_2_repair.stamp $(ENV_KEYS) --log $$($(1)_dir)/logs/5_2_repair.log \
	  --inputs $$($(1)_dir)/5_2_grt.odb $$($(1)_sdc) $$($(1)_sdc_shift) $(LIB) $(5) flow/lib/repair.tcl flow/repair.tcl flow/$(2)/setup.tcl \
	  --outputs $$($(1)_dir)/5_2_repair.odb $$($(1)_dir)/5_2_repair.rpt \
	  -- $(RUN_OPENROAD) flow/repair.tcl

# A second round of global routing and repair: at the first round's estimates the partition
# stood at +0.1 ps, and at -158.1 ps once routed again.
grt2-$(1): repair-$(1)
	@$$($(1)_env) FLOW_FROM=5_2_repair FLOW_TO=5_2_grt2 $(STAMP) $$($(1)_dir)/5_2_grt2.stamp $(ENV_KEYS) FLOW_FROM FLOW_TO \
	  --log $$($(1)_dir)/logs/5_2_grt2.log \
	  --inputs $$($(1)_dir)/5_2_repair.odb $$($(1)_sdc) $(LIB) $(5) flow/grt.tcl flow/$(2)/setup.tcl \
	  --outputs $$($(1)_dir)/5_2_grt2.odb $$($(1)_dir)/5_2_grt2.rpt \
	  -- $(RUN_OPENROAD) flow/grt.tcl

repair2-$(1): grt2-$(1)
	@$$($(1)_env) FLOW_FROM=5_2_grt2 FLOW_TO=5_2_repair2 $(STAMP) $$($(1)_dir)/5_2_repair2.stamp $(ENV_KEYS) FLOW_FROM FLOW_TO \
	  --log $$($(1)_dir)/logs/5_2_repair2.log \
	  --inputs $$($(1)_dir)/5_2_grt2.odb $$($(1)_sdc) $$($(1)_sdc_shift) $(LIB) $(5) flow/lib/repair.tcl flow/repair.tcl flow/$(2)/setup.tcl \
	  --outputs $$($(1)_dir)/5_2_repair2.odb $$($(1)_dir)/5_2_repair2.rpt \
	  -- $(RUN_OPENROAD) flow/repair.tcl

route-$(1): repair2-$(1)
	@$$($(1)_env) $(STAMP) $$($(1)_dir)/5_2_route.stamp $(ENV_KEYS) --log $$($(1)_dir)/logs/5_2_route.log \
	  --inputs $$($(1)_dir)/5_2_repair2.odb $$($(1)_sdc) $(LIB) $(5) flow/route.tcl flow/$(2)/setup.tcl \
	  --outputs $$($(1)_dir)/5_2_route.odb $$($(1)_dir)/5_2_route.rpt \
	  -- $(RUN_OPENROAD) flow/route.tcl

eco-$(1): route-$(1)
	@$$($(1)_env) NUM_THREADS=$$($(1)_late_threads) $(STAMP) $$($(1)_dir)/5_3_eco.stamp $(ENV_KEYS) --log $$($(1)_dir)/logs/5_3_eco.log \
	  --inputs $$($(1)_dir)/5_2_route.odb $$($(1)_sdc) $$($(1)_sdc_shift) $(LIB) $(5) flow/lib/repair.tcl flow/lib/eco.tcl \
	    flow/route_eco.tcl flow/$(2)/setup.tcl \
	  --outputs $$($(1)_dir)/5_3_eco.odb $$($(1)_dir)/5_3_eco.rpt \
	  -- $(RUN_OPENROAD) flow/route_eco.tcl

vt-$(1): eco-$(1)
	@$$($(1)_env) NUM_THREADS=$$($(1)_late_threads) $(STAMP) $$($(1)_dir)/5_4_vt.stamp $(ENV_KEYS) \
	  --log $$($(1)_dir)/logs/5_4_vt.log \
	  --inputs $$($(1)_dir)/5_3_eco.odb $$($(1)_dir)/5_3_eco.spef $$($(1)_sdc) $$($(1)_sdc_shift) $(LIB) $(5) \
	    flow/lib/repair.tcl flow/vt_eco.tcl flow/$(2)/setup.tcl \
	  --outputs $$($(1)_dir)/5_4_vt.odb $$($(1)_dir)/5_4_vt.rpt \
	  -- $(RUN_OPENROAD) flow/vt_eco.tcl

drv-$(1): vt-$(1)
	@$$($(1)_env) NUM_THREADS=$$($(1)_late_threads) $(STAMP) $$($(1)_dir)/5_5_drv.stamp $(ENV_KEYS) \
	  --log $$($(1)_dir)/logs/5_5_drv.log \
	  --inputs $$($(1)_dir)/5_4_vt.odb $$($(1)_sdc) $$($(1)_sdc_shift) $(LIB) $(5) flow/lib/eco.tcl \
	    flow/drv_eco.tcl flow/$(2)/setup.tcl \
	  --outputs $$($(1)_dir)/5_5_drv.odb $$($(1)_dir)/5_5_drv.rpt \
	  -- $(RUN_OPENROAD) flow/drv_eco.tcl

final-$(1): $$(final_from_$(1))-$(1)
	@$$($(1)_env) NUM_THREADS=$$($(1)_late_threads) FLOW_FROM=$$(final_stage_$(1)) $(STAMP) $$($(1)_dir)/6_final.stamp $(ENV_KEYS) FLOW_FROM \
	  --log $$($(1)_dir)/logs/6_final.log \
	  --inputs $$($(1)_dir)/$$(final_stage_$(1)).odb $$($(1)_sdc) $(LIB) $(5) flow/final.tcl flow/$(2)/setup.tcl \
	  --outputs $$($(1)_dir)/6_final.odb $$($(1)_dir)/6_final.def $$($(1)_dir)/6_final.v \
	    $$($(1)_dir)/6_final.spef $$($(1)_dir)/6_final.rpt \
	  -- $(RUN_OPENROAD) flow/final.tcl

gds-$(1): final-$(1)
	@$(STAMP) $$($(1)_dir)/6_final_gds.stamp --env FLOW_HOME --log $$($(1)_dir)/logs/6_final_gds.log \
	  --inputs $$($(1)_dir)/6_final.def flow/stream_gds.sh $(6) \
	  --outputs $$($(1)_dir)/6_final.gds \
	  -- flow/stream_gds.sh $(2) $$($(1)_dir) $(6)
endef

PARTITION_VIEWS := $(BUILD)/pse_partition/views
PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/pse_partition.lef $(PARTITION_VIEWS)/pse_partition_slow.lib \
	$(PARTITION_VIEWS)/pse_partition_fast.lib
# sign-off also reads a typical view, which the flow itself doesn't use
PARTITION_TYPICAL := $(PARTITION_VIEWS)/pse_partition_typical.lib

FAKERAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# Both levels' final stages follow one round of post-route repair on extracted parasitics
# (flow/route_eco.tcl). At the top, the routed database of commit c28d0f4 read 811 pins over the
# slew limit at sign-off, on high-fanout selects and port wires whose routed length the repair
# stages had not seen. A second round took the eighth pass's partition from -27.5 to -10.7 ps, but
# on the ninth pass's partition, already at +4.0 ps, it stopped in rebuffering (RSZ-0074).
final_from_partition := eco
final_stage_partition := 5_3_eco
# The top's post-route repair left -15 ps of setup once routed again, at a margin of 30 ps on its
# estimates, so Vt swaps on the routed database's own extraction follow it (flow/vt_eco.tcl), and
# then electrical repair of the nets that its second routing left over the limits (flow/drv_eco.tcl)
final_from_top := drv
final_stage_top := 5_5_drv

$(eval $(call level_rules,partition,pse_partition,$(RTL)/common $(RTL)/partition,,,$(FAKERAM_LEFS)))
$(eval $(call level_rules,top,pse,$(RTL),views-partition,$(PARTITION_VIEW_FILES) $(BUILD)/pse_partition/scan_chains.txt,\
  $(PARTITION_VIEWS)/pse_partition.lef $(BUILD)/pse_partition/6_final.gds))

# Abstract and timing views of the partition for the top, from its final database. A trial of the
# top's floorplan and placement may take them from the placed one (VIEW_STAGE=5_place).
VIEW_STAGE ?= 6_final
views-partition: $(if $(filter 5_place,$(VIEW_STAGE)),place-partition,final-partition)
	@FLOW_LEVEL=pse_partition FLOW_BUILD=$(BUILD)/pse_partition NUM_THREADS=$(PARTITION_LATE_THREADS) \
	  FLOW_VIEW_STAGE=$(VIEW_STAGE) $(STAMP) \
	  $(PARTITION_VIEWS).stamp $(ENV_KEYS) FLOW_VIEW_STAGE --log $(BUILD)/pse_partition/logs/views.log \
	  --inputs $(BUILD)/pse_partition/$(VIEW_STAGE).odb $(SDC)/pse_partition.func.sdc $(LIB) flow/lib/views.tcl \
	    flow/views.tcl flow/pse_partition/setup.tcl \
	  --outputs $(PARTITION_VIEW_FILES) $(PARTITION_TYPICAL) \
	  -- sh -c 'for corner in slow fast typical; do FLOW_VIEW_CORNER=$$corner $(RUN_OPENROAD) flow/views.tcl || exit 1; done'

# Checks on every landing
include mk/ci.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/eco.mk

clean:
	rm -rf $(BUILD)/pse_partition $(BUILD)/pse
