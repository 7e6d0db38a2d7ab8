# pse_partition: kit update ECO on the final database
source flow/lib/flow.tcl

# Global routing adjustment of the post-route repair stage
set route_adjustment 0.20
# Changed nets are estimated on M2, as in the partition's post-route repair stage
set estimate_layer M2

# With the untouched nets' wires kept, the router found no access point on a conflict-buffer
# register's SI pin (DRT-1231) on the partition of commit 75d8330, so every net is routed again
# along its old guides, as at the top.
set reroute_all 1

source flow/kit_eco.tcl
