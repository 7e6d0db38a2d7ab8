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
  [list extract_parasitics -ext_model_file [stage_rcx_rules]] \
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
set frozen_masters [lock_placed_cells]

# A smaller margin than before routing, since only the changed nets' wires are new
set design_args {-slew_margin 5 -cap_margin 5}
if {[info exists max_wire_length]} {
  lappend design_args -max_wire_length $max_wire_length
}
with_synchronizers_released {
  repair_design {*}$design_args
}

# Drivers still over the limit
# repair_design reported place19617's net repaired and left it at 0.334 ns (a BUFx3 driving two
# partition pins 199 um apart, in the twelfth pass), so the driver of each pin still over the limit
# takes the next larger cell of its kind, three rounds at most.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc larger_master {master} {
  global dont_use_cells
  if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> kind drive - suffix]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${kind}x(\[0-9\]+)f?${suffix}\$" $name -> size] || $size <= $drive} {
        continue
      }
      set barred [is_banned $name]
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && ($best eq "" || $size < $best_drive)} {
        set best $candidate
        set best_drive $size
      }
    }
  }
  return $best
}
set sized 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach pin [slew_violators] {
    set slash [string last / $pin]
    set inst_name [string map {[ {\[} ] {\]}} [string range $pin 0 [expr {$slash - 1}]]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 36 "slew violator $pin not found in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name driver} $drivers {
    set larger [larger_master [$driver getMaster]]
    if {$larger eq ""} {
      puts "round $round: $name ([[$driver getMaster] getName]) has no larger cell"
      continue
    }
    puts "round $round: $name [[$driver getMaster] getName] -> [$larger getName]"
    $driver swapMaster $larger
    incr sized
  }
}
puts "drivers sized up: $sized"

release_resized_cells $frozen_masters
detailed_placement
unlock_cells [dict keys $frozen_masters]
check_placement -verbose

# Changed nets only lose their wires
set changed [destroy_changed_wires $before]
global_route -end_incremental
detailed_route -output_drc $build/$to.drc.rpt -droute_end_iter 64 -verbose 0
set violations [detailed_route_num_drvs]

connect_supplies
check_supplies
check_synchronizers
check_constraints
save_stage $to
report_check_types -max_slew -max_capacitance -violators -digits 3
report_stage $to [list "drivers_sized $sized" "drv_changed_nets $changed" "router_violations $violations"]
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -fields {slew cap fanout}
