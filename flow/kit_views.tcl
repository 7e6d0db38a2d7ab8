# Abstract and timing view of the partition after the kit ECO, one corner to a session
source flow/lib/flow.tcl
source flow/lib/views.tcl
source $::env(FLOW_KIT)

set corner $::env(FLOW_VIEW_CORNER)
read_lef $kit_tech_lef
foreach lef [concat $kit_sc_lefs $macro_lefs] {
  read_lef $lef
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners $corner
set loaded_corners $corner
foreach lib [set kit_libs_$corner] {
  read_liberty -corner $corner $lib
}
suppress_message STA 1140
foreach {lib_slow lib_fast} $macro_libs {
  read_liberty -corner $corner [expr {$corner eq "fast" ? $lib_fast : $lib_slow}]
}
unsuppress_message STA 1140
read_db $build/6_final.odb

file mkdir $build/views
read_constraints [view_constraints $sdc_func $build/views]
source $kit_set_rc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

write_timing_view $build/views $corner \
  "flow/kit_views.tcl from $build/6_final.odb at the $corner corner of the updated kit"

if {$corner eq "slow"} {
  write_abstract_view $build/views "flow/kit_views.tcl from $build/6_final.odb"
}
