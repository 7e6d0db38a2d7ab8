# Kit update ECO on a level's final database

source flow/lib/repair.tcl
source flow/lib/eco.tcl
source $::env(FLOW_KIT)

# A level with stages after this one names its own database (FLOW_TO)
set to [expr {[info exists ::env(FLOW_TO)] ? $::env(FLOW_TO) : "6_final"}]

proc elapsed {step} {
  set now [clock seconds]
  puts [format "eco_step %s %d s" $step [expr {$now - $::step_start}]]
  set ::step_start $now
}
set step_start [clock seconds]

# The kit's technology, cells and Liberty, with the banned cells left out of the Liberty
read_lef $kit_tech_lef
foreach lef [concat $kit_sc_lefs $macro_lefs] {
  read_lef $lef
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
set loaded_corners {slow fast}
foreach corner $loaded_corners {
  foreach lib [set kit_libs_$corner] {
    read_liberty -corner $corner $lib
  }
}
suppress_message STA 1140
foreach {lib_slow lib_fast} $macro_libs {
  read_liberty -corner slow $lib_slow
  read_liberty -corner fast $lib_fast
}
unsuppress_message STA 1140

# Banned instances by master
proc banned_counts {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_banned $master]} {
      dict incr counts $master
    }
  }
  return $counts
}

proc count_lines {prefix counts} {
  set lines {}
  foreach master [lsort [dict keys $counts]] {
    lappend lines [format "%s %s %d" $prefix $master [dict get $counts $master]]
  }
  if {[llength $lines] == 0} {
    lappend lines "$prefix none 0"
  }
  return $lines
}

# The banned cells are swapped in a database of their own, outside the timing engine: its
# callback on a master swap crashes when the old master has no Liberty, as every banned cell now
# has none.
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(FLOW_FROZEN_DB)
set frozen_block [[$frozen_db getChip] getBlock]

# The frozen instances, fill included: masters, places and orientations
set frozen [dict create]
foreach inst [$frozen_block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getType]]
}

set banned_before [banned_counts $frozen_block]
puts [join [count_lines banned_before $banned_before] "\n"]

# Each banned cell takes the first Vt twin that has the same footprint, is allowed and has timing
# at both corners: LVT first, since flops stay in LVT.
set swaps [dict create]
set unswapped 0
foreach inst [$frozen_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![is_banned $name]} {
    continue
  }
  set done 0
  foreach vt {L R} {
    set twin_name [regsub {_SL$} $name _$vt]
    set twin [$frozen_db findMaster $twin_name]
    if {$twin_name eq $name || $twin eq "NULL" || [is_banned $twin_name]
        || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
        || [llength [get_lib_cells -quiet */$twin_name]] < [llength $loaded_corners]} {
      continue
    }
    if {[$inst swapMaster $twin]} {
      dict incr swaps "$name -> $twin_name"
      set done 1
      break
    }
  }
  if {!$done} {
    puts "no allowed twin for [$inst getName] ($name)"
    incr unswapped
  }
}
foreach swap [lsort [dict keys $swaps]] {
  puts [format "swapped %s %d" $swap [dict get $swaps $swap]]
}
if {$unswapped > 0} {
  utl::error FLW 21 "$unswapped banned instances have no allowed twin"
}
odb::write_db $frozen_db $build/kit_swapped.odb
odb::dbDatabase_destroy $frozen_db
elapsed swap

# Extraction reorders the routed wires and leaves zero-length pieces in them, on which the detailed
# router later stops (pin not visited, then a crash). The swapped database is extracted in a session
# of its own, so that this one keeps the wires as routed.
exec openroad -no_init -exit flow/kit_extract.tcl >@ stdout 2>@ stderr
elapsed extract
read_db $build/kit_swapped.odb
file delete $build/kit_swapped.odb
puts [join [count_lines banned_after_swap [banned_counts [ord::get_db_block]]] "\n"]

# Every read of the constraints sources the kit's RC after the platform's (flow/lib/flow.tcl). Its
# set_layer_rc also writes the layers' capacitance into the database's technology, which the
# written database then keeps. Changed nets are estimated as in the post-route repair stage
# (flow/route_eco.tcl): on M2 in the partition, where a level names a layer.
rename read_constraints read_kit_constraints
proc read_constraints {sdc} {
  read_kit_constraints $sdc
  if {[info exists ::estimate_layer] && $::estimate_layer ne ""} {
    set_wire_rc -signal -layer $::estimate_layer
  }
}

set tech [ord::get_db_tech]
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
foreach layer $routing_layers {
  dict set frozen_capacitance $layer [[$tech findLayer $layer] getCapacitance]
}
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set_dont_use [stage_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Layer capacitance in the database: M2 to M5 must read 8% above the frozen values
set capacitance_lines {}
foreach layer $routing_layers {
  set old [dict get $frozen_capacitance $layer]
  set new [[$tech findLayer $layer] getCapacitance]
  set ratio [expr {$new / $old}]
  set wanted [expr {$layer in {M2 M3 M4 M5} ? 1.08 : 1.0}]
  lappend capacitance_lines [format "capacitance_%s_pf_per_um2 %.6f %.6f x%.4f" $layer $old $new $ratio]
  if {abs($ratio - $wanted) > 1e-3} {
    utl::error FLW 20 "$layer capacitance in the database is x$ratio of the frozen value, not x$wanted"
  }
}
puts [join $capacitance_lines "\n"]
elapsed constraints

remove_fillers

# Setup and hold at both corners in both modes, ending in the functional mode
proc timing_lines {label} {
  global sdc_func sdc_shift
  set lines {}
  foreach {mode sdc} [list shift $sdc_shift func $sdc_func] {
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    foreach corner $::loaded_corners {
      lappend lines [format "%s_%s_%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
        $label $mode $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
  }

  # The kit's cost lands on the butterfly's multiplier, so its registers get a line of their own
  set multiplier [get_pins -quiet {u_butterfly.multiplier.*/D}]
  if {[llength $multiplier] > 0} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -corner slow -to $multiplier] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lappend lines [format "%s_func_slow multiplier_setup_wns_ps %.1f" $label $worst]
  }
  puts [join $lines "\n"]
  return $lines
}

# Nets that repair creates or changes fall back to placement estimates; the rest read the
# extraction, one corner at a time.
estimate_parasitics -placement
foreach corner $loaded_corners {
  read_spef -corner $corner $build/6_final_kit.spef
}
set timing_before [timing_lines kit_before_repair]
elapsed timing

# A net whose pins, cells or places differ after repair loses its wires before the global router
# takes the changes. Vt flavours share a footprint, so a Vt swap leaves a net as it was.
set before [net_signatures footprints]

# The global router takes the routed nets' wires as its usage and reroutes only the nets that
# repair touches
set_routing_adjustments $route_adjustment
global_route -start_incremental

# Repair may remove a locked buffer, so the locked cells are kept by name
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Setup repair aims high, as in the post-route repair stage (10 ps unless the level sets more). On
# the ninth pass's partition this ECO's repair without it read its paths met after a few Vt swaps,
# whose neighbours' nets then fall back to estimates, and the routed result read -7.9 ps.
if {![info exists setup_margin]} {
  set setup_margin 10
}
rename repair_timing repair_timing_unmargined
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -setup_margin $::setup_margin
  }
  repair_timing_unmargined {*}$args
}
repair_sequence
elapsed repair

# A resized frozen cell keeps its place unless its new width runs into a locked cell or past the
# core, and only then goes to the legalizer with the new cells.
set core [$block getCoreArea]
set rows [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $box
  } else {
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set released 0
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] eq [lindex [dict get $frozen $name] 0]} {
    continue
  }
  set box [$inst getBBox]
  set clash [expr {[$box xMax] > [$core xMax]}]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry left right other
    if {$other ne $inst && $left < [$box xMax] && [$box xMin] < $right} {
      set clash 1
      break
    }
  }
  foreach macro $macros {
    if {[$macro xMin] < [$box xMax] && [$box xMin] < [$macro xMax] &&
        [$macro yMin] < [$box yMax] && [$box yMin] < [$macro yMax]} {
      set clash 1
    }
  }
  if {$clash} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "resized_frozen_released $released"
detailed_placement
unlock_cells $locked
check_placement -verbose
elapsed place

set changed [destroy_changed_wires $before]
puts "eco_changed_nets $changed"
global_route -end_incremental
elapsed global_route

# Untouched nets keep their routed wires, and so their frozen timing, where the level allows it
if {$reroute_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
detailed_route -output_drc $build/$to.drc.rpt -droute_end_iter 64 -verbose 0
set violations [detailed_route_num_drvs]
elapsed detailed_route

# Fill, supplies and the checks of the final stage. A level whose Vt-swap and electrical stages
# follow leaves the fill to its final stage, since the electrical stage places new buffers.
if {$to eq "6_final"} {
  filler_placement [stage_fill_cells]
  check_placement -verbose
}
connect_supplies
check_supplies
check_synchronizers
check_constraints

set banned_after [banned_counts $block]
puts [join [count_lines banned_after $banned_after] "\n"]
if {[dict size $banned_after] > 0} {
  utl::error FLW 22 "[dict size $banned_after] banned masters are still in the netlist"
}

# Frozen instances moved, removed or resized, with and without fill
set moved 0
set removed 0
set resized 0
set logic 0
set logic_moved 0
set logic_removed 0
dict for {name record} $frozen {
  lassign $record master location orient type
  set is_fill [expr {$type eq "CORE_SPACER"}]
  if {!$is_fill} {
    incr logic
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    incr logic_removed [expr {!$is_fill}]
    continue
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    incr logic_moved [expr {!$is_fill}]
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set total [dict size $frozen]
set frozen_lines [list \
  [format "frozen_instances %d moved %d removed %d resized %d unmoved_pct %.2f" $total $moved $removed $resized \
    [expr {100.0 * ($total - $moved - $removed) / $total}]] \
  [format "frozen_cells_without_fill %d moved %d removed %d unmoved_pct %.2f" $logic $logic_moved $logic_removed \
    [expr {100.0 * ($logic - $logic_moved - $logic_removed) / $logic}]]]
puts [join $frozen_lines "\n"]
elapsed fill

# The database and DEF are written before extraction, which drops the router's patches
save_stage $to
if {$to eq "6_final"} {
  write_def $build/6_final.def
  write_verilog $build/6_final.v
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build/$to.spef
foreach corner $loaded_corners {
  read_spef -corner $corner $build/$to.spef
}
set timing_after [timing_lines kit_after_repair]
elapsed final_extract

report_stage $to [concat $capacitance_lines [count_lines banned_before $banned_before] \
  [count_lines banned_after $banned_after] $frozen_lines [list "router_violations $violations" \
  "eco_changed_nets $changed" "resized_frozen_released $released"] $timing_before $timing_after]
report_clock_skew
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -fields {slew cap fanout}
