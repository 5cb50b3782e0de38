# Layout picture, data

# Write the die, the macros, every cell and every pin of DBA_DB to DBA_SHAPES
read_db $::env(DBA_DB)
set block [ord::get_db_block]
set out [open $::env(DBA_SHAPES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

# List macros and cells with their boxes
set count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [string map {\\ {}} [$inst getName]]"
  incr count
}

# List the signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]"
  }
}
close $out
puts "Layout image: $count instances written to $::env(DBA_SHAPES)"
