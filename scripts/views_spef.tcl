# Parasitics view

read_db $::env(DBA_DB)
set_thread_count $::env(DBA_THREADS)

# Extract with the kit's one set of rules
puts "Views: extracting parasitics from [file tail $::env(DBA_DB)]"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Write the SPEF and drop the total capacitance file that extraction leaves behind
write_spef $::env(DBA_SPEF_OUT)
file delete [[ord::get_db_block] getName].totCap
puts "Views: wrote $::env(DBA_SPEF_OUT)"
