# Electrical repair on the routed database's own extraction: slew and capacitance
#
# The post-route repair fixes slew on the routed wires and then routes every net again along its
# guides, so a few long nets come out over the limit. In the twelfth pass's top, 7 pins read up to
# 0.351 ns at SS (at most 0.320) on the final extraction, the pass-through's west-stage wires and a
# crossbar register's 6-load net among them. This stage repairs them with every other cell locked
# and routes only the changed nets again, as the Vt-swap stage does.
source flow/lib/flow.tcl
source flow/lib/eco.tcl

set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_4_vt"}]
set to [expr {[info exists ::env(FLOW_TO)] ? $::env(FLOW_TO) : "5_5_drv"}]
set ::clock_tree_built 1

# Extraction in a session of its own (see the post-route repair stage)
set handle [open $build/${to}_extract.tcl w]
puts $handle [join [list \
  "# Written by flow/drv_eco.tcl: extraction of $from in a session of its own" \
  [list read_db $build/$from.odb] \
  "define_process_corner -ext_model_index 0 X" \
  [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules] \
  [list write_spef $build/${from}_extracted.spef]] "\n"]
close $handle
exec openroad -no_init -exit $build/${to}_extract.tcl >@ stdout 2>@ stderr

open_stage $from
estimate_parasitics -placement
foreach corner $loaded_corners {
  read_spef -corner $corner $build/${from}_extracted.spef
}
report_stage ${from}_extracted
report_check_types -max_slew -max_capacitance -violators -digits 3

set before [net_signatures footprints]
set_routing_adjustments [dict get {pse_partition 0.10 pse 0.25} $level]
global_route -start_incremental

set block [ord::get_db_block]
set frozen {}
set frozen_masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen [$inst getName]
    dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# A smaller margin than before routing, since only the changed nets' wires are new
set design_args {-slew_margin 5 -cap_margin 5}
if {[info exists max_wire_length]} {
  lappend design_args -max_wire_length $max_wire_length
}
with_synchronizers_released {
  repair_design {*}$design_args
}

foreach name $frozen {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [dict get $frozen_masters $name]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach name $frozen {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Changed nets only lose their wires
set after [net_signatures footprints]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
global_route -end_incremental
detailed_route -output_drc $build/$to.drc.rpt -droute_end_iter 64 -verbose 0
set violations [detailed_route_num_drvs]

connect_supplies
check_supplies
check_synchronizers
check_constraints
save_stage $to
report_stage $to [list "drv_changed_nets $changed" "router_violations $violations"]
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -fields {slew cap fanout}
