# Routing and fill settings

# Signals stay on M2 to M7 (floorplan.mk)
export PRE_GLOBAL_ROUTE_TCL = $(DBA_FLOW)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(DBA_FLOW)/route_post.tcl
export USE_FILL = 1
