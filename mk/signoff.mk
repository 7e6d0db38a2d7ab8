# Full sign-off: make signoff
# Every level is rebuilt to GDS, signoff runs at the partition and then at the top (whose levels
# check reads the partition's run), and the project's own checks follow. Each runs even when an
# earlier one fails, and the target fails if any did.

SIGNOFF_CORES ?= 8
OWN := $(BUILD)/own_checks

.PHONY: signoff signoff-partition signoff-top own-checks check-floorplan-partition check-floorplan-top \
	scan-shift-partition scan-shift-top four-state clocks-partition clocks-top slvt-partition slvt-top \
	flat-timing ir-sum signoff-partition-eco signoff-top-eco

signoff:
	$(MAKE) --no-print-directory gds-partition views-partition gds-top
	status=0; \
	$(MAKE) --no-print-directory signoff-partition || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory kit-eco || status=1; \
	$(MAKE) --no-print-directory signoff-partition-eco || status=1; \
	$(MAKE) --no-print-directory signoff-top-eco || status=1; \
	$(MAKE) --no-print-directory banned-cells || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

signoff-partition:
	signoff run signoff/pse_partition.toml -j $(SIGNOFF_CORES)

signoff-top:
	signoff run signoff/pse.toml -j $(SIGNOFF_CORES)

# the kit-update ECO of each level, against the updated kit
signoff-partition-eco:
	signoff run signoff/pse_partition_eco.toml -j $(SIGNOFF_CORES)

signoff-top-eco:
	signoff run signoff/pse_eco.toml -j $(SIGNOFF_CORES)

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
