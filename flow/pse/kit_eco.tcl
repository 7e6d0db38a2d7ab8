# pse: kit update ECO on the final database
source flow/lib/flow.tcl

# Global routing adjustment and setup margin of the post-route repair stage
set route_adjustment 0.25
set setup_margin 30

# With the untouched nets' wires kept, the router found no access point on a slot register's D pin
# beside the new buffers (DRT-1231), so every net is routed again along its old guides, as in the
# top's post-route repair stage.
set reroute_all 1

source flow/kit_eco.tcl
