# Wire comparison case, a kept net with a stub

set input $::env(WIRE_INPUT)
set output $::env(WIRE_OUTPUT)
set allowed {}
if {[info exists ::env(WIRE_ALLOWED)]} {
  set file [open $::env(WIRE_ALLOWED)]
  set allowed [split [string trim [read $file]] \n]
  close $file
}

read_db $input
set block [ord::get_db_block]

# Pick the first routed signal net, by name, that may not differ, or with WIRE_CLOCK the first clock net
set candidates [$block getNets]
if {[info exists ::env(WIRE_CLOCK)]} {
  source [file join [file dirname [info script]] .. .. eco common.tcl]
  set candidates [eco_clock_nets $block $::env(WIRE_CLOCK)]
}
set victim ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $allowed} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  error "Wire case: no routed net outside the allowed list in $input"
}

# Find the start of its first wire segment
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
$paths begin [$victim getWire]
set layer ""
while {$layer eq "" && [$paths getNextPath $path]} {
  while {[$paths getNextShape $item]} {
    set shape [odb::dbWirePathShape_shape_get $item]
    if {![$shape isVia]} {
      set layer [$shape getTechLayer]
      set x [[odb::dbWirePath_point_get $path] getX]
      set y [[odb::dbWirePath_point_get $path] getY]
      break
    }
  }
}
if {$layer eq ""} {
  error "Wire case: [$victim getName] has no wire segment"
}

# Append a stub of two pitches along the layer's direction
set length [expr {2 * [$layer getPitch]}]
set scratch [odb::dbNet_create $block wire_case_stub]
set stub [odb::dbWire_create $scratch]
set encoder [odb::dbWireEncoder]
$encoder begin $stub
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
if {[$layer getDirection] eq "HORIZONTAL"} {
  $encoder addPoint [expr {$x + $length}] $y
} else {
  $encoder addPoint $x [expr {$y + $length}]
}
$encoder end
[$victim getWire] append $stub
odb::dbNet_destroy $scratch

write_db $output
puts "Wire case: [$victim getName] given a stub of $length on [$layer getName] at ($x, $y), written to $output"
