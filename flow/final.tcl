# Final stage: fill, the final database and its DEF, netlist and extracted timing
source flow/lib/flow.tcl

set ::clock_tree_built 1
open_stage $::env(FLOW_FROM)

# Every row is filled, since the deck reads an empty site as a well gap
filler_placement [stage_fill_cells]
check_placement -verbose
connect_supplies
check_supplies

# The database and DEF are written before extraction, which drops the router's patches
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extracted timing, the SPEF read for each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [stage_rcx_rules]
write_spef $build/6_final.spef
foreach corner $::loaded_corners {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
report_clock_skew
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -fields {slew cap fanout}
