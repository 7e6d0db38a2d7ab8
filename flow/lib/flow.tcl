# Procedures shared by the OpenROAD stages

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set sdc_dir $::env(FLOW_SDC)
set rtl $::env(FLOW_RTL)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
set_thread_count $::env(NUM_THREADS)

# The kit-update ECO's stages read the updated kit: its LEFs, its Liberty without the banned cells
# and its RC
if {[info exists ::env(FLOW_KIT)]} {
  source $::env(FLOW_KIT)
}

proc read_views {{corners {slow fast}}} {
  global tech_lef cell_lefs macro_lefs vt_repair macro_libs
  set kit [info exists ::kit_tech_lef]
  read_lef [expr {$kit ? $::kit_tech_lef : $tech_lef}]
  foreach lef [concat [expr {$kit ? $::kit_sc_lefs : $cell_lefs}] $macro_lefs] {
    read_lef $lef
  }

  # Cell libraries go first, so that the SDC is read in their units (ps)
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  define_corners {*}$corners
  set ::loaded_corners $corners
  set kit_corner {slow SS fast FF typical TT}
  foreach corner $corners {
    set libs [expr {$kit ? [set ::kit_libs_$corner] : [kit_liberty [dict get $kit_corner $corner] $vt_repair]}]
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }

  # A macro with a typical view only is read once for each corner, which STA-1140 reports
  suppress_message STA 1140
  foreach {lib_slow lib_fast} $macro_libs {
    foreach corner $corners {
      read_liberty -corner $corner [expr {$corner eq "fast" ? $lib_fast : $lib_slow}]
    }
  }
  unsuppress_message STA 1140
}

# Any warning while reading the SDC stops the flow, so that a name that matches nothing
# can't pass unseen.
proc read_constraints {sdc} {
  global upper_layer_rc
  tee -quiet -variable sdc_log "read_sdc $sdc"
  puts $sdc_log
  set misses [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $sdc_log]
  if {$misses > 0} {
    utl::error FLW 1 "$sdc: $misses warnings while reading the constraints"
  }

  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # The platform's script sets the clock wire estimate too, which undid the level's own setting
  # whenever a stage read its constraints after the tree
  global clock_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
  foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  # A level may bound the fanout of the nets that repair_design buffers (flow only, not in the SDC)
  global max_fanout
  if {[info exists max_fanout]} {
    set_max_fanout $max_fanout [current_design]
  }
  set srams [get_lib_cells -quiet */fakeram_*]
  if {[llength $srams] > 0} {
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late 1.10 $srams
  }

  # The updated kit's RC follows the platform's, and its clock wire estimate gives way to the level's
  if {[info exists ::kit_set_rc]} {
    source $::kit_set_rc
    set_wire_rc -clock -layer $clock_wire_layer
  }
}

proc open_stage {stage} {
  global build sdc_func dont_use_cells signal_layers clock_layers
  read_views
  read_db $build/$stage.odb
  read_constraints $sdc_func
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use [stage_dont_use]
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc is_banned {master} {
  if {[info exists ::kit_banned]} {
    foreach pattern $::kit_banned {
      if {[string match $pattern $master]} {
        return 1
      }
    }
  }
  return 0
}

proc stage_rcx_rules {} {
  return [expr {[info exists ::kit_rcx_rules] ? $::kit_rcx_rules : "$::platform_dir/rcx_patterns.rules"}]
}

proc stage_fill_cells {} {
  set fill {}
  foreach cell $::fill_cells {
    if {![is_banned $cell]} {
      lappend fill $cell
    }
  }
  return $fill
}

# The kit's own list bars the LVT scan flops that this flow keeps, so the banned cells join the
# flow's list instead. Names that the kit's Liberty no longer has would only warn.
proc stage_dont_use {} {
  global dont_use_cells
  if {![info exists ::kit_banned]} {
    return $dont_use_cells
  }
  set patterns {}
  foreach pattern [concat $dont_use_cells $::kit_banned] {
    if {[get_lib_cells -quiet */$pattern] ne ""} {
      lappend patterns $pattern
    }
  }
  return $patterns
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# Unconstrained endpoints, unclocked registers, registers with several clocks, loops and
# generated clocks without a path from their master stop the flow. An input bounded only by
# set_max_delay (part_id) has no input delay, and its endpoints count as unconstrained to
# check_setup although the bound times them, so an endpoint with a timed path is let through.
proc check_constraints {} {
  set failures 0
  foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    set objects [lrange $error 1 end]
    if {[string match *unconstrained* [lindex $error 0]]} {
      set untimed {}
      foreach name $objects {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          set pin [get_ports $name]
        }
        if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
          lappend untimed $name
        }
      }
      set objects $untimed
      if {[llength $objects] == 0} {
        continue
      }
    }
    puts "[lindex $error 0] ([llength $objects] without a timed path)"
    foreach object [lrange $objects 0 9] {
      puts "  $object"
    }
    incr failures
  }
  if {$failures > 0} {
    utl::error FLW 2 "check_setup found $failures kinds of unconstrained paths"
  }
}

# Macros must lie inside the core, on the site grid, fixed and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set errors 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr errors
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "macro $name is off the manufacturing grid"
      incr errors
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macros $name and $other_name overlap"
        incr errors
      }
    }
    lappend boxes [list $name $box]
  }
  if {$errors > 0} {
    utl::error FLW 3 "$errors illegal macro placements"
  }
}

# Some commands trip over dont_touch instances (the synchronizer flops): global_connect leaves
# their supplies open, buffer_ports their reset inputs bare, and the resizer stops when it
# buffers a net into one. They are released for the moment the command takes, and
# check_synchronizers then finds any that changed.
proc with_synchronizers_released {script} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  uplevel 1 $script
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

proc connect_supplies {} {
  with_synchronizers_released global_connect
}

# Synchronizer flops must still be the plain LVT flops that synthesis gave them
proc check_synchronizers {} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![string match DFFHQNx*_ASAP7_75t_L [[$inst getMaster] getName]]} {
      puts "synchronizer [$inst getName] became [[$inst getMaster] getName]"
      incr changed
    }
  }
  if {$changed > 0} {
    utl::error FLW 5 "$changed synchronizer flops were changed"
  }
}

# Every supply pin of every instance must be on a net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 20} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 4 "$open unconnected supply pins"
  }
}

# Short stage report: size, utilization, timing and any extra lines
proc report_stage {stage {extra {}}} {
  global build
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isCore]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set lines {}
  lappend lines [format "stage %s" $stage]
  lappend lines [format "core %.1f x %.1f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  lappend lines [format "cells %d" $cells]
  lappend lines [format "cell_area_um2 %.1f" $cell_area]
  lappend lines [format "macro_area_um2 %.1f" $macro_area]
  lappend lines [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  lappend lines [format "slvt_pct %.1f" [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0}]]
  if {[llength [all_clocks]] > 0 && $::loaded_corners eq {slow fast}} {
    lappend lines [format "setup_wns_slow_ps %.1f" [sta::worst_slack -max -corner slow]]
    lappend lines [format "setup_tns_slow_ps %.1f" [sta::total_negative_slack -max -corner slow]]
    lappend lines [format "hold_wns_fast_ps %.1f" [sta::worst_slack -min -corner fast]]
    lappend lines [format "hold_tns_fast_ps %.1f" [sta::total_negative_slack -min -corner fast]]
  }
  set lines [concat $lines $extra]
  set handle [open $build/$stage.rpt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# Ports matching the patterns, in dictionary order of their names, so that bus bits run in order
proc ports_by_name {patterns} {
  set named {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend named [list [get_full_name $port] $port]
    }
  }
  set ports {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend ports [lindex $entry 1]
  }
  return $ports
}

# Pins of one group in a row along an edge, centred on a point, every few tracks, in the order given
proc place_pin_row {ports layer edge centre {tracks 2}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set routing [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $routing]
  set width [expr {[$routing getWidth] / double($dbu)}]
  if {$edge eq "north" || $edge eq "south"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set pitch [expr {([lindex $positions 1] - [lindex $positions 0]) / double($dbu)}]
  set start [expr {$centre - ([llength $ports] - 1) * $tracks * $pitch / 2}]
  set index 0
  while {[lindex $positions $index] < $start * $dbu} {
    incr index
  }
  foreach port $ports {
    set position [expr {[lindex $positions $index] / double($dbu)}]
    switch $edge {
      north {set location [list $position [expr {[$die yMax] / double($dbu)}]]}
      south {set location [list $position [expr {[$die yMin] / double($dbu)}]]}
      west {set location [list [expr {[$die xMin] / double($dbu)}] $position]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $position]}
    }
    set size [list $width [expr {20 * $width}]]
    if {$edge eq "west" || $edge eq "east"} {
      set size [lreverse $size]
    }
    place_pin -pin_name [get_full_name $port] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index $tracks
  }
}

# Global routing capacity of the level's layers, and of the partition row that it closes
proc set_routing_adjustments {adjustment} {
  global signal_layers
  set_global_routing_layer_adjustment $signal_layers $adjustment
  if {![info exists ::closed_row_layers]} {
    return
  }

  # The south row's partitions and channels carry the south pins' wires to the spine. Their lower
  # layers are closed there, so those wires climb on M7, whose 12.5 ohm/um keeps a partition's
  # height of wire within the slew limit. With only the channels closed, the router took them up
  # on M3 and M5 where the partitions' abstracts leave those layers free near their edges. The
  # row's top 3 um stay open for the partitions' pins.
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set south [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set row [lsearch -all -inline -index 1 $boxes $south]
  set dbu [$block getDbUnitsPerMicron]
  set region [list [expr {[tcl::mathfunc::min {*}[lmap box $row {lindex $box 0}]] / double($dbu)}] \
    [expr {$south / double($dbu)}] [expr {[tcl::mathfunc::max {*}[lmap box $row {lindex $box 2}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $row {lindex $box 3}]] / double($dbu) - 3.0}]]
  foreach layer $::closed_row_layers {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  puts "south row closed on $::closed_row_layers: $region"
}
