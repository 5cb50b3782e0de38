# Global route checks

source $::env(DBA_FLOW)/sdc_strict.tcl
check_constraints "global route"
report_worst_slack -max
report_worst_slack -min
