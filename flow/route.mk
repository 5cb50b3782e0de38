# Routing settings

# Signals stay on M2 to M7 (floorplan.mk)
export PRE_GLOBAL_ROUTE_TCL = $(DBA_FLOW)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(DBA_FLOW)/route_post.tcl

# Detailed routing ends at pass number 5, its sixth. The first routed run was stopped in its ninth
# pass: after pass 4 it had 60 violations, after pass 8 37, all in one spot of M6 over the lane 1
# SRAMs, at about seven minutes a pass (run routed-two-lanes). What is left goes to the ECO stage.
export DETAILED_ROUTE_END_ITERATION = 5
