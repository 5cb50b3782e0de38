# Floorplan preparation

source $::env(DBA_FLOW)/sdc_strict.tcl
read_sdc_strict $::env(DBA_SDC_FILE)

source $::env(DBA_FLOW)/outline.tcl
