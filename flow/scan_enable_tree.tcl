# Scan enable tree

# The scan enable reaches every scan flop and clock gate. Left to repair_design, its tree had
# buffers driving loads up to 97 um apart, and after routing 71 SE and SI pins broke the slew limit
# of 0.32 ns (run routed-clock-layers). The loads are cut here by location into groups of at most
# 32 pins within about 15 um, each driven by a buffer at its median, and the buffers themselves are
# grouped the same way, eight at a time, up to one root buffer on the scan_en port.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_en] getNet]

# Split a list of {iterm x y} by halving along the longer side of its box
proc enable_groups {pins size span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && max($width, $height) <= $span} {
    return [list $pins]
  }
  if {[llength $pins] < 2} {
    return [list $pins]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [enable_groups [lrange $sorted $half end] $size $span]]
}

# Take the loads off the port net, with any buffers put on it earlier
set loads {}
set buffers {}
set stack [list $port_net]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend stack $out
      }
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lappend loads [list $iterm $x $y]
  }
}
foreach entry $loads {
  [lindex $entry 0] disconnect
}
foreach inst $buffers {
  set out [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$out ne "NULL"} {
    odb::dbNet_destroy $out
  }
}
puts "Scan enable tree: [llength $loads] loads taken off scan_en, [llength $buffers] earlier buffers removed"

# Build the levels from the loads up
set level 0
set count 0
set pins $loads
set leaf [$db findMaster BUFx4_ASAP7_75t_L]
set upper [$db findMaster BUFx8_ASAP7_75t_L]
set root [$db findMaster BUFx12_ASAP7_75t_L]
while {1} {
  set size [expr {$level == 0 ? 32 : 8}]
  set span [expr {round([lindex {15.0 60.0 1e6} [expr {min($level, 2)}]] * $dbu)}]
  set groups [enable_groups $pins $size $span]
  if {[llength $groups] == 1 && $level > 0} {
    break
  }
  set next {}
  foreach group $groups {
    set xs [lsort -integer [lmap pin $group {lindex $pin 1}]]
    set ys [lsort -integer [lmap pin $group {lindex $pin 2}]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    set master [expr {$level == 0 ? $leaf : $upper}]
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$count"]
    set net [odb::dbNet_create $block "scan_enable_$count"]
    [$buffer findITerm Y] connect $net
    foreach pin $group {
      [lindex $pin 0] connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    lappend next [list [$buffer findITerm A] $x $y]
    incr count
  }
  puts "Scan enable tree: level $level, [llength $pins] loads in [llength $groups] groups"
  set pins $next
  incr level
}

# Drive the top level from one root buffer beside the port
set port [$block findBTerm scan_en]
set box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {max([$core xMin], [$box xMax])}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set buffer [odb::dbInst_create $block $root "scan_enable_root"]
set net [odb::dbNet_create $block "scan_enable_top"]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $net
foreach pin $pins {
  [lindex $pin 0] connect $net
}
$buffer setLocation $x [expr {$y - [$root getHeight] / 2}]
$buffer setPlacementStatus PLACED
$buffer setSourceType TIMING
puts "Scan enable tree: [expr {$count + 1}] buffers in [expr {$level + 1}] levels for [llength $loads] loads"
