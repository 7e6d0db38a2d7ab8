# Partition outline, SRAM columns and north-edge pins

# Outline
# Standard cells and SRAMs fill core_utilization of the core, which is core_extra_width wider
# than tall. The cell area is taken after the scan swap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {(-$core_extra_width + sqrt($core_extra_width ** 2 + 4 * $core_target)) / 2}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set core_width [expr {ceil(($core_height + $core_extra_width) / $site_width) * $site_width}]
}
puts [format "core %.3f x %.3f um for %.1f um2 of cells and %.1f um2 of macros" \
  $core_width $core_height $cell_area $macro_area]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM columns
# The macros' pins are all on their west edge (M4), so the outer and inner columns are
# mirrored in pairs to face the two logic channels:
# | green 0, grid 0 (MY) | channel 1 | grid 1-3 (R0) | grid 4-6 (MY) | channel 2 | green 1, grid 7 (R0) |
proc macros_of {master} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {(\d+)\\?\][^\[]*$} [$inst getName] -> index
      lappend insts [list $index $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $insts] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}
set greens [macros_of fakeram_256x128]
set grids [macros_of fakeram_256x64]
set column_width [expr {[[[lindex $grids 0] getMaster] getWidth] / double($dbu)}]
set grid_height [expr {[[[lindex $grids 0] getMaster] getHeight] / double($dbu)}]
set green_height [expr {[[[lindex $greens 0] getMaster] getHeight] / double($dbu)}]
set channel_width [expr {($core_width - 4 * $column_width) / 2}]

set west $core_margin
set east [expr {$core_margin + $core_width - $column_width}]
set middle [expr {$west + $column_width + $channel_width}]
set south $core_margin
set columns [list \
  $west MY [list [lindex $greens 0] [lindex $grids 0]] \
  $middle R0 [lrange $grids 1 3] \
  [expr {$middle + $column_width}] MY [lrange $grids 4 6] \
  $east R0 [list [lindex $greens 1] [lindex $grids 7]]]
# Stacked SRAMs stand two rows apart. Abutted, the router left 6 M4 spacing markers between an
# SRAM's obstruction and the rdata[0] wire of the SRAM above it.
set stack_gap [expr {2 * $row_height}]

# Crossing corridor
# Over the middle columns only M6 runs east to west, so the traffic between the channels took the
# strip above them, and global routing overflowed at its corners (92 gcells, clock wires detoured
# to 146 ps at FF). A 6.48 um corridor above each middle column's first SRAM gives the lower half a
# crossing on every layer: 16 gcells over, setup -271 ps and hold -108 ps at global route, from
# -467 ps and -211 ps.
set corridor [expr {24 * $row_height}]
set column_tops {}
foreach {x orientation stack} $columns {
  set y $south
  foreach inst $stack {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set gap [expr {[llength $stack] == 3 && $inst eq [lindex $stack 0] ? $corridor : $stack_gap}]
    set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $gap}]
  }
  lappend column_tops [expr {$y - $stack_gap}]
}
puts [format "channels %.2f um, columns %.2f um tall" $channel_width [expr {$green_height + $grid_height}]]

# North-edge pins
# Every pin stands over a column, so that its port register can sit in the strip between that
# column's top and the edge: control and refill pins over the west column, the clock between the
# middle columns, the inbound exchange pins over the middle east one and the outbound ones over the
# east column.
set pin_pitch [expr {2 * [[[ord::get_db_tech] findLayer $pin_layer] getPitch] / double($dbu)}]
set clock_x [expr {$middle + $column_width}]
set west_pins [ports_by_name {rst_n part_id* seq_* scan_en test_mode scan_in* scan_out* green_*}]
set middle_pins [ports_by_name {xbar_in_*}]
set east_pins [ports_by_name {xbar_out_*}]
place_pin_row $west_pins $pin_layer north [expr {$west + $column_width / 2}]
place_pin_row $middle_pins $pin_layer north [expr {$clock_x + 0.5 + [llength $middle_pins] * $pin_pitch / 2}]
place_pin_row $east_pins $pin_layer north [expr {$east + $column_width / 2}]
place_pin_row [get_ports clk] $pin_layer north $clock_x
