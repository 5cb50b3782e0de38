# Placement checks and figures

source $::env(DBA_FLOW)/supply_check.tcl
source $::env(DBA_FLOW)/sdc_strict.tcl
check_constraints "detailed placement"

# Slack at each corner
estimate_parasitics -placement
set timing $::env(REPORTS_DIR)/place_timing.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
puts "Placement timing:\n[string trim [read [set file [open $timing]]]]"
close $file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes slow -format end \
  > $::env(REPORTS_DIR)/place_setup_ends.txt
report_checks -path_delay max -group_path_count 3 -scenes slow -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/place_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes fast -format end \
  > $::env(REPORTS_DIR)/place_hold_ends.txt
