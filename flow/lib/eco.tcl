# Net signatures of the ECO stages

# Each net's pins, their cells' masters and places. With footprints, the Vt suffix is dropped from
# the masters' names, so that a Vt swap leaves a net's entry as it was.
proc net_signatures {{cells masters}} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$cells eq "footprints"} {
        set master [regsub {_(L|R|SL)$} $master ""]
      }
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $master \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Locked cells around an ECO's detailed placement
# Every placed cell is locked, and its master kept by name, since repair may remove a locked buffer
proc lock_placed_cells {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# A locked cell whose master changed may move
proc release_resized_cells {masters} {
  set block [ord::get_db_block]
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc unlock_cells {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Nets whose pins, cells or places differ from the signatures before lose their wires; returns
# their count
proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_signatures footprints] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}
