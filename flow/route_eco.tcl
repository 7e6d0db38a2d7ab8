# Post-route repair on the routed database's extracted parasitics
#
# Each repair before routing ended at zero slack on global-route parasitics that detailed routing
# did not keep (the long read-data wires took other detours). This stage reads the routed wires
# themselves and repairs with the routed cells locked. The global router takes the routed wires as
# its usage and routes again only the nets that repair changed; every other net, the clock's
# included, is routed again along its old route. An earlier form of this stage ran a fresh global
# route of every net, which moved the worst slack by 23 to 57 ps of setup and 15 to 30 ps of hold
# (design review C-27); the kit-update ECO, which routes as here, moved it by 2.4 ps.
source flow/lib/flow.tcl
source flow/lib/repair.tcl
source flow/lib/eco.tcl

set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_2_route"}]
set to [expr {[info exists ::env(FLOW_TO)] ? $::env(FLOW_TO) : "5_3_eco"}]
set ::clock_tree_built 1

# The routed database is extracted in a session of its own, so that this one keeps its wires as
# routed: extraction reorders the wires and leaves zero-length pieces in them, on which the
# detailed router later stops (as found in the kit-update ECO).
set handle [open $build/${to}_extract.tcl w]
puts $handle [join [list \
  "# Written by flow/route_eco.tcl: extraction of $from in a session of its own" \
  [list read_db $build/$from.odb] \
  "define_process_corner -ext_model_index 0 X" \
  [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules] \
  [list write_spef $build/${from}_extracted.spef]] "\n"]
close $handle
exec openroad -no_init -exit $build/${to}_extract.tcl >@ stdout 2>@ stderr

# Nets that repair creates or changes are estimated from placement; every other net reads the
# extracted SPEF, one corner at a time. In the partition the estimate takes the resistance and
# capacitance of M2, the lowest and most resistive signal layer, where the router takes most short
# nets in its dense logic: on the platform's average (32 ohm/um) the partition's worst path of the
# eighth pass, through the conflict buffer's 39-load select net (164 um routed, 98 um of it on
# M3 and 39 um on M2), read +61.9 ps, against -26.1 ps on its routed wires (design review C-27).
# The top's nets run long on the upper layers and keep the platform's average. Each read of the
# constraints sources the platform's RC, so the estimate follows it each time.
set estimate_layer [dict get {pse_partition M2 pse {}} $level]
rename read_constraints read_flow_constraints
proc read_constraints {sdc} {
  read_flow_constraints $sdc
  if {$::estimate_layer ne ""} {
    set_wire_rc -signal -layer $::estimate_layer
  }
}
open_stage $from
estimate_parasitics -placement
foreach corner $loaded_corners {
  read_spef -corner $corner $build/${from}_extracted.spef
}
report_stage ${from}_extracted

# A net whose pins, cells or places differ after repair loses its wires before the global router
# takes the changes. Vt flavours share a footprint, so a Vt swap leaves a net as it was.
set before [net_signatures footprints]
set route_adjustment [dict get {pse_partition 0.10 pse 0.25} $level]
set_routing_adjustments $route_adjustment
global_route -start_incremental

set block [ord::get_db_block]
set frozen_masters [lock_placed_cells]

# The repair stages' sequence, on the routed parasitics. Setup repair aims high for the changed
# nets' estimates; hold keeps the level's margin, since the old routes are kept. At the top the
# stage of the ninth pass read +10.2 ps after repair at a margin of 10 ps and -16.8 ps once routed
# again, on the platform's average RC, so the top aims 30 ps high.
set setup_margin [dict get {pse_partition 10 pse 30} $level]
rename repair_timing repair_timing_unmargined
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -setup_margin $::setup_margin
  }
  repair_timing_unmargined {*}$args
}
repair_sequence

# Only new and resized cells move
release_resized_cells $frozen_masters
detailed_placement
unlock_cells [dict keys $frozen_masters]
check_placement -verbose

# Nets whose pins, cells or places changed lose their wires and are routed again
set changed [destroy_changed_wires $before]
puts "eco_changed_nets $changed"
global_route -end_incremental

# With the untouched nets' wires kept, the router found no access point on a pin beside the new
# cells (DRT-1231) at both levels in the kit-update ECO, so every net is routed again along its
# global route, which for an untouched net follows its old wires.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $build/$to.drc.rpt -droute_end_iter 64 -verbose 0
set violations [detailed_route_num_drvs]

connect_supplies
check_supplies
check_synchronizers
check_constraints
save_stage $to
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$to.spef
foreach corner $loaded_corners {
  read_spef -corner $corner $build/$to.spef
}
report_stage $to [list "router_violations $violations" "eco_changed_nets $changed"]
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -fields {slew cap fanout}
