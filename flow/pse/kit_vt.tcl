# pse kit-update ECO, Vt-swap stage: the frozen flow's stage with every signal net routed again
source flow/pse/kit_reroute.tcl
source flow/vt_eco.tcl
