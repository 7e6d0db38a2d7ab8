# pse kit-update ECO: clock-tree ends sized up against the kit's added wire capacitance
#
# The kit update adds 8% of capacitance on M2 to M5. On the top's kit stage, one slot register's
# clock pin read 60.6 ps of slew at TT (at most 60) behind a BUFx8 split buffer with a long wire,
# and the pass-through's east-stage registers, whose leaf buffers drive the longest leaf wires,
# arrived up to 47.0 ps after the mean clock arrival at SS (at most 5% of the period, 46.85 ps).
# Here the driver of each such clock pin takes the next larger buffer of its kind, a few rounds at
# most. Only the flow's slow and fast corners are loaded, so the limits are judged at the slow
# corner, where the kit stage's slews read 1.107 times those at TT: a clock pin is sized for when its
# slew passes clock_slew_target, and a port register for when its clock's arrival, midway between
# early and late as the port budgets count it, lies more than clock_skew_target from the mean.
# A sized buffer that is locked is released, so it is legalised among the locked cells.

if {![info exists clock_slew_target]} {
  set clock_slew_target 62.0
}
if {![info exists clock_skew_target]} {
  set clock_skew_target 40.0
}
set clock_buffer_drives {8 10 12 12f 16f 24}

# Registers and macros on paths from the input ports or to the output ports, by clock pin
proc port_register_clock_pins {} {
  set insts [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [[get_property $path endpoint] instance]
    if {$inst ne "NULL" && $inst ne ""} {
      dict set insts [get_full_name $inst] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -corner slow -group_path_count 100000 \
                  -endpoint_path_count 100000] {
    set inst [[get_property $path startpoint] instance]
    if {$inst ne "NULL" && $inst ne ""} {
      dict set insts [get_full_name $inst] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $insts [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock arrival at a clock pin's rising edge at the slow corner, midway between early and late, in ps
proc slow_clock_arrival {pin} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk \^ \(clock prop} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The cell instance that drives a clock pin's net, if it is a buffer of the clock tree's kind
proc clock_pin_driver {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst [$block findInst [string map {[ {\[} ] {\]}} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    utl::error FLW 40 "clock pin $name not found in the database"
  }
  set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_[A-Z]+$} [[$driver getMaster] getName]]} {
        return $driver
      }
      return ""
    }
  }
  return ""
}

proc larger_clock_buffer {master} {
  global clock_buffer_drives dont_use_cells
  if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    return ""
  }
  set at [lsearch -exact $clock_buffer_drives $drive]
  foreach larger [lrange $clock_buffer_drives [expr {$at + 1}] end] {
    set name BUFx${larger}_ASAP7_75t_$vt
    set barred [is_banned $name]
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set candidate [[ord::get_db] findMaster $name]
    if {!$barred && $candidate ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

# Sizes the drivers; returns the number of cells sized and writes what it saw and did to $report
proc repair_clock_ends {report} {
  global clock_slew_target clock_skew_target
  set handle [open $report w]
  puts $handle "# Written by flow/pse/kit_clock.tcl: clock pins over the targets at the slow corner and their drivers sized"
  puts $handle "# clock_slew_target $clock_slew_target ps, clock_skew_target $clock_skew_target ps from the mean arrival"
  set port_pins [port_register_clock_pins]
  set all_pins [all_registers -clock_pins]
  puts $handle "port_register_clock_pins [llength $port_pins] clock_pins [llength $all_pins]"
  set sized 0
  for {set round 1} {$round <= 4} {incr round} {
    set mean [mean_clock_arrival clk slow]
    set drivers [dict create]
    set worst_slew 0.0
    set worst_late 0.0
    set worst_early 0.0
    foreach pin $all_pins {
      set slew [clock_pin_slew $pin]
      set worst_slew [expr {max($worst_slew, $slew)}]
      if {$slew > $clock_slew_target} {
        set driver [clock_pin_driver $pin]
        puts $handle "round $round: [get_full_name $pin] slew [format %.2f $slew] ps, driver [expr {$driver eq "" ? "none sized" : [$driver getName]}]"
        if {$driver ne ""} {
          dict set drivers [$driver getName] $driver
        }
      }
    }
    foreach pin $port_pins {
      set arrival [slow_clock_arrival $pin]
      if {$arrival eq ""} {
        continue
      }
      set off [expr {$arrival - $mean}]
      set worst_late [expr {max($worst_late, $off)}]
      set worst_early [expr {min($worst_early, $off)}]
      if {$off > $clock_skew_target} {
        set driver [clock_pin_driver $pin]
        puts $handle "round $round: [get_full_name $pin] [format %+.2f $off] ps from the mean [format %.2f $mean] ps, driver [expr {$driver eq "" ? "none sized" : [$driver getName]}]"
        if {$driver ne ""} {
          dict set drivers [$driver getName] $driver
        }
      } elseif {-$off > $clock_skew_target} {
        puts $handle "round $round: [get_full_name $pin] [format %+.2f $off] ps from the mean, early, not sized"
      }
    }
    puts $handle "round $round: worst clock pin slew [format %.2f $worst_slew] ps, port registers [format %+.2f $worst_late] to [format %+.2f $worst_early] ps from the mean"
    set changed 0
    dict for {name driver} $drivers {
      set larger [larger_clock_buffer [$driver getMaster]]
      if {$larger eq ""} {
        puts $handle "round $round: $name ([[$driver getMaster] getName]) has no larger buffer"
        continue
      }
      puts $handle "round $round: $name [[$driver getMaster] getName] -> [$larger getName]"
      $driver swapMaster $larger
      if {[$driver getPlacementStatus] eq "LOCKED"} {
        $driver setPlacementStatus PLACED
      }
      incr changed
    }
    incr sized $changed
    if {$changed == 0} {
      break
    }
  }
  puts $handle "clock_buffers_sized $sized"
  close $handle
  puts "kit_clock: $sized clock buffers sized up, see $report"
  return $sized
}
