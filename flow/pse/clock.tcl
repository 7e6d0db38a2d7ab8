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

# Partition trunk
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

# Root in the spine's middle, above the clock port
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set sum 0.0
set columns {}
foreach clock_pin $partition_pins {
  lassign [$clock_pin getAvgXY] found x y
  set sum [expr {$sum + $y}]
  dict lappend columns [expr {round($x / double($dbu))}] $clock_pin
}
set spine_y [expr {$sum / [llength $partition_pins]}]
set root_net [clock_buffer clkbuf_partition_root BUFx12_ASAP7_75t_L $port_net $root_x $spine_y]

# One buffer per column, midway between its two pins
# A column further out is fed by a buffer of its own beside the nearer column's, so that it does
# not wait behind that column's pins.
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
  foreach x $side {
    set net [clock_buffer clkbuf_partition_$index BUFx12_ASAP7_75t_L $feed [expr {$x * $dbu}] $spine_y]
    foreach clock_pin [dict get $columns $x] {
      $clock_pin connect $net
    }
    incr index
    if {$x ne [lindex $side end]} {
      set feed [clock_buffer clkbuf_partition_$index BUFx12_ASAP7_75t_L $feed [expr {$x * $dbu}] \
        [expr {$spine_y + 2 * $dbu}]]
      incr index
    }
  }
}

# Delay for an early pin
# A pin is due one insertion delay of the slow view (max_clock_tree_path) before the spine's mean
# register arrival. A pin ahead of that gets a buffer in front of it on each pass. None is ahead
# so far: the port's net alone reaches the spine at 110 ps, and the pins arrive 150-250 ps late.
set view [open [lindex $macro_libs 0]]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> insertion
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
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise]
    set arrival [sta::time_sta_ui [dict get $times clk slow]]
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
