# Placement settings

export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DBA_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(DBA_FLOW)/fence_release.tcl
export POST_DETAIL_PLACE_TCL = $(DBA_FLOW)/place_post.tcl
export DBA_SCAN_CHAINS = 16
export SKIP_REPORT_METRICS = 1
