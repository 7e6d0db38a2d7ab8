# Global placement stage: port buffers, timing-driven placement and scan chains
source flow/lib/flow.tcl
source flow/lib/scan.tcl

open_stage 3_power
check_constraints

with_synchronizers_released buffer_ports

# South port buffers
# At the top, the buffers of the south pins go to the margin rows at their channels' feet, which
# hold nothing else.
if {[info exists south_port_reach]} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block south_ports]
  $region setRegionType EXCLUSIVE
  foreach row [$block getRows] {
    if {[string match south_row_* [$row getName]]} {
      set box [$row getBBox]
      odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set group [odb::dbGroup_create $region south_ports]
  set buffers 0
  foreach port [ports_by_name {clk rst_n reg_* scan_* test_mode}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match {input*} [$inst getName]] || [string match {output*} [$inst getName]]} {
        $group addInst $inst
        incr buffers
        # An input buffer drives its wire a partition's height up the channel, where no row is
        # left for a repeater (design review C-28)
        if {[string match {input*} [$inst getName]] && [info exists south_input_buffer]} {
          $inst swapMaster [[ord::get_db] findMaster $south_input_buffer]
        }
      }
    }
  }
  puts "south port buffers fenced: $buffers"
}

# The placer's timing-driven buffering stops on a net into a dont_touch flop (RSZ-3006)
with_synchronizers_released {
  tee -variable placement_log "global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1"
}
# last overflow of the whole design, not of a fence group
set overflow [lindex [regexp -all -inline -line {^\s*\d+ \|\s+([0-9.]+) \|[^|]*\|[^|]*\|[^|]*\|\s*$} $placement_log] end]
# After a divergence the placer goes back to a snapshot, whose overflow is the one that stands
regexp {GPL-0999\][^\n]*overflow: ([0-9.]+)} $placement_log -> overflow

# A level's fences are set on the spread design, and detailed placement brings their groups in
if {[file exists flow/$level/fences.tcl]} {
  source flow/$level/fences.tcl
}

if {[info exists scan_block_chains]} {
  set lengths [block_chain_lengths $scan_block_chains]
  set chains [stitch_chains_with_blocks $scan_chains $scan_stripe $lengths $scan_block_clock]
} else {
  set chains [stitch_scan_chains $scan_chains $scan_stripe]
}

# South output heads
# Each south output's spine-side driver is a buffer fenced at the head of its channel, so that the
# net down the channel (about 150 um, on M7 past the closed partition rows) is the whole of its last
# net. Left to repair_design, the last spine repeater of scan_out[4] and scan_out[6] stood 40 to
# 60 um west of the channel in the eleventh pass's routed top, and its 225 um wire read 0.395 and
# 0.401 ns of slew at SS at the margin buffer's input (at most 0.320). The heads are inserted after
# the scan chains are stitched, since stitching gives scan_out its driver.
if {[info exists south_port_reach]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spine_floor {}
  set row_height 0
  foreach row [$block getRows] {
    if {[string match south_row_* [$row getName]]} {
      continue
    }
    set box [$row getBBox]
    if {$spine_floor eq "" || [$box yMin] < $spine_floor} {
      set spine_floor [$box yMin]
      set row_height [expr {[$box yMax] - [$box yMin]}]
    }
  }
  set head_master [[ord::get_db] findMaster $south_head_buffer]
  set region [odb::dbRegion_create $block south_heads]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region south_heads]
  set reach [expr {round($south_head_reach * $dbu)}]
  set head_top [expr {$spine_floor + $south_head_rows * $row_height}]
  set feet {}
  set heads 0
  foreach port [ports_by_name {rst_n reg_* scan_* test_mode}] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    # The channel is that of the margin rows under the pin
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set foot ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[string match south_row_* [$row getName]] && [$row_box xMin] <= $pin_x && $pin_x <= [$row_box xMax]} {
        set foot [expr {([$row_box xMin] + [$row_box xMax]) / 2}]
      }
    }
    if {$foot eq ""} {
      utl::error FLW 35 "[$bterm getName] stands over no margin row of a channel's foot"
    }
    # The net into the margin's port buffer, or the port's own net where stitching drives it
    set net [$bterm getNet]
    set kept {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match output* [[$iterm getInst] getName]]} {
        set kept [[$iterm getInst] findITerm A]
        set net [$kept getNet]
      }
    }
    set feeder [odb::dbNet_create $block south_head_net_$heads]
    foreach iterm [$net getITerms] {
      if {$iterm ne $kept} {
        $iterm disconnect
        $iterm connect $feeder
      }
    }
    set head [odb::dbInst_create $block $head_master south_head_$heads]
    [$head findITerm A] connect $feeder
    [$head findITerm Y] connect $net
    $head setLocation [expr {$foot - [[$head getMaster] getWidth] / 2}] $spine_floor
    $head setPlacementStatus PLACED
    $group addInst $head
    dict set feet $foot 1
    incr heads
  }
  # One box a channel: with a box at each pin (0.1 um apart), the detailed placer could not place
  # the 25th head of the register port's channel (DPL-0017) in the twelfth pass's first run
  foreach foot [dict keys $feet] {
    odb::dbBox_create $region [expr {$foot - $reach}] $spine_floor [expr {$foot + $reach}] $head_top
  }
  puts "south output heads: $heads at [dict size $feet] channels"
}

estimate_parasitics -placement
save_stage 4_gpl
report_stage 4_gpl [concat [list "overflow $overflow"] $chains]
