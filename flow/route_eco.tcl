# Post-route repair on the routed database's extracted parasitics
#
# Each repair before routing ended at zero slack on global-route parasitics that detailed routing
# did not keep (the long read-data wires took other detours). This stage reads the routed wires
# themselves, repairs with the routed cells locked, and routes the whole partition again.
source flow/lib/flow.tcl
source flow/lib/repair.tcl
source flow/lib/eco.tcl

set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_2_route"}]
set to [expr {[info exists ::env(FLOW_TO)] ? $::env(FLOW_TO) : "5_3_eco"}]
set ::clock_tree_built 1
open_stage $from

# Nets that repair creates or changes fall back to placement estimates; the rest read the
# extracted SPEF, one corner at a time.
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {name} {
  global build platform_dir
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner $::loaded_corners {
    read_spef -corner $corner $build/$name.spef
  }
}
read_routed_parasitics ${from}_extracted
report_stage ${from}_extracted

# The wires go once extracted, before repair. On a routed design repair_timing builds its buffer
# trees from global routes, and the stored guides miss a pin on a quarter of the nets here
# (RSZ-0074); without wires it uses Steiner trees, as before routing. The detailed router could not
# reuse the wires anyway: it reads them back with breaks (checkConnectivity on 5,074 nets, then a
# crash).
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# A fresh global route with the route stage's settings, which repair's changes then update
set route_adjustment [dict get {pse_partition 0.10 pse 0.25} $level]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 30 -congestion_report_file $build/$to.congestion.rpt
set before [net_signatures]
global_route -start_incremental

set frozen {}
set frozen_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
    dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# The repair stages' sequence, on the routed parasitics, with margins for the routing that follows.
# Every wire is routed again after repair, and in the eighth pass that moved the partition's worst
# setup slack from +0.2 ps to -22.5 ps and its worst hold slack from +15.0 ps to -15.1 ps, both at
# the SRAMs' inputs. Setup repair therefore aims 20 ps high and hold repair 15 ps higher than
# before routing.
set hold_margin [expr {$hold_margin + 15}]
rename repair_timing repair_timing_unmargined
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -setup_margin 20
  }
  repair_timing_unmargined {*}$args
}
repair_sequence

# Only new and resized cells move
foreach inst $frozen {
  if {[[$inst getMaster] getName] ne [dict get $frozen_masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $frozen {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets whose pins, cells or places changed
set after [net_signatures]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
puts "eco_changed_nets $changed"

global_route -end_incremental
detailed_route -output_drc $build/$to.drc.rpt -droute_end_iter 64 -verbose 0
set violations [detailed_route_num_drvs]

connect_supplies
check_supplies
check_synchronizers
check_constraints
save_stage $to
estimate_parasitics -placement
read_routed_parasitics $to
report_stage $to [list "router_violations $violations" "eco_changed_nets $changed"]
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -fields {slew cap fanout}
