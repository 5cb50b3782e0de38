# Constraint views

# Load every corner, so that each budget's reference register lies near the mean clock arrival at
# all three and not at one only
source [file join [file dirname [info script]] view_timing.tcl]
define_corners ss tt ff
foreach corner {ss tt ff} {
  read_corner_liberty $corner $corner
}
read_db $::env(DBA_DB)
set_thread_count $::env(DBA_THREADS)
read_spef $::env(DBA_SPEF)

# Read the mode's constraints against the built tree, as sign-off does, and write them out whole
set mode $::env(DBA_MODE)
puts "Views: reading constraints/$mode.sdc against the built tree"
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(DBA_SDC)
puts "Views: wrote $::env(DBA_SDC)"
