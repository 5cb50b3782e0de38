# Shows: ECO route: wires of nets outside the routed list differ
# Adds a stub of two pitches to the first held net, by name, at the start of its first path
set block [ord::get_db_block]
set file [open $::env(ECO_REPORTS)/route_changed_nets.txt]
set routed [split [string trim [read $file]] \n]
close $file
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $routed} {
    break
  }
}
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
$decoder next
set layer [$decoder getLayer]
$decoder next
lassign [$decoder getPoint] x y
set scratch [odb::dbNet_create $block route_case_stub]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $scratch]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2 * [$layer getPitch]}] $y
$encoder end
[$net getWire] append [$scratch getWire]
odb::dbNet_destroy $scratch
puts "Case: stub added to [$net getName] on [$layer getName] at ($x, $y)"
