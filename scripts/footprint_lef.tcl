# Footprint abstract

foreach name {DBA_DB DBA_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Footprint: $name is not set"
  }
}
set out $::env(DBA_LEF)

read_db $::env(DBA_DB)
set block [ord::get_db_block]
puts "Footprint: writing the LEF abstract of [$block getName] ([llength [$block getBTerms]] ports) from $::env(DBA_DB)"

# Write as the hand-off view does, so that the same check reads both
write_abstract_lef -bloat_occupied_layers $out.part
file rename -force $out.part $out
puts "Footprint: wrote $out"
