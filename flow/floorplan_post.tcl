# Scan swap and floorplan checks

source $::env(DBA_FLOW)/scan_swap.tcl
source $::env(DBA_FLOW)/sdc_strict.tcl
check_constraints floorplan 1
