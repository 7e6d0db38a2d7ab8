# Clock tree stage: tree, propagated clocks, setup and hold repair
source flow/lib/flow.tcl
source flow/lib/repair.tcl

open_stage 5_place
estimate_parasitics -placement

# Scan enable and test mode
# Both are constant under every SDC, so the resizer leaves their nets alone (3,030 SE pins on one
# wire in the partition). They are buffered with the case analysis lifted for the moment.
unset_case_analysis [get_ports {scan_en test_mode}]
with_synchronizers_released repair_design
read_constraints $sdc_func

source flow/$level/clock.tcl

# Port budgets count from the mean clock arrival, so the SDC is read again once the tree exists
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
with_block_setup_uncertainty {
  with_synchronizers_released {
    repair_timing -setup -repair_tns 100
  }
}

# Hold in both modes
# The mission SDC holds scan_en low, which hides every chain hop, so hold is repaired under the
# shift SDC first and then under the mission one.
foreach sdc [list $sdc_shift $sdc_func] {
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  with_synchronizers_released {
    repair_hold
  }
}
detailed_placement
check_placement -verbose

connect_supplies
check_supplies
check_synchronizers
estimate_parasitics -placement
check_constraints
save_stage 5_1_cts
report_stage 5_1_cts
report_clock_skew
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -fields {slew cap fanout}
