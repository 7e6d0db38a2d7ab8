# Abstract and timing view of the partition, one corner to a session
source flow/lib/flow.tcl
source flow/lib/views.tcl

set corner $::env(FLOW_VIEW_CORNER)
set stage $::env(FLOW_VIEW_STAGE)
set routed [expr {$stage eq "6_final"}]
read_views $corner
read_db $build/$stage.odb

file mkdir $build/views
if {$routed} {
  set ::clock_tree_built 1
}
read_constraints [view_constraints $sdc_func $build/views]
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
} else {
  estimate_parasitics -placement
}

# Before the tree the clock tree paths describe a bare clock net, and the top would subtract
# them from the output arcs under ideal clocks, so they are dropped.
write_timing_view $build/views $corner "flow/views.tcl from $build/$stage.odb at the $corner corner" \
  [expr {!$routed}]

if {$corner eq "slow"} {
  write_abstract_view $build/views "flow/views.tcl from $build/$stage.odb"
}
