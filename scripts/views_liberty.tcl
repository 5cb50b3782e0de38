# Timing model view

# Load one corner only, since with several loaded every model gets the slow corner's
# clock-to-output delays
source [file join [file dirname [info script]] view_timing.tcl]
set corner $::env(DBA_CORNER)
read_corner_liberty $corner
read_db $::env(DBA_DB)
set_thread_count $::env(DBA_THREADS)
read_spef $::env(DBA_SPEF)
set name [[ord::get_db_block] getName]

# Read the functional constraints against the built tree, without board drivers and loads. The
# model would count the clock port's driver into every arc, and a load set after the SPEF stays in
# the output arrivals when write_timing_model sets it aside, so its tables would count it twice.
# Both commands are no-ops here, and the integrator's own drivers and loads apply at the top.
puts "Views: reading constraints/func.sdc at a core_clk period of $::env(CORE_PERIOD_PS) ps, corner $corner"
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
proc set_driving_cell {args} {
  puts "Views: set_driving_cell left out of the model"
}
proc set_load {args} {
  puts "Views: set_load left out of the model"
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Write the model
puts "Views: writing the $corner timing model"
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(DBA_LIBERTY)
puts "Views: wrote $::env(DBA_LIBERTY)"
