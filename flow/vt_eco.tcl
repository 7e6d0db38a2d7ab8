# Vt-swap stage: setup repair on the routed database by Vt swaps alone
source flow/lib/flow.tcl
source flow/lib/repair.tcl

set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_3_eco"}]
set to [expr {[info exists ::env(FLOW_TO)] ? $::env(FLOW_TO) : "5_4_vt"}]
set ::clock_tree_built 1
if {![info exists vt_setup_margin]} {
  set vt_setup_margin 5
}
open_stage $from

# The post-route repair stage's own extraction of its routed database. A Vt swap keeps every
# cell's footprint and place, and every wire but those of the swapped cells' nets.
foreach corner $loaded_corners {
  read_spef -corner $corner $build/$from.spef
}
report_stage ${from}_read

# Only the same cell in another Vt is allowed: each master is checked against its suffix-free name
set block [ord::get_db_block]
set masters [dict create]
set connections [dict create]
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set connections [$inst getName] [pin_nets $inst]
}
set_routing_adjustments [dict get {pse_partition 0.10 pse 0.25} $level]
global_route -start_incremental

# The vt_swap sequence can still resize: in the twelfth pass it took
# u_crossbar.source_word[495] from SDFHx3_ASAP7_75t_L to SDFHx4_ASAP7_75t_L, a wider cell. Such
# a change is swapped back, its new master barred, and the repair run again, three rounds at most.
set barred {}
for {set round 1} {$round <= 3} {incr round} {
  with_block_setup_uncertainty {
    with_synchronizers_released {
      repair_timing -setup -sequence vt_swap -setup_margin $vt_setup_margin -repair_tns 100 -skip_pin_swap
    }
  }
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      continue
    }
    set before [dict get $masters $name]
    set master [[$inst getMaster] getName]
    if {[regsub {_(L|R|SL)$} $master ""] ne [regsub {_(L|R|SL)$} $before ""]} {
      puts "round $round: $name went from $before to $master, which is no Vt swap, and goes back"
      $inst swapMaster [[ord::get_db] findMaster $before]
      lappend barred $master
      incr reverted
    }
  }
  if {$reverted == 0} {
    break
  }
  set_dont_use [lsort -unique $barred]
}
set swapped 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 30 "$name was added by the Vt-swap stage"
  }
  set before [dict get $masters $name]
  # The vt_swap sequence still swapped the inputs of 2 cells in the eleventh pass's top, which
  # leaves those nets' wires on the other pin, so the stage skips pin swaps and stops on any
  # changed connection
  if {[pin_nets $inst] ne [dict get $connections $name]} {
    utl::error FLW 33 "$name's pins changed nets in the Vt-swap stage"
  }
  if {$master eq $before} {
    continue
  }
  if {[regsub {_(L|R|SL)$} $master ""] ne [regsub {_(L|R|SL)$} $before ""]} {
    utl::error FLW 31 "$name went from $before to $master, which is no Vt swap"
  }
  incr swapped
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  utl::error FLW 32 "the Vt-swap stage removed cells"
}
check_placement -verbose

# The SLVT cells' pin shapes differ from the other flavours', so the swapped cells' nets are
# routed again. The wires of the tenth pass's first run of this stage missed 38 of their pins.
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build/$to.drc.rpt -droute_end_iter 64 -verbose 0
set violations [detailed_route_num_drvs]

save_stage $to
report_stage $to [list "vt_swapped $swapped" "rerouted_nets [llength [lsort -unique $nets]]" "router_violations $violations"]
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -fields {slew cap fanout}
read_constraints $sdc_shift
set_propagated_clock [all_clocks]
report_checks -corner fast -path_delay min -format end -group_path_count 3
