# Scan chains stitched by location, one clock domain to a chain

# Chains go to the domains in proportion to their flops, at least one each
proc chain_shares {counts total} {
  set flops 0
  dict for {domain count} $counts {
    incr flops $count
  }
  set shares {}
  set remainders {}
  set given 0
  dict for {domain count} $counts {
    set exact [expr {double($total) * $count / $flops}]
    set share [expr {max(1, int($exact))}]
    dict set shares $domain $share
    lappend remainders [list $domain [expr {$exact - int($exact)}]]
    incr given $share
  }
  foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $total} {
      break
    }
    dict incr shares [lindex $entry 0]
    incr given
  }
  return $shares
}

proc location_distance {location x y} {
  return [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
}

# A buffer between a scan port and the chain, placed at the chain end
proc scan_port_buffer {name input output location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::buffer_cell 0]] $name]
  [$buffer findITerm [lindex $::buffer_cell 1]] connect $input
  [$buffer findITerm [lindex $::buffer_cell 2]] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc stitch_scan_chains {chain_count stripe} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Scan flops of each clock domain
  set domains {}
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  foreach clock [lsort $clocks] {
    foreach register [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $register]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains $clock $inst
      }
    }
  }
  set counts {}
  dict for {clock insts} $domains {
    dict set counts $clock [llength $insts]
  }
  set shares [chain_shares $counts $chain_count]

  # Serpentine order over stripes of rows, cut into chains of equal length
  set chain 0
  set report {}
  set order [open $build/scan_chains.txt w]
  dict for {clock insts} $domains {
    set located {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set band [expr {int($y / ($stripe * $dbu))}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend located [list $band $key $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $located]] {
      lappend sorted [lindex $entry 2]
    }
    set share [dict get $shares $clock]
    for {set part 0} {$part < $share} {incr part} {
      set first [expr {$part * [llength $sorted] / $share}]
      set last [expr {($part + 1) * [llength $sorted] / $share - 1}]
      set members [lrange $sorted $first $last]

      # The chain ends at whichever of its two ends lies nearer its scan_out pin, which keeps
      # that output within its budget in mission mode
      set out_term [$block findBTerm "scan_out\[$chain\]"]
      set out_box [$out_term getBBox]
      set head_distance [location_distance [[lindex $members 0] getLocation] [$out_box xMin] [$out_box yMin]]
      set tail_distance [location_distance [[lindex $members end] getLocation] [$out_box xMin] [$out_box yMin]]
      if {$head_distance < $tail_distance} {
        set members [lreverse $members]
      }

      # scan_in, through a buffer, to the first SI
      set in_term [$block findBTerm "scan_in\[$chain\]"]
      set in_net [$in_term getNet]
      set head [odb::dbNet_create $block "scan_chain_${chain}_in"]
      scan_port_buffer "scan_in_buffer_$chain" $in_net $head [[lindex $members 0] getLocation]
      set previous $head
      foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $order "$chain [$inst getName]"
      }

      # The tied driver of scan_out gives way to a buffer from the last QN
      set out_net [$out_term getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          set used 0
          foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $driver
          }
        }
      }
      scan_port_buffer "scan_out_buffer_$chain" $previous $out_net [[lindex $members end] getLocation]
      lappend report [format "chain %d clock %s length %d" $chain $clock [llength $members]]
      incr chain
    }
  }
  close $order
  return $report
}

# Chains of a level that holds hardened blocks. The RTL strings each chain of the blocks' clock
# from its scan_in port through the blocks' chains (segments, each from a block's scan_in pin to its
# scan_out pin), and the level's own flops follow the last segment.

# The block's scan_in pin that a net reaches, through buffers
proc block_scan_input {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [string match {scan_in*} [[$iterm getMTerm] getName]]} {
        return $iterm
      }
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  return NULL
}

# Segments of each chain in the RTL's order, and the scan_out pin of the last one
proc rtl_block_chains {lengths} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set segments {}
    set tail NULL
    set net [$port getNet]
    while {[set scan_input [block_scan_input $net]] ne "NULL"} {
      set inst [$scan_input getInst]
      if {![regexp {\[(\d+)\]} [[$scan_input getMTerm] getName] -> index]} {
        error "scan: unexpected block pin [[$scan_input getMTerm] getName]"
      }
      if {[llength $segments] > 32} {
        error "scan: chain $chain loops through its blocks"
      }
      lassign [$scan_input getAvgXY] found x y
      lappend segments [list segment $inst $index [dict get $lengths $index] $x $y]
      set tail [$inst findITerm "scan_out\[$index\]"]
      set net [$tail getNet]
    }
    dict set chains $chain [list $segments $tail]
  }
  return $chains
}

# Members of a chain: {flop inst x y} or {segment inst index length x y}
proc member_weight {member} {
  return [expr {[lindex $member 0] eq "segment" ? [lindex $member 3] : 1}]
}

proc member_location {member} {
  return [lrange $member end-1 end]
}

# Serpentine over vertical stripes, so that a chain stays within a range of x
proc column_order {members stripe} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach member $members {
    lassign [member_location $member] x y
    set band [expr {int($x / ($stripe * $dbu))}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $member]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc connect_chain {chain members order} {
  set block [ord::get_db_block]

  # The chain ends at whichever of its two ends lies nearer its scan_out pin
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_box [$out_term getBBox]
  set head_distance [location_distance [member_location [lindex $members 0]] [$out_box xMin] [$out_box yMin]]
  set tail_distance [location_distance [member_location [lindex $members end]] [$out_box xMin] [$out_box yMin]]
  if {$head_distance < $tail_distance} {
    set members [lreverse $members]
  }

  # A chain that would end on a block's segment ends on its own flop nearest the scan_out pin.
  # The block's path to its scan_out pin takes most of the pin's mission budget (475 of 637 ps at
  # SS in the partition), which left the top's wire to the south edge 110 ps short.
  if {[lindex $members end 0] eq "segment"} {
    set nearest -1
    set nearest_distance 1e18
    set index 0
    foreach member $members {
      if {[lindex $member 0] eq "flop"} {
        set distance [location_distance [member_location $member] [$out_box xMin] [$out_box yMin]]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      incr index
    }
    if {$nearest >= 0} {
      set last [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend members $last
    }
  }

  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set head [odb::dbNet_create $block "scan_chain_${chain}_in"]
  scan_port_buffer "scan_in_buffer_$chain" [$in_term getNet] $head [member_location [lindex $members 0]]
  return [link_chain $chain $head $members $order]
}

# Members strung from a net to the chain's scan_out port; returns the chain's length
proc link_chain {chain previous members order} {
  set block [ord::get_db_block]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  foreach member $members {
    if {[lindex $member 0] eq "flop"} {
      set inst [lindex $member 1]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $order "$chain [$inst getName]"
      incr length
      continue
    }
    lassign $member kind inst index segment_length
    set scan_input [$inst findITerm "scan_in\[$index\]"]
    $scan_input disconnect
    $scan_input connect $previous
    set scan_output [$inst findITerm "scan_out\[$index\]"]
    set previous [$scan_output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out_$index"]
      $scan_output connect $previous
    }
    puts $order "$chain [$inst getName]/scan_out\[$index\] $segment_length"
    incr length $segment_length
  }

  # The tied driver of scan_out gives way to a buffer from the end of the chain
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer_location [member_location [lindex $members end]]
  scan_port_buffer "scan_out_buffer_$chain" $previous $out_net [lmap value $buffer_location {expr {int($value)}}]
  return $length
}

# A chain whose RTL already strings it through blocks' segments: the level's flops follow the last
# segment, starting from the end of their column run that lies nearer that segment's scan_out pin
proc continue_chain {chain segments tail flops order} {
  set block [ord::get_db_block]
  set tail_location [lrange [$tail getAvgXY] 1 2]
  lassign [member_location [lindex $flops 0]] first_x first_y
  lassign [member_location [lindex $flops end]] last_x last_y
  if {[location_distance $tail_location $last_x $last_y] < [location_distance $tail_location $first_x $first_y]} {
    set flops [lreverse $flops]
  }

  set length 0
  foreach segment $segments {
    lassign $segment kind inst index segment_length
    puts $order "$chain [$inst getName]/scan_out\[$index\] $segment_length"
    incr length $segment_length
  }
  set previous [$tail getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "[[$tail getInst] getName]_scan_out_[lindex $segments end 2]"]
    $tail connect $previous
  }
  return [expr {$length + [link_chain $chain $previous $flops $order]}]
}

proc stitch_chains_with_blocks {chain_count stripe block_lengths block_clock} {
  global build
  set block [ord::get_db_block]

  # Scan flops of each clock domain, and the blocks' segments in their clock's domain
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set domains {}
  foreach clock [lsort $clocks] {
    foreach register [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $register]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend domains $clock [list flop $inst $x $y]
      }
    }
  }
  set rtl_chains [rtl_block_chains $block_lengths]
  set counts {}
  dict for {clock members} $domains {
    dict set counts $clock [llength $members]
  }
  set strung 0
  dict for {number entry} $rtl_chains {
    foreach segment [lindex $entry 0] {
      dict incr counts $block_clock [member_weight $segment]
      incr strung
    }
  }

  # Every block's chain must be strung by the RTL
  set block_pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict for {index length} $block_lengths {
        if {[$inst findITerm "scan_in\[$index\]"] ne "NULL"} {
          incr block_pins
        }
      }
    }
  }
  if {$strung != $block_pins} {
    error "scan: the RTL strings $strung of the blocks' $block_pins chains"
  }
  set shares [chain_shares $counts $chain_count]

  set chain 0
  set report {}
  set order [open $build/scan_chains.txt w]
  dict for {clock share} $shares {
    set flops [column_order [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}] $stripe]

    # The RTL's segments open the chains of the blocks' clock, and the level's flops, in column
    # order, then fill each chain towards an equal length
    set total [dict get $counts $clock]
    set target [expr {double($total) / $share}]
    set groups {}
    set tails {}
    set quotas {}
    for {set part 0} {$part < $share} {incr part} {
      set number [expr {$chain + $part}]
      set group {}
      set tail NULL
      if {$clock eq $block_clock && [dict exists $rtl_chains $number]} {
        lassign [dict get $rtl_chains $number] group tail
        dict unset rtl_chains $number
      }
      lappend tails $tail
      set weight 0
      foreach segment $group {
        incr weight [member_weight $segment]
      }
      lappend groups $group
      # A chain would otherwise end on a block's scan_out pin, whose path takes most of the pin's
      # mission budget, so each chain gets at least a couple of the level's own flops
      lappend quotas [expr {max(2.0, $target - $weight)}]
    }
    set quota_sum [tcl::mathop::+ 0.0 {*}$quotas]
    set given 0
    set filled 0.0
    for {set part 0} {$part < $share} {incr part} {
      set filled [expr {$filled + [lindex $quotas $part]}]
      set upto [expr {$quota_sum > 0 ? int(round([llength $flops] * $filled / $quota_sum)) : 0}]
      set members [lrange $flops $given [expr {$upto - 1}]]
      set given $upto
      set group [lindex $groups $part]
      if {[llength $group]} {
        set length [continue_chain $chain $group [lindex $tails $part] $members $order]
      } else {
        set length [connect_chain $chain $members $order]
      }
      lappend report [format "chain %d clock %s length %d" $chain $clock $length]
      incr chain
    }
  }
  dict for {number entry} $rtl_chains {
    if {[llength [lindex $entry 0]]} {
      error "scan: chain $number strings blocks but is not a chain of $block_clock"
    }
  }
  close $order
  return $report
}

# Length of each chain in a block's chain file
proc block_chain_lengths {path} {
  set lengths {}
  set handle [open $path]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict incr lengths [lindex $line 0] [expr {[llength $line] > 2 ? [lindex $line 2] : 1}]
  }
  close $handle
  return $lengths
}
