# Top outline, partition rows, spine pins and the pass-through banks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partitions by name
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pse_partition"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set master [[lindex $partitions 0 1] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]

# Outline
set die_width [expr {2 * $die_margin + 4 * $partition_width + 3 * $channel_width}]
set die_height [expr {2 * $die_margin + 2 * $partition_height + $spine_height}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.2f x %.2f um" $die_width $die_height]

# Partition rows
# Partitions 0 to 3 form the north row, mirrored about x so that their pin edge faces the spine.
set spine_south [expr {$die_margin + $partition_height}]
set spine_north [expr {$spine_south + $spine_height}]
foreach entry $partitions {
  lassign $entry index inst
  set x [expr {$die_margin + ($index % 4) * ($partition_width + $channel_width)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_north] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $die_margin] -orientation R0
  }
}

# Rows
# Only the spine and the south margin at the foot of the pin channels keep their rows. Rows in
# the strips between the partitions and the die edge would otherwise draw the register port
# towards its south pins, 150 um from the logic it serves. The margin rows hold the south ports'
# buffers alone (a fence at global placement), which drive their wires up the channels.
set band_south [expr {round(($spine_south + [lindex $macro_halo 1]) * $dbu)}]
set band_north [expr {round(($spine_north - [lindex $macro_halo 1]) * $dbu)}]
set margin_north [expr {round(($die_margin - [lindex $macro_halo 1]) * $dbu)}]
set removed 0
set margin_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $margin_north} {
    lappend margin_rows [list [$row getSite] [$box yMin] [$row getOrient]]
  }
  if {[$box yMin] < $band_south || [$box yMax] > $band_north} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows outside the spine removed: $removed"

# Channel feet on the south edge, west to east
set channel_feet {}
for {set gap 1} {$gap <= 3} {incr gap} {
  lappend channel_feet [expr {$die_margin + $gap * ($partition_width + $channel_width) - $channel_width / 2}]
}
set foot_rows_width [expr {2 * $south_port_reach}]
set site_width_dbu [expr {round($site_width * $dbu)}]
set foot_sites [expr {int($foot_rows_width / $site_width)}]
set index 0
foreach foot [lrange $channel_feet 0 end] {
  set x [expr {round(($foot - $south_port_reach) / $site_width) * $site_width_dbu}]
  foreach entry $margin_rows {
    lassign $entry site y orient
    odb::dbRow_create $block south_row_$index $site $x $y $orient HORIZONTAL $foot_sites $site_width_dbu
    incr index
  }
}
puts "south margin rows kept: $index"

# Spine pins
# The pass-through bits sit at the same heights on both edges, after equal groups of stream pins.
set spine_centre [expr {($spine_south + $spine_north) / 2}]
set west [concat [ports_by_name {chg_*}] [ports_by_name {pass_in*}]]
set east [concat [ports_by_name {pot_*}] [ports_by_name {pass_out*}]]
place_pin_row $west $side_pin_layer west $spine_centre
place_pin_row $east $side_pin_layer east $spine_centre

# South pins
# The clock enters at the foot of the middle channel, the resets and the register port at the foot
# of the channel west of it, and the test pins east of it. Each group's wires run up its channel
# to the spine, where a pin over a partition left 52 port nets a partition's height of wire before
# their first buffer.
lassign $channel_feet register_foot clock_foot test_foot
place_pin_row [get_ports clk] $south_pin_layer south $clock_foot
place_pin_row [ports_by_name {rst_n reg_*}] $south_pin_layer south $register_foot
place_pin_row [ports_by_name {scan_* test_mode}] $south_pin_layer south $test_foot

# Pass-through banks
# Fences keep the first flop stage about 150 um from the west edge and the second about
# 150 um from the east edge, so each outside segment stays within its port budget.
proc fence {name cells x_min x_max y_min y_max} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
    [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  # In the order of the cells' names: sta's handles are addresses, so their order (and the
  # potential bank's lsort -unique on them) changes from run to run, and detailed placement
  # follows a group's order (the partition's port-register strips placed 3 to 25 cells apart)
  set members [dict create]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    dict set members [$inst getName] $inst
  }
  foreach member [lsort [dict keys $members]] {
    $group addInst [dict get $members $member]
  }
  puts "fence $name: [dict size $members] cells"
}
set west_bank [get_fanout -from [get_ports pass_in*] -endpoints_only -only_cells -flat]
set east_bank [get_fanin -to [get_ports pass_out*] -startpoints_only -only_cells -flat]
set fence_south [expr {$spine_south + [lindex $macro_halo 1]}]
set fence_north [expr {$spine_north - [lindex $macro_halo 1]}]
set west_x [expr {$pass_stage_distance - $pass_region_width / 2}]
set east_x [expr {$die_width - $pass_stage_distance - $pass_region_width / 2}]
fence pass_west $west_bank $west_x [expr {$west_x + $pass_region_width}] $fence_south $fence_north
fence pass_east $east_bank $east_x [expr {$east_x + $pass_region_width}] $fence_south $fence_north

# Stream port banks
# The charge input registers and the potential output register stand by their own edges, because
# each stream has only 375 ps outside. The output register's last two levels of select and the
# pot_ready register go with it, since pot_ready drives them from the same edge.
set charge_bank [get_fanout -from [get_ports {chg_valid chg_data*}] -endpoints_only -only_cells -flat]
set potential_registers [get_fanin -to [get_ports {pot_valid pot_data*}] -startpoints_only -only_cells -flat]
set potential_inputs [get_pins -of_objects $potential_registers -filter "direction == input && name == D"]
set potential_bank [concat $potential_registers \
  [get_fanin -to $potential_inputs -levels 2 -only_cells -flat]]
lappend potential_bank {*}[get_fanout -from [get_ports pot_ready] -endpoints_only -only_cells -flat]
set potential_bank [lsort -unique $potential_bank]
set west_x [expr {$die_margin + [lindex $macro_halo 0]}]
set east_x [expr {$die_width - $die_margin - [lindex $macro_halo 0] - $stream_region_width}]
fence charge_port $charge_bank $west_x [expr {$west_x + $stream_region_width}] $fence_south $fence_north
fence potential_port $potential_bank $east_x [expr {$east_x + $stream_region_width}] $fence_south $fence_north
