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
