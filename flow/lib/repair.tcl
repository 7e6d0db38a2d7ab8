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
  with_block_setup_uncertainty {
    with_synchronizers_released {
      repair_timing -setup -repair_tns 100
    }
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
  with_block_setup_uncertainty {
    with_synchronizers_released {
      repair_timing -setup -repair_tns 100 -skip_pin_swap
    }
  }
}

# Setup repair at the level's margin for paths out of hardened blocks
# Where the level sets block_setup_uncertainty (the top), the clock pins of the registers that a
# block's outputs reach take that setup uncertainty, for the repair alone. Through the block's view
# such a path reads better than flat: u_part4's xbar_out_valid into u_crossbar.source_target[42]
# read met at the twelfth pass's top and -2.1 ps in flat timing at SS.
proc with_block_setup_uncertainty {body} {
  set pins {}
  if {[info exists ::block_setup_uncertainty]} {
    set outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] in $::macro_names} {
        set outputs [concat $outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
      }
    }
    if {[llength $outputs] == 0} {
      utl::error FLW 37 "block_setup_uncertainty is set but no output of $::macro_names was found"
    }
    foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      set pin [get_property $path endpoint_clock_pin]
      if {$pin ne "" && [get_property [get_cells -of_objects $pin] ref_name] ni $::macro_names} {
        lappend pins $pin
      }
    }
    set pins [lsort -unique $pins]
    puts "block_setup_uncertainty $::block_setup_uncertainty ps on [llength $pins] register clock pins"
    set_clock_uncertainty -setup $::block_setup_uncertainty $pins
  }
  set status [catch {uplevel 1 $body} result options]
  if {[llength $pins] > 0} {
    unset_clock_uncertainty -setup $pins
  }
  return -options $options $result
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
