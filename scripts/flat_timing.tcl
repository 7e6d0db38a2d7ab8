# Flat timing of pse with its eight partitions in sta, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set failures {}

# libraries
set rtl rtl
set sdc_dir constraints
source flow/lib/kit.tcl
source flow/pse_partition/setup.tcl
# the kit's known Liberty warning (timing group from an output port)
suppress_msg 1212
# The kit-update ECO is timed with the updated kit's Liberty files (FLAT_KIT, its kit.tcl)
if {[info exists ::env(FLAT_KIT)]} {
  source $::env(FLAT_KIT)
  set cell_libs [expr {$corner eq "fast" ? $kit_libs_fast : $kit_libs_slow}]
} else {
  set cell_libs [kit_liberty [dict get {slow SS fast FF} $corner] $vt_repair]
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach {lib_slow lib_fast} $macro_libs {
  read_liberty [expr {$corner eq "fast" ? $lib_fast : $lib_slow}]
}

# netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design -no_black_boxes pse
set partitions [get_cells -quiet -filter "ref_name == pse_partition" *]
if {[llength $partitions] != 8} {
  lappend failures "the top holds [llength $partitions] partitions, not 8"
}

# parasitics
# Sign-off writes a flat layout's SPEF with the divider | when its names hold slashes, so each
# file is read with the divider that its header names. A name that the netlist lacks fails the run.
proc read_parasitics {path args} {
  global failures
  set header [open $path]
  set divider /
  while {[gets $header line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $header
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set spef_error [catch {read_spef {*}$args $path} spef_result]
  set spef_log [sta::redirect_string_end]
  sta::set_path_divider /
  puts -nonewline $spef_log
  if {$spef_error} {
    error "$path: $spef_result"
  }
  set misses [regexp -all -line {not found} $spef_log]
  if {$misses > 0} {
    lappend failures "$path $args: $misses names not found in the netlist"
  }
}
read_parasitics $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_parasitics $::env(FLAT_PARTITION_SPEF) -path [get_full_name $partition]
}

# Port budgets
# The SDC counts port budgets from the register nearest the mean clock arrival (at_mean_arrival
# of the sign-off's SDC helpers). At the top that mean is over the top's own registers, while in
# the flat netlist it would count the partitions' registers too, a partition's insertion delay
# later: on the eleventh pass's top the reference moved from 490 to 602 ps at SS, and every input
# budget 112 ps later with it. Given the top's sign-off timing rows for this mode and corner
# (FLAT_REFERENCE_TSV), the budgets count from the register that the top's sign-off chose there.
# Without them (a placed database) the flat netlist's own mean stands, and the summary says so.
set ::flat_references {}
set ::flat_reference_note "port budgets from the flat netlist's mean clock arrival"
if {[info exists ::env(FLAT_REFERENCE_TSV)]} {
  set handle [open $::env(FLAT_REFERENCE_TSV)]
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "reference"} {
      dict set ::flat_references [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $handle
  if {[dict size $::flat_references] == 0} {
    error "$::env(FLAT_REFERENCE_TSV) holds no reference row"
  }
  set ::flat_reference_note "port budgets from the top's sign-off references:"
  dict for {clock pin} $::flat_references {
    append ::flat_reference_note " $clock $pin"
  }
  # The SDC sources the helpers, so at_mean_arrival is replaced once they are read
  rename ::source ::flat_timing_source
  proc ::source {args} {
    set result [uplevel 1 [list ::flat_timing_source {*}$args]]
    if {[llength [info procs ::at_mean_arrival]] && ![info exists ::flat_reference_set]} {
      set ::flat_reference_set 1
      proc ::at_mean_arrival {clock} {
        if {![dict exists $::flat_references $clock]} {
          error "the top's sign-off names no reference register for $clock"
        }
        set name [dict get $::flat_references $clock]
        set pin [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
        if {[llength $pin] != 1} {
          error "reference pin $name of $clock is not in the flat netlist"
        }
        return [list -clock $clock -reference_pin $pin]
      }
    }
    return $result
  }
}

# constraints
# Any warning while reading the SDC fails the run, so that a name that matches nothing in the
# flat netlist can't pass unseen.
set ::clock_tree_built 1
set sdc $sdc_dir/pse.$mode.sdc
sta::redirect_string_begin
set sdc_error [catch {read_sdc $sdc} sdc_result]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_error} {
  error "$sdc: $sdc_result"
}
set misses [regexp -all -line {^(Warning|Error)} $sdc_log]
if {$misses > 0} {
  lappend failures "$sdc: $misses warnings while reading the constraints"
}
set_propagated_clock [all_clocks]

# Proof of the mission SDC's scan_in cuts
# A cut stands if every register that a scan_in pin or port reaches takes it only at SI, and that
# register's SE is held at 0 by the mode's case analysis, so no register samples scan_in. This
# covers the partitions' 32 scan_in pins (cut through) and the top's 16 scan_in ports (setup cut).
# In func mode the proof must hold. In shift mode scan_en is 1, the same proof must find every
# chain head sampling scan_in, and a proof that still held there would prove nothing, so that
# fails too.
proc scan_in_cut_misses {pins expected} {
  set misses {}
  if {[llength $pins] != $expected} {
    lappend misses "[llength $pins] scan_in pins or ports found, not $expected"
  }
  foreach pin $pins {
    set ends [get_fanout -from $pin -endpoints_only -flat]
    if {[llength $ends] == 0} {
      lappend misses "[get_full_name $pin] reaches no register"
    }
    foreach end $ends {
      set name [get_full_name $end]
      if {![string match */SI $name]} {
        lappend misses "[get_full_name $pin] reaches $name, which is no SI pin"
        continue
      }
      set enable [get_pins -quiet "[string range $name 0 end-3]/SE"]
      if {[llength $enable] != 1 || [sta::pin_sim_logic_value $enable] ne "0"} {
        lappend misses "[get_full_name $pin] reaches $name, whose SE is not held at 0"
      }
    }
  }
  return $misses
}
foreach {cut pins expected} [list partitions [get_pins -quiet u_part*/scan_in*] 32 \
    top [get_ports -quiet scan_in*] 16] {
  set cut_misses [scan_in_cut_misses $pins $expected]
  set handle [open $out/scan_in_cut_$cut.rpt w]
  puts $handle "scan_in cut proof ($cut), mode $mode: [llength $cut_misses] misses"
  foreach miss $cut_misses {
    puts $handle $miss
  }
  close $handle
  if {$mode eq "func" && [llength $cut_misses] > 0} {
    lappend failures "the $cut scan_in cut does not hold: [lindex $cut_misses 0] ([llength $cut_misses] misses, scan_in_cut_$cut.rpt)"
  }
  if {$mode eq "shift" && [llength $cut_misses] == 0} {
    lappend failures "the $cut scan_in cut's proof also holds with scan_en at 1, so it proves nothing (scan_in_cut_$cut.rpt)"
  }
}

# The top's SDC sees the SRAMs only through the partition's timing view, so their doubled derate
# for a typical-only view is set here as the partition's own SDC sets it.
set srams [get_lib_cells */fakeram_*]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# slack
set slack {}
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $out/$check.rpt
  # A check without a timed path has a slack of 1e30 s
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1.0} {
    lappend failures "no $check path is timed"
    dict set slack $check none
    continue
  }
  set worst [sta::time_sta_ui $worst]
  dict set slack $check [format %.1f $worst]
  if {$worst < 0} {
    lappend failures [format "%s slack %.1f ps, TNS %.1f ps" $check $worst \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
}

# annotation
# The report lists drivers without parasitics, loaded or not, and only loaded nets must be
# annotated.
proc wire_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "annotation.rpt names $name, which is no pin"
  }
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $out/annotation.rpt w]
puts -nonewline $handle $annotation
close $handle
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} $annotation \
    -> unannotated missing partial partly]} {
  error "report_parasitic_annotation gave no count: $annotation"
}
set loaded 0
foreach line [split "$missing$partly" "\n"] {
  # drivers stand one space in, and the partial section lists their loads below them
  if {[regexp {^ (\S+)$} $line -> driver] && [wire_loads $driver] > 0} {
    incr loaded
  }
}
if {$loaded > 0} {
  lappend failures "$loaded loaded drivers without full parasitics (annotation.rpt lists $unannotated unannotated and $partial partial)"
}

set handle [open $out/summary.txt w]
puts $handle "mode $mode corner $corner setup_ps [dict get $slack setup] hold_ps [dict get $slack hold] unannotated $loaded"
puts $handle "mode $mode corner $corner $::flat_reference_note"
close $handle
foreach failure $failures {
  puts "FAIL  flat_timing/$mode/$corner: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS  flat_timing/$mode/$corner: setup [dict get $slack setup] ps, hold [dict get $slack hold] ps"
