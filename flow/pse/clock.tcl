# Top clock tree: the spine's registers, then a trunk of their own for the eight partitions

set_wire_rc -clock -layer $clock_wire_layer

# Partition clock pins off the port's net
# As plain sinks of the tree the pins were clocked with the spine's registers, and the flops behind
# them a view's insertion delay later (about 440 ps at SS). With that insertion delay given to the
# builder instead, the spine's registers went to 1.3 ns. So the pins leave the net while the tree
# is built, and the trunk below feeds them.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend partition_pins $clock_pin
    $clock_pin disconnect
  }
}

# The tree builder stops at a dont_touch instance, so the synchronizer flops are released while
# it runs. Without -no_insertion_delay the builder balances the clock gates' subtrees through a
# chain of delay buffers on the port's net, which legalization pulled 100 um up the channel: the
# registers went to 960 ps at SS and hold repair left -60 ps.
with_synchronizers_released {
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -no_insertion_delay -apply_ndr none
}
set dbu [$block getDbUnitsPerMicron]

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [regsub {^clkbuf} $name clknet]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Early taps for the clock gates
# Each group of nearby gates gets a buffer of its own, moved along the group's branch until the
# registers behind the gates arrive with the free ones. Hung on the leaves like registers, the
# gates put the potential port's slot registers 170 ps and the eigenvalue tables 90 ps after the
# free registers at SS, which lifted the mean arrival, and the port budgets with it, 50 to 100 ps
# above the port registers.
set groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] seed_x seed_y members
    if {[llength $members] < 16 && abs($x - $seed_x) + abs($y - $seed_y) < 30 * $dbu} {
      lset groups $index 2 [concat $members $inst]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $inst]]
  }
}

# Each group's branch, leaf to root
set taps {}
set index 0
foreach group $groups {
  lassign $group seed_x seed_y members
  set branch {}
  set net [[[lindex $members 0] findITerm CLK] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend branch [list $net [sta::find_pin [$driver getName]]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set xs {}
  set ys {}
  foreach gate $members {
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set net [clock_buffer clkbuf_gate_$index BUFx12_ASAP7_75t_L [lindex $branch 0 0] [mean $xs] [mean $ys]]
  set registers {}
  foreach gate $members {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    foreach pin [get_fanout -from [sta::find_pin [$gate getName]/GCLK] -endpoints_only -flat] {
      if {[string match */CLK [get_full_name $pin]]} {
        lappend registers $pin
      }
    }
  }
  lappend taps [list [$block findInst clkbuf_gate_$index] $branch 0 $registers]
  incr index
}

# Tap passes
set_propagated_clock [all_clocks]
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set gated {}
  foreach tap $taps {
    foreach pin [lindex $tap 3] {
      dict set gated $pin 1
    }
  }
  set free {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![dict exists $gated $pin]} {
      lappend free [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  set due [mean $free]
  set report [format "gated registers due at %.1f ps:" $due]
  set moved 0
  for {set index 0} {$index < [llength $taps]} {incr index} {
    lassign [lindex $taps $index] buffer branch level registers
    set late [expr {[mean [lmap pin $registers {slow_arrival $pin}]] - $due}]
    set aim [expr {[slow_arrival [lindex $branch $level 1]] - $late}]
    set best $level
    for {set up 0} {$up < [llength $branch]} {incr up} {
      if {abs([slow_arrival [lindex $branch $up 1]] - $aim) <
          abs([slow_arrival [lindex $branch $best 1]] - $aim)} {
        set best $up
      }
    }
    append report [format " %s %+.1f" [$buffer getName] $late]
    if {$best != $level} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex $branch $best 0]
      lset taps $index 2 $best
      incr moved
    }
  }
  puts $report
  if {$moved == 0} {
    break
  }
}

# Leaf nets and their buffers
proc clock_leaves {} {
  set leaves {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set leaves $net [$iterm getInst]
      }
    }
  }
  return $leaves
}

# Long leaves split
# A leaf spanning more than 60 um hands its far half to a second buffer on the same parent net, and
# the split repeats on both halves until every leaf is within 60 um. Leaves of 70 to 105 um in the
# spine's sparse stretches gave 57 ps of clock slew at TT before routing, against a limit of 60,
# and after a single split the eleventh pass's routed top kept clknet_split_11, 3 registers over
# 160 um, whose u_register_port.access_write read 59.2 ps. A leaf can hold a synchronizer flop,
# whose clock pin is dont_touch until the split is done.
with_synchronizers_released {
  set index 0
  set queue {}
  dict for {net driver} [clock_leaves] {
    lappend queue [list $net $driver]
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= 60 * $dbu} {
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -real -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set near [lrange $sinks 0 [expr {$half - 1}]]
    set far [lrange $sinks $half end]
    set driver_at [lindex [[$driver findITerm Y] getAvgXY] $axis]
    if {abs([mean [lmap sink $near {lindex $sink $axis}]] - $driver_at) >
        abs([mean [lmap sink $far {lindex $sink $axis}]] - $driver_at)} {
      set far $near
    }
    set split [clock_buffer clkbuf_split_$index [[$driver getMaster] getName] [[$driver findITerm A] getNet] \
      [mean [lmap sink $far {lindex $sink 1}]] [mean [lmap sink $far {lindex $sink 2}]]]
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $split
    }
    # both halves are looked at again
    lappend queue [list $net $driver] [list $split [[ord::get_db_block] findInst clkbuf_split_$index]]
    incr index
  }
  puts "long leaves split: $index"
}

# Early leaves padded
# A leaf whose registers come more than 15 ps before the mean gets a buffer ahead of it, twice at
# most. The leaves' inputs spread over 56 ps at SS, and the west pass-through stage came up to
# 39 ps early, 8 ps inside the port limit.
set index 0
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set due [mean_clock_arrival clk slow]
  set added 0
  dict for {net driver} [clock_leaves] {
    set times {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend times [slow_arrival [sta::find_pin [$iterm getName]]]
      }
    }
    if {$due - [mean $times] > 15} {
      set input [$driver findITerm A]
      set feed [$input getNet]
      $input disconnect
      lassign [$input getAvgXY] found x y
      $input connect [clock_buffer clkbuf_pad_$index BUFx4_ASAP7_75t_L $feed $x $y]
      incr index
      incr added
    }
  }
  puts [format "leaves due at %.1f ps: %d padded" $due $added]
  if {$added == 0} {
    break
  }
}

# Clock port buffer
# A buffer at the channel's foot drives the net up to the spine. On the SDC's driving cell alone,
# the 186 um climb reached the root buffers at 100 ps with a 225 ps slew at SS.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set loads [$port_net getITerms]
set foot_net [clock_buffer clkbuf_port BUFx16f_ASAP7_75t_L $port_net $root_x [expr {[$port_box yMax] + 2 * $dbu}]]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $foot_net
}

# Partition trunk
set sum 0.0
set columns {}
foreach clock_pin $partition_pins {
  lassign [$clock_pin getAvgXY] found x y
  set sum [expr {$sum + $y}]
  dict lappend columns [expr {round($x / double($dbu))}] $clock_pin
}
set spine_y [expr {$sum / [llength $partition_pins]}]

# Root in the spine's middle, above the clock port
set root_net [clock_buffer clkbuf_partition_root BUFx24_ASAP7_75t_L $foot_net $root_x $spine_y]

# One buffer per column, midway between its two pins
# A column further out is fed by a buffer of its own beside the nearer column's, so that it does
# not wait behind that column's pins, and a span over 120 um gets a repeater halfway: fed across
# 183 um by one BUFx12, the outer pins came 106 ps after the inner ones at SS.
set west {}
set east {}
foreach x [lsort -integer [dict keys $columns]] {
  if {$x * $dbu < $root_x} {
    set west [linsert $west 0 $x]
  } else {
    lappend east $x
  }
}
set index 0
foreach side [list $west $east] {
  set feed $root_net
  set from $root_x
  foreach x $side {
    set to [expr {$x * $dbu}]
    if {abs($to - $from) > 120 * $dbu} {
      set feed [clock_buffer clkbuf_partition_$index BUFx16f_ASAP7_75t_L $feed [expr {($from + $to) / 2}] \
        [expr {$spine_y + 2 * $dbu}]]
      incr index
    }
    set net [clock_buffer clkbuf_partition_$index BUFx16f_ASAP7_75t_L $feed $to $spine_y]
    foreach clock_pin [dict get $columns $x] {
      $clock_pin connect $net
    }
    incr index
    if {$x ne [lindex $side end]} {
      set feed [clock_buffer clkbuf_partition_$index BUFx16f_ASAP7_75t_L $feed $to [expr {$spine_y + 2 * $dbu}]]
      incr index
    }
    set from $to
  }
}

# Delay for an early pin
# A pin is due one insertion delay of the slow view (max_clock_tree_path) before the spine's mean
# register arrival. A pin ahead of that gets a buffer in front of it on each pass. None is ahead
# so far: the pins come 90 to 185 ps after it at SS, the outer columns 95 ps after the inner ones.
set view [open [lindex $macro_libs 0]]
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> insertion]} {
  error "clock: [lindex $macro_libs 0] has no max_clock_tree_path, so its partition has no tree yet"
}
close $view

# Padding passes
set_propagated_clock [all_clocks]
for {set pass 0} {$pass < 12} {incr pass} {
  estimate_parasitics -placement
  set due [expr {[mean_clock_arrival clk slow] - $insertion}]
  set report [format "partition clock pins due at %.1f ps:" $due]
  set added 0
  foreach clock_pin $partition_pins {
    set name [[$clock_pin getInst] getName]
    set arrival [slow_arrival [get_pins $name/clk]]
    append report [format " %s %.1f" $name $arrival]
    if {$due - $arrival > 15} {
      lassign [$clock_pin getAvgXY] found x y
      set input [$clock_pin getNet]
      $clock_pin disconnect
      set net [clock_buffer clkbuf_partition_$index BUFx4_ASAP7_75t_L $input $x \
        [expr {$y < $spine_y ? $y + 3 * $dbu : $y - 3 * $dbu}]]
      $clock_pin connect $net
      incr index
      incr added
    }
  }
  puts $report
  if {$added == 0} {
    break
  }
}
