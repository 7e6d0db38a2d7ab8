# Floorplan stage: netlist, scan flops, outline, macros and pins
source flow/lib/flow.tcl

read_views
read_verilog $build/1_synth.v
link_design $design

# Synthesis maps every constant to one tie cell of each kind (hilomap -singleton). A level that
# sets tie_separation gives each load a tie cell of its own, before the scan flops take the D nets
# for their SI pins.
if {[info exists tie_separation]} {
  foreach cell [list $tie_low_cell $tie_high_cell] {
    lassign $cell master port
    set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/$master/$port
  }
  # Loads are not placed yet, so the new tie cells stand at their load pins' offsets within the
  # unplaced masters (all at one point over the partitions at the top, where the power stage found
  # them unconnected). Global placement places them instead.
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {($master eq [lindex $tie_low_cell 0] || $master eq [lindex $tie_high_cell 0])
        && [$inst getPlacementStatus] ne "NONE"} {
      $inst setPlacementStatus NONE
      incr unplaced
    }
  }
  puts "tie cells unplaced for global placement: $unplaced"
}

# Scan flops
# SDFH has only QN, like the DFFHQN that synthesis maps to, so CLK, D and QN carry over.
# SI takes the D net until the chains are stitched, which keeps the function whatever scan_en is.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set handle [open $build/1_synth.sync]
set synchronizers [split [string map {\\ ""} [string trim [read $handle]]] "\n"]
close $handle
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  if {[lsearch -exact $synchronizers [string map {\\ ""} $name]] >= 0} {
    $inst setDoNotTouch 1
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped, synchronizer flops kept: [llength $synchronizers]"

read_constraints $sdc_func

source flow/$level/floorplan.tcl

check_macros
save_stage 2_floorplan
write_verilog $build/2_floorplan.v
report_stage 2_floorplan [list "scan_flops $swapped" "synchronizer_flops [llength $synchronizers]"]
