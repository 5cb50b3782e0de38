# Layout picture, data

# Write the die, the macros, every cell and every pin of DBA_DB to DBA_SHAPES
read_db $::env(DBA_DB)
set block [ord::get_db_block]
set out [open $::env(DBA_SHAPES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

# List macros with their halo and pin side, and cells without fill and taps
set halo [expr {round([expr {[info exists ::env(DBA_HALO)] ? $::env(DBA_HALO) : 2.0}] * [$block getDbUnitsPerMicron])}]
puts $out "halo $halo"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    set side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name $side"
  } else {
    puts $out "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name"
  }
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
