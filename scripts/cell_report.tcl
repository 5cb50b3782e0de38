# Cell count

read_db $::env(DBA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create total 0 flops 0 latches 0 clock_gates 0 macros 0 physical 0 LVT 0 SLVT 0 RVT 0]
set areas [dict create cells 0.0 flops 0.0 macros 0.0]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts total
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
    dict set areas flops [expr {[dict get $areas flops] + $area}]
  } elseif {[regexp {^(DLL|DHL)} $name]} {
    dict incr counts latches
  } elseif {[regexp {^ICG} $name]} {
    dict incr counts clock_gates
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
  }
}

set total [dict get $counts total]
puts "Cells: [file tail $::env(DBA_DB)]"
puts [format "Cells: %d standard cells, %.1f um2" $total [dict get $areas cells]]
puts [format "Cells: %d flops (%.1f um2), %d latches, %d clock gates" [dict get $counts flops] \
  [dict get $areas flops] [dict get $counts latches] [dict get $counts clock_gates]]
foreach flavour {LVT SLVT RVT} {
  puts [format "Cells: %-4s %6d (%.1f %%)" $flavour [dict get $counts $flavour] \
    [expr {$total ? 100.0 * [dict get $counts $flavour] / $total : 0}]]
}
puts [format "Cells: %d macros (%.1f um2), %d taps and fill" [dict get $counts macros] \
  [dict get $areas macros] [dict get $counts physical]]
