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

estimate_parasitics -placement
save_stage 4_gpl
report_stage 4_gpl [concat [list "overflow $overflow"] $chains]
