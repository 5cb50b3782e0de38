# Placement settings

export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DBA_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(DBA_FLOW)/resize_pre.tcl
export POST_DETAIL_PLACE_TCL = $(DBA_FLOW)/place_post.tcl
export DBA_SCAN_CHAINS = 16
export SKIP_REPORT_METRICS = 1

# Slew and capacitance repair keeps 20% off the Liberty limits. Repair met them on estimated wires,
# but the routed wires of the same nets left 71 pins over the slew limit and 2 drivers over their
# capacitance limit (run routed-clock-layers).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
