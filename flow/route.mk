# Routing settings

# Signals stay on M2 to M7 (floorplan.mk)
export PRE_GLOBAL_ROUTE_TCL = $(DBA_FLOW)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(DBA_FLOW)/route_post.tcl

# Detailed routing runs until it converges (the router's own limit of 64 passes). The runs that were
# stopped at a fixed pass left 9 to 11 violations beside supply via stacks (runs routed-clock-layers
# and routed-clock-leaves), and their last passes still removed violations.
