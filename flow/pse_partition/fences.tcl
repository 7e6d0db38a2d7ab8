# Port-register and read-register fences, set after the first global placement
#
# With these five fences in the global placement itself the placer diverged once they had settled
# (GPL-0998) and went back to a snapshot whose overflow was 0.190 against a target of 0.1; the
# unspread cells then cost the later stages (runs/2026-12-25-fifth-pass.rst). The placer now spreads
# the whole design unfenced, and detailed placement brings each group into its strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The columns, from the placed SRAMs: each column's west edge and top
set column_tops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [$box xMin]
    if {![dict exists $column_tops $x] || [dict get $column_tops $x] < [$box yMax]} {
      dict set column_tops $x [$box yMax]
    }
  }
}
if {[dict size $column_tops] != 4} {
  utl::error FLW 8 "expected four SRAM columns, found [dict size $column_tops]"
}
set column_x [lsort -integer [dict keys $column_tops]]
lassign $column_x west middle - east
set column_width [expr {[lindex $column_x 2] - $middle}]
set west_top [dict get $column_tops $west]
set middle_top [expr {max([dict get $column_tops $middle], [dict get $column_tops [lindex $column_x 2]])}]
set east_top [dict get $column_tops $east]
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
set strip_north [$core yMax]

# Port registers
# Each group of port registers is held in the strip under its pins. Left free, the placer spread
# them over both channels, and the tree reached the Green store's port registers 73.5 ps apart
# from the others.
set strips [list \
  west_ports $west $west_top \
    [concat [get_fanout -from [ports_by_name {rst_n part_id* seq_* green_*}] -endpoints_only -only_cells -flat] \
      [get_fanin -to [get_ports seq_done] -startpoints_only -only_cells -flat]] \
  middle_ports $middle $middle_top \
    [get_fanout -from [ports_by_name {xbar_in_*}] -endpoints_only -only_cells -flat] \
  east_ports $east $east_top \
    [get_fanin -to [ports_by_name {xbar_out_*}] -startpoints_only -only_cells -flat]]
foreach {name x_min top cells} $strips {
  set x_max [expr {$x_min + ($name eq "middle_ports" ? 2 : 1) * $column_width}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_min [expr {$top + $halo_y}] $x_max $strip_north
  set group [odb::dbGroup_create $region $name]
  # A start point that is an input port comes back as the block itself, which holds no place.
  # The cells join their group in the order of their names: sta's handles are addresses, and
  # sorted as such they gave each run its own order, in which detailed placement then placed the
  # group's cells (3 to 25 port registers apart between runs from one power-grid database, and a
  # clean build's tree 220 cells apart from the signed-off partition's).
  set members [dict create]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      dict set members [$inst getName] $inst
    }
  }
  foreach member [lsort [dict keys $members]] {
    set inst [dict get $members $member]
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  puts [format "%s: %d port registers in the strip above %.2f um" $name [llength [$group getInsts]] \
    [expr {double($top) / $dbu}]]
}

# Channel read registers
# Each channel's read registers stand in a strip along the middle column whose read pins face that
# channel, so that only flop outputs cross the middle columns. Other cells stay out of a fence, so
# the strips are only as wide as the registers need.
set read_strip [expr {round(4.0 * $dbu)}]
set south [$core yMin]
set west_strip [list [expr {$middle - $halo_x - $read_strip}] [expr {$middle - $halo_x}]]
set east_strip [list [expr {$middle + 2 * $column_width + $halo_x}] \
  [expr {$middle + 2 * $column_width + $halo_x + $read_strip}]]
foreach {name side strip} [list west_reads west $west_strip east_reads east $east_strip] {
  set region [odb::dbRegion_create $block $name]
  lassign $strip x_min x_max
  odb::dbBox_create $region $x_min $south $x_max $middle_top
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[string match "u_bank_array.rd_?_${side}_q*" [$inst getName]]} {
      $group addInst $inst
    }
  }
  puts "$name: [llength [$group getInsts]] registers"
}

# Each group to its strip now, so that the placement stage's repair sees where its cells stand.
# The legalizer searches only near a cell, so every grouped cell is first clamped into its strip,
# two rows inside its edges. Clamped onto the edge, off the site grid and in the halo's cut row, one
# east port register was not placed (DPL-0017).
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set margin [expr {2 * [$master getHeight]}]
    set x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - [$master getWidth] - $margin)}]
    set y [expr {min(max($y, [$box yMin] + $margin), [$box yMax] - [$master getHeight] - $margin)}]
    $inst setLocation $x $y
  }
}
detailed_placement
