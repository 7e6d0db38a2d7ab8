# pse kit-update ECO: every signal net is routed again along its guides in the detailed route of
# the stage script sourced after this file.
#
# With the untouched nets' wires kept, the kit stage's router and then the Vt-swap stage's found no
# access point on a slot register's D pin beside the changed cells (DRT-1231). So detailed_route
# first destroys the wires of every net that is not special; the guides of the incremental global
# route stay. The stage scripts themselves are those of the frozen flow.
rename detailed_route detailed_route_of_kept_wires
proc detailed_route {args} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "kit_reroute: wires of $destroyed nets destroyed ahead of detailed_route"
  detailed_route_of_kept_wires {*}$args
}
