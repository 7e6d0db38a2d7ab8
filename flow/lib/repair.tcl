# Repair sequence of the repair stages, before and after routing

# Scan enable and test mode are constant under every SDC; repair_design buffers them with the
# case analysis lifted, as at the clock tree stage. Where the level bounds wire length (the top's
# scan and reset wires cross a partition), that bound holds here too: without it a 280 um wire to
# scan_out[13] kept one BUFx16f and 797 ps of slew at the pin.
proc repair_sequence {} {
  global sdc_func sdc_shift max_wire_length
  unset_case_analysis [get_ports {scan_en test_mode}]
  set design_args {-slew_margin 10 -cap_margin 10}
  if {[info exists max_wire_length]} {
    lappend design_args -max_wire_length $max_wire_length
  }
  with_synchronizers_released {
    repair_design {*}$design_args
  }
  read_constraints $sdc_func
  set_propagated_clock [all_clocks]
  with_synchronizers_released {
    repair_timing -setup -repair_tns 100
  }

  # Hold in both modes, shift first (see the clock tree stage)
  foreach sdc [list $sdc_shift $sdc_func] {
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    with_synchronizers_released {
      repair_hold
    }
  }

  # Hold buffers lengthen a few setup paths, which get one more pass
  read_constraints $sdc_func
  set_propagated_clock [all_clocks]
  with_synchronizers_released {
    repair_timing -setup -repair_tns 100 -skip_pin_swap
  }
}

# Hold repair at the level's margin
# Where the level sets block_hold_uncertainty (the top), paths into a hardened block are repaired
# with that hold uncertainty on the blocks' clock pins, for the repair alone. Through the block's
# timing view such a path reads better than in flat timing, where the block's own clock tree takes
# the late derate: u_crossbar.dest_data[37] into u_part0's exchange register read +12.5 ps at the
# eleventh pass's top through the view and -2.8 ps flat at FF. A pin's uncertainty replaces the
# clock's (20 ps on the pin took that path from +12.5 to +0.5 ps, against the SDC's 8).
proc repair_hold {} {
  global hold_margin
  set pins {}
  if {[info exists ::block_hold_uncertainty]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] in $::macro_names} {
        lappend pins [get_pins [$inst getName]/$::block_clock_pin]
      }
    }
    if {[llength $pins] == 0} {
      utl::error FLW 34 "block_hold_uncertainty is set but no instance of $::macro_names was found"
    }
    set_clock_uncertainty -hold $::block_hold_uncertainty $pins
  }
  repair_timing -hold -hold_margin $hold_margin
  if {[llength $pins] > 0} {
    unset_clock_uncertainty -hold $pins
  }
}
