# Repair preparation

source $::env(DBA_FLOW)/fence_release.tcl
source $::env(DBA_FLOW)/scan_enable_tree.tcl
