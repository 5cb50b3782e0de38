# Abstract and netlist views

read_db $::env(DBA_DB)
set block [ord::get_db_block]
set name [$block getName]
set out $::env(DBA_VIEWS)

# Write the abstract: pins as routed, every occupied layer blocked over the whole outline
puts "Views: writing the LEF abstract of $name"
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# Find the cells with no signal pin (fill, decap and taps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist without supplies and physical cells, and the one with both
puts "Views: writing the netlists, leaving out [llength $physical] physical-only masters from $name.v"
write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd $out/${name}_pg.v
puts "Views: wrote $name.lef, $name.v and ${name}_pg.v in $out"
