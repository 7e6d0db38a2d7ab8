# Extraction of the database with the banned cells swapped, with the kit's rules
source $::env(FLOW_KIT)
set build $::env(FLOW_BUILD)

read_db $build/kit_swapped.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build/6_final_kit.spef
