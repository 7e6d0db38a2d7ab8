# Abstract and timing view of a routed level for hand-off, one corner to a session
source flow/lib/flow.tcl
source flow/lib/views.tcl

set corner $::env(FLOW_VIEW_CORNER)
set views $::env(FLOW_VIEW_DIR)
file mkdir $views

# Cells of this corner
# An ECO level is read with the updated kit's files (FLOW_KIT), as its ECO was made.
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set cell_libs [kit_liberty $kit_corner $vt_repair]
if {[info exists ::env(FLOW_KIT)] && $::env(FLOW_KIT) ne ""} {
  source $::env(FLOW_KIT)
  set tech_lef $kit_tech_lef
  set cell_lefs $kit_sc_lefs
  set cell_libs [set kit_libs_$corner]
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# Macros of this corner
# The flow's own reader serves the typical corner from the slow macro views, which would give the
# top's typical view the partition's slow delays. Here the partition comes from its views folder
# at the session's corner, and the SRAMs from their typical view, the only one the kit has.
if {[info exists block_views]} {
  if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
    set block_views $::env(FLOW_BLOCK_VIEWS)
  }
  set macro_lefs {}
  set macro_libs {}
  foreach macro $macro_names {
    lappend macro_lefs $block_views/$macro.lef
    lappend macro_libs $block_views/${macro}_$corner.lib
  }
} else {
  set macro_libs [lsort -unique $macro_libs]
}
foreach lef $macro_lefs {
  read_lef $lef
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -corner $corner $lib
}

read_db $build/6_final.odb

read_constraints [view_constraints $sdc_func $views]
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

write_timing_view $views $corner "flow/handoff_views.tcl from $build/6_final.odb at the $corner corner"

if {$corner eq "slow"} {
  write_abstract_view $views "flow/handoff_views.tcl from $build/6_final.odb"
}
