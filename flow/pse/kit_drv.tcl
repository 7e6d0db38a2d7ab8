# pse kit-update ECO, electrical-repair stage: the frozen flow's stage, with the clock-tree ends
# sized up (flow/pse/kit_clock.tcl) after its repair, ahead of its legalisation, and every signal net
# routed again.
#
# Targets at the slow corner, judged on the kit stage's database: a clock-pin slew of 62 ps there
# reads about 56 ps at TT (at most 60). Port registers later than 43.5 ps after the mean leave
# 3.3 ps to the limit of 46.85 ps; the earliest read 42.0 ps before it, and are not moved.
set clock_slew_target 62.0
set clock_skew_target 43.5
source flow/pse/kit_reroute.tcl
source flow/pse/kit_clock.tcl

# The frozen stage locks every placed cell before its repair, sizes, releases the sized cells and
# legalises them. The clock buffers are sized once repair_design and the stage's own sizing are done,
# on entry to that legalisation, and released for it too. Sized ahead of repair_design, they stopped
# it with EST-0104 (inconsistent parasitics state).
proc size_clock_ends_before_legalising {args} {
  global build clock_ends_sized
  if {[info exists clock_ends_sized]} {
    return
  }
  set to [expr {[info exists ::env(FLOW_TO)] ? $::env(FLOW_TO) : "5_5_drv"}]
  set clock_ends_sized [repair_clock_ends $build/${to}_clock.rpt]
}
trace add execution detailed_placement enter size_clock_ends_before_legalising
source flow/drv_eco.tcl
