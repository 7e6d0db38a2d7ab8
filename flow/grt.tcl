# Global routing stage: routes the clock-built database and writes its parasitics for repair
source flow/lib/flow.tcl

set ::clock_tree_built 1
open_stage 5_1_cts

# These routes only give repair its parasitics; the route stage routes afresh and must be free of
# overflow. A few overflowed edges here (two of one track each at the partition's clock pin) are
# let through.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations 30 -congestion_report_file $build/5_2_grt.congestion.rpt \
  -allow_congestion
estimate_parasitics -global_routing -spef_file $build/5_2_grt.spef

save_stage 5_2_grt
report_stage 5_2_grt
