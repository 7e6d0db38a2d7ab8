# Partition clock tree

set_wire_rc -clock -layer $clock_wire_layer

# The SRAM clock pins join the tree after it is built, because the builder gives macros a tree
# of their own that is clocked well ahead of the flops
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend sram_clocks $clock_pin [$clock_pin getNet]
    $clock_pin disconnect
  }
}

# Five clock gates split the tree into gated and free branches. The first routed database had
# 141 ps of skew and 67.8 ps between its port registers (at most 46.9), so the builder keeps the
# same number of levels below each gate (-balance_levels).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -balance_levels -apply_ndr none

# The net that a clock buffer's tree hangs from, up through buffers only
proc tree_root {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set inst $driver
  }
  return NULL
}

# A leaf buffer that legalization pushed away from its sinks (out of an SRAM column the tree's
# branch point fell in) drives a long leaf wire: 80 um and 334 ps of slew at TT on the Green
# store's write registers in the first routed database. Such a leaf goes back to its sinks'
# centre where that lies outside every macro; detailed placement legalizes it later.
proc macro_at {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set cx [expr {round($sum_x / $sinks)}]
  set cy [expr {round($sum_y / $sinks)}]
  lassign [$inst getLocation] bx by
  if {abs($bx - $cx) + abs($by - $cy) > 15 * $dbu && ![macro_at $cx $cy]} {
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "leaf buffers moved to their sinks: $moved"

# Long leaves split
# A leaf whose sinks span more than 50 um (width plus height) hands its far half to a second
# buffer of the same size on the same parent net. In the seventh pass a 53 um leaf of the bank
# array's bypass registers reached 68.2 ps of clock slew at TT (at most 60), and the last port
# register of a 51 um leaf (xbar_out_valid, in its strip's corner) came 57.4 ps after the port
# registers' mean at SS (at most 46.9).
#
# The split repeats on both halves until every leaf of four or more registers is within 50 um,
# and the builder's dummy loads (clkload*) stay on the buffer they were sized for without
# keeping the leaf from a split. A single split on leaves of registers only left
# clknet_leaf_29_clk_regs as built: 15 registers and a dummy load over 43 x 36 um, one register
# (rd_a_west_q[58]) 40 um west of the rest, which gave 65.2 ps of clock slew at TT in a clean
# build of the partition (design review C-29).
set split 0
with_synchronizers_released {
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      lappend queue $inst
    }
  }
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[$inst findITerm Y] getNet]
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isSequential]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      } else {
        incr others
      }
    }
    if {[llength $sinks] < 4 || $others > 0} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= 50 * $dbu} {
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -real -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set near [lrange $sinks 0 [expr {$half - 1}]]
    set far [lrange $sinks $half end]
    set driver_at [lindex [[$inst findITerm Y] getAvgXY] $axis]
    set near_at [expr {[tcl::mathop::+ {*}[lmap sink $near {lindex $sink $axis}]] / double([llength $near])}]
    set far_at [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink $axis}]] / double([llength $far])}]
    if {abs($near_at - $driver_at) > abs($far_at - $driver_at)} {
      set far $near
    }
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split]
    set split_net [odb::dbNet_create $block clknet_split_$split]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $split_net
    }
    set far_x [expr {round([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / double([llength $far]))}]
    set far_y [expr {round([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / double([llength $far]))}]
    $buffer setLocation $far_x $far_y
    $buffer setPlacementStatus PLACED
    incr split
    # both halves are looked at again
    lappend queue $inst $buffer
  }
}
puts "long leaves split: $split"

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the same net as the
# nearest leaf buffer of its own net's tree (a leaf of a gated tree would clock it only when
# that gate is open). Hung on that leaf directly, an SRAM 86 um away was clocked 543 ps after
# the root with 315 ps of slew in the first routed database.
#
# Of those nets, each SRAM takes the one whose driver stands nearest its clock pin. Chosen by the
# nearest leaf instead, bank 5 hung on a second-level net that spans both channels, and its
# clock pin was clocked 441 ps after the edge at FF against 204 ps at the flop driving its
# ce_in after global routing (980 hold buffers in repair 2, runs/2026-12-25-fifth-pass.rst).
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The Green store's SRAMs hang five buffer stages higher, about 80 ps ahead of the branch at FF. Each
# of their inputs needs 50 ps of hold in the SRAM's view, and with the clock beside the flops' the
# tree stage put 3,787 hold buffers in, the worst on green_bank[0]'s wd_in; their inputs had over
# 300 ps of setup slack at SS to spare. The banks' inputs had 32 to 48 ps, so they stay.
set sram_lift {fakeram_256x128 5 fakeram_256x64 0}
proc lift_net {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set sram_buffer BUFx4_ASAP7_75t_L
set index 0
foreach {clock_pin root_net} $sram_clocks {
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]] || [tree_root $inst] ne $root_net} {
      continue
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 6 "no leaf buffer of [$root_net getName] for [[$clock_pin getInst] getName]"
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  set lift [dict get $sram_lift [[[$clock_pin getInst] getMaster] getName]]
  set branch [lift_net [[$best findITerm A] getNet] $lift]
  [$buffer findITerm A] connect $branch
  puts "[[$clock_pin getInst] getName]: clkbuf_sram_$index on [$branch getName]"
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  # The pins face the channel: east of a mirrored SRAM, west of an unmirrored one
  set macro [$clock_pin getInst]
  set offset [expr {[$macro getOrient] eq "MY" ? round(0.5 * $dbu) : -round(2.0 * $dbu)}]
  $buffer setLocation [expr {$x + $offset}] $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "SRAM clock buffers: $index"

# Gated branches padded to the free registers
# The builder's latency balancing left the clock gates' registers 30 to 36 ps ahead of the free
# ones at this stage, and 45 ps once routed (eighth pass: free 350 ps,
# pipeline 305 ps, conflict buffer 306 ps at SS). Paths from the free registers into the conflict
# buffer's entries then missed setup by 57 ps, and the port registers behind a gate and those
# without one spread the port skew. A gate whose registers come more than 12 ps before the free
# registers' mean gets a buffer ahead of its clock pin on each pass.
set_propagated_clock [all_clocks]
proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk slow]]
}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers {}
    foreach pin [get_fanout -from [sta::find_pin [$inst getName]/GCLK] -endpoints_only -flat] {
      if {[string match */CLK [get_full_name $pin]]} {
        lappend registers $pin
      }
    }
    lappend gates $inst $registers
  }
}
set padded 0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set gated [dict create]
  foreach {gate registers} $gates {
    foreach pin $registers {
      dict set gated [get_full_name $pin] 1
    }
  }
  set free {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
        || [dict exists $gated [get_full_name $pin]]} {
      continue
    }
    lappend free [slow_arrival $pin]
  }
  set due [expr {[tcl::mathop::+ {*}$free] / double([llength $free])}]
  set report [format "gated registers due at %.1f ps:" $due]
  set added 0
  foreach {gate registers} $gates {
    set times [lmap pin $registers {slow_arrival $pin}]
    set early [expr {$due - [tcl::mathop::+ {*}$times] / double([llength $times])}]
    append report [format " %s %+.1f" [$gate getName] [expr {-$early}]]
    if {$early > 12} {
      set block [ord::get_db_block]
      set clock_pin [$gate findITerm CLK]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_gate_pad_$padded]
      set net [odb::dbNet_create $block clknet_gate_pad_$padded]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      incr padded
      incr added
    }
  }
  puts $report
  if {$added == 0} {
    break
  }
}
