# ECO parasitics

source [file join [file dirname [info script]] common.tcl]

read_db [eco_setting ECO_SPEF_DB]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [eco_setting ECO_SPEF]
