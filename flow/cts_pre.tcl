# Clock tree preparation

source $::env(DBA_ROOT)/scripts/scan_netlist.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5, whose resistance is well under the platform's clock default
set_wire_rc -clock -layer M5

# Check that port registers sit on ungated clock nets, so their arrivals stay near the mean.
# The registers are found through the combinational cones of the data ports.
set skipped {core_clk ahb_hclk core_rst_n ahb_hreset_n scan_en}
set registers [dict create]
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $skipped &&
      ![string match scan_* [$bterm getName]]} {
    lappend queue [list [$bterm getNet] [$bterm getIoType]]
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net direction
  if {[dict exists $seen $net,$direction]} {
    continue
  }
  dict set seen $net,$direction 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set input [$iterm isInputSignal]
    if {($direction eq "INPUT" && !$input) || ($direction eq "OUTPUT" && $input)} {
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      if {![regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] in {D QN Q}} {
        dict set registers $inst 1
      }
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND} &&
          (($direction eq "INPUT" && [$pin isOutputSignal]) || ($direction eq "OUTPUT" && [$pin isInputSignal]))} {
        lappend queue [list [$pin getNet] $direction]
      }
    }
  }
}
set gated {}
foreach inst [dict keys $registers] {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "NULL" && ![string match "*dbBTerm*" $driver] &&
      [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    lappend gated [$inst getName]
  }
}
foreach name [lrange $gated 0 63] {
  puts "Clock check: port register $name behind a clock gate"
}
if {[llength $gated]} {
  error "Clock check failed: [llength $gated] of [dict size $registers] port registers behind clock gates"
}
puts "Clock check: [dict size $registers] port registers, none behind a clock gate"
set ::port_registers [lmap inst [dict keys $registers] {$inst getName}]

# Move each clock gate onto the median of its registers, then legalize. The placer puts a gate by
# its enable logic, up to 100 um from its registers, and the builder then hangs the gate's whole
# subtree on one long wire, which made the gated trees late against the free tree (core_clk skew
# 121.9 ps at the slow corner, run routed-clock-layers).
set dbu [$block getDbUnitsPerMicron]
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  lassign [[$inst findITerm GCLK] getAvgXY] - gx gy
  set distance [expr {double(abs($gx - $x) + abs($gy - $y)) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr moved
}
detailed_placement
puts [format "Clock preparation: %d clock gates moved onto their registers, the farthest %.1f um" $moved $farthest]

# Take the macros' clock pins off before the tree, so the builder gives them no tree of their own.
# Each is later hung on the leaf that clocks the nearest register of its old net.
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] - x y
    set nearest ""
    set distance 1e30
    foreach sink [$net getITerms] {
      set other [$sink getInst]
      if {[[$other getMaster] isBlock] || ![[$other getMaster] isSequential] || [regexp {^ICG} [[$other getMaster] getName]]} {
        continue
      }
      lassign [$sink getAvgXY] - sx sy
      set span [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$span < $distance} {
        set distance $span
        set nearest [$other getName]
      }
    }
    if {$nearest eq ""} {
      error "Clock preparation: [$inst getName]/$pin shares its net with no register"
    }
    lappend ::macro_clocks [list [$inst getName] $pin $nearest]
    $iterm disconnect
  }
}
puts "Clock preparation: [llength $::macro_clocks] macro clock pins taken off the tree"
