# Full sign-off: make signoff
# Every level is rebuilt to GDS, signoff runs at the partition and then at the top (whose levels
# check reads the partition's run), and the project's own checks follow. Runs that don't wait on
# each other go side by side (SIGNOFF_JOBS at once): the partition's sign-off and its ECO beside
# the top's build, and the top's sign-off beside the top's ECO. Each runs even when an earlier one
# fails, since it records its exit status under $(STATUS) rather than stopping make, and the target
# fails if any status is missing or not zero.

SIGNOFF_CORES ?= 4
SIGNOFF_JOBS ?= 4
# for example --record, which writes each run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN := $(BUILD)/own_checks
STATUS := $(BUILD)/signoff_status
SIGNOFF_STEPS := signoff-partition signoff-top signoff-partition-eco signoff-top-eco banned-cells own-checks own-checks-eco

.PHONY: signoff signoff-steps signoff-partition signoff-top own-checks check-floorplan-partition check-floorplan-top \
	scan-shift-partition scan-shift-top four-state clocks-partition clocks-top slvt-partition slvt-top \
	flat-timing ir-sum signoff-partition-eco signoff-top-eco own-checks-eco scan-shift-partition-eco scan-shift-top-eco \
	slvt-partition-eco slvt-top-eco flat-timing-eco ir-sum-eco $(addprefix step-,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(STATUS)
	-$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  if [ "$$(cat $(STATUS)/$$step 2>/dev/null)" = 0 ]; then echo "$$step: passed"; \
	  else echo "$$step: FAILED or not run"; status=1; fi; done; exit $$status

signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))

define signoff_step
step-$(1): $(2)
	@mkdir -p $(STATUS)
	@$(MAKE) --no-print-directory $(if $(filter own-checks%,$(1)),-k) $(1); echo $$$$? > $(STATUS)/$(1)
endef

$(eval $(call signoff_step,signoff-partition,gds-partition))
$(eval $(call signoff_step,signoff-top,gds-top step-signoff-partition))
$(eval $(call signoff_step,signoff-partition-eco,kit-eco-partition))
$(eval $(call signoff_step,signoff-top-eco,kit-eco-top step-signoff-partition-eco))
$(eval $(call signoff_step,banned-cells,kit-eco-top))
$(eval $(call signoff_step,own-checks,gds-top step-signoff-top))
$(eval $(call signoff_step,own-checks-eco,kit-eco-top step-signoff-top-eco))

signoff-partition:
	signoff run signoff/pse_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/pse.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# the kit-update ECO of each level, against the updated kit
signoff-partition-eco:
	signoff run signoff/pse_partition_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-eco:
	signoff run signoff/pse_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

own-checks: check-floorplan-partition check-floorplan-top scan-shift-partition scan-shift-top four-state \
	clocks-partition clocks-top slvt-partition slvt-top flat-timing ir-sum

# floorplan and scan targets on the placed databases
check-floorplan-partition:
	$(PYTHON) scripts/check_floorplan.py pse_partition --odb $(BUILD)/pse_partition/4_gpl.odb

check-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py pse --odb $(BUILD)/pse/4_gpl.odb \
	  --block-chains $(BUILD)/pse_partition/scan_chains.txt

# every chain of the routed netlists
scan-shift-partition:
	$(PYTHON) scripts/scan_shift_sim.py $(BUILD)/pse_partition/6_final.odb pse_partition \
	  --chains $(BUILD)/pse_partition/scan_chains.txt --build $(OWN)/scan_shift/pse_partition

scan-shift-top:
	$(PYTHON) scripts/scan_shift_sim.py $(BUILD)/pse/6_final.odb pse --chains $(BUILD)/pse/scan_chains.txt \
	  --block $(BUILD)/pse_partition/6_final.odb --block-chains $(BUILD)/pse_partition/scan_chains.txt \
	  --build $(OWN)/scan_shift/pse

four-state:
	scripts/four_state_sim.sh --build $(OWN)/four_state

# clock trees on the extracted final databases
clocks-partition:
	@mkdir -p $(OWN)
	$(PYTHON) scripts/clock_report.py pse_partition --odb $(BUILD)/pse_partition/6_final.odb \
	  --spef $(BUILD)/pse_partition/6_final.spef --json $(OWN)/clocks_pse_partition.json

clocks-top:
	@mkdir -p $(OWN)
	$(PYTHON) scripts/clock_report.py pse --odb $(BUILD)/pse/6_final.odb --spef $(BUILD)/pse/6_final.spef \
	  --json $(OWN)/clocks_pse.json

slvt-partition:
	$(PYTHON) scripts/slvt_share.py $(BUILD)/pse_partition/6_final.odb

slvt-top:
	$(PYTHON) scripts/slvt_share.py $(BUILD)/pse/6_final.odb

# across the hierarchy, from the two sign-off runs
flat-timing:
	scripts/flat_timing.sh $(BUILD)/signoff/pse $(BUILD)/signoff/pse_partition $(OWN)/flat_timing

ir-sum:
	$(PYTHON) scripts/ir_flat_sum.py --partition $(BUILD)/signoff/pse_partition/report.json \
	  --top $(BUILD)/signoff/pse/report.json

# the same hierarchy checks on the kit-update ECO of both levels, timed with the updated kit
ECO_OWN := $(BUILD)/own_checks_eco

own-checks-eco: scan-shift-partition-eco scan-shift-top-eco slvt-partition-eco slvt-top-eco flat-timing-eco ir-sum-eco

scan-shift-partition-eco:
	$(PYTHON) scripts/scan_shift_sim.py $(BUILD)/pse_partition_eco/6_final.odb pse_partition \
	  --chains $(BUILD)/pse_partition/scan_chains.txt --build $(ECO_OWN)/scan_shift/pse_partition

scan-shift-top-eco:
	$(PYTHON) scripts/scan_shift_sim.py $(BUILD)/pse_eco/6_final.odb pse --chains $(BUILD)/pse/scan_chains.txt \
	  --block $(BUILD)/pse_partition_eco/6_final.odb --block-chains $(BUILD)/pse_partition/scan_chains.txt \
	  --build $(ECO_OWN)/scan_shift/pse

slvt-partition-eco:
	$(PYTHON) scripts/slvt_share.py $(BUILD)/pse_partition_eco/6_final.odb

slvt-top-eco:
	$(PYTHON) scripts/slvt_share.py $(BUILD)/pse_eco/6_final.odb

flat-timing-eco:
	FLAT_KIT=$(BUILD)/kit_update/kit.tcl scripts/flat_timing.sh $(BUILD)/signoff/pse_eco $(BUILD)/signoff/pse_partition_eco \
	  $(ECO_OWN)/flat_timing

ir-sum-eco:
	$(PYTHON) scripts/ir_flat_sum.py --eco --partition $(BUILD)/signoff/pse_partition_eco/report.json \
	  --top $(BUILD)/signoff/pse_eco/report.json
