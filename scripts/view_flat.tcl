# Flat port timing

source [file join [file dirname [info script]] view_timing.tcl]
set corner $::env(DBA_CORNER)
read_corner_liberty $corner
read_db $::env(DBA_DB)
set_thread_count $::env(DBA_THREADS)
read_spef $::env(DBA_SPEF)

# Read the functional constraints against the built tree, as sign-off does
puts "View timing: flat $corner, constraints/func.sdc at a core_clk period of $::env(CORE_PERIOD_PS) ps"
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Time every port with the SDC's derates, then without them
write_port_slacks $::env(DBA_TABLE_DIR)/flat_${corner}_sdc.txt "flat $corner, derates of the SDC"
unset_timing_derate
write_port_slacks $::env(DBA_TABLE_DIR)/flat_${corner}_none.txt "flat $corner, no derates"
