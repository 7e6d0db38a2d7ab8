# pse_partition: kit update ECO on the final database
source flow/lib/flow.tcl

# Global routing adjustment of the post-route repair stage
set route_adjustment 0.20

# Untouched nets keep their wires. Routed again from its guides, the wire behind one OA211 of the
# B-operand read came back 0.8 fF heavier and its path 34 ps slower.
set reroute_all 0

source flow/kit_eco.tcl
