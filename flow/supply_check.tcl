# Supply check

# Connects every supply pin, then stops on any that is left off VDD or VSS or on a grid fault
global_connect
set block [ord::get_db_block]
set pins 0
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $loose 0 19] {
  puts "Supply check: $pin is not on its supply"
}
if {[llength $loose]} {
  error "Supply check failed: [llength $loose] of $pins supply pins unconnected"
}
puts "Supply check: $pins supply pins of [llength [$block getInsts]] instances on VDD and VSS"

# M8 and M9 have no resistance in the platform, which stops the grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
# Before detailed placement only the fixed instances can be judged
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {[info exists ::supply_check_fixed_only]} {
  set unplaced [llength [$block getInsts]]
}
set scope [expr {$unplaced ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {![check_power_grid -net $net {*}$scope]} {
    error "Supply check failed: $net grid has unconnected parts"
  }
  puts "Supply check: $net grid connected from its M9 pins to every\
[expr {$unplaced ? "fixed instance (cells not legally placed yet)" : "instance"}]"
}
