# Leaf clock buffers onto their registers
#
# The tree builder clusters the registers behind a clock gate by the buffer's load and puts each leaf
# buffer at a branch point of the gate's own tree, which can lie far from the registers it drives:
# after the first routed run, 34 of 466 leaf buffers stood 50 to 108 um from the median of their
# registers, such as the one of gen_builder[0].u_builder.gen_row[10].row_clk, 60 um east of its 16
# flops, and their clock pins had up to 288 ps of slew at TT in global routing against 60 ps (run
# routed-clock-layers). Each leaf buffer that lies more than 10 um from the median of its registers
# is moved onto it; the net above it then carries one buffer input over that distance instead of
# all the registers' clock pins. A leaf net may also drive the buffers of macro clock pins
# (cts_post.tcl), which stay where they are, and the builder's dummy loads (clkload*), which move
# with the buffer. Sourced by cts_post.tcl before legalization.

proc move_clock_leaves {block limit_um} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set leaves 0
  set largest 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set xs {}
    set ys {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
        continue
      }
      if {[regexp {^BUF} [$master getName]]} {
        continue
      }
      if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    if {$driver eq "" || !$leaf || [llength $xs] < 2 || [llength [$net getBTerms]]} {
      continue
    }
    set buffer [$driver getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    incr leaves
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    lassign [$driver getAvgXY] - bx by
    set distance [expr {double(abs($bx - $x) + abs($by - $y)) / $dbu}]
    if {$distance <= $limit_um} {
      continue
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    foreach dummy $dummies {
      $dummy setLocation [expr {$x - [[$dummy getMaster] getWidth] / 2}] [expr {$y - [[$dummy getMaster] getHeight] / 2}]
      $dummy setPlacementStatus PLACED
    }
    incr moved
    set largest [expr {max($largest, $distance)}]
  }
  puts [format "Clock leaves: %d of %d leaf buffers moved onto the median of their registers, the farthest %.1f um away" \
    $moved $leaves $largest]
  return $moved
}

# Leaf nets whose registers still spread over more than a given span, such as the rows of a builder
# whose 14 to 16 flops lie over 60 to 74 um, are split: their registers are halved along the longer
# side of their box until each group spans at most the limit, and each group gets a buffer of its
# own at its median, driven from the old leaf net. Every register of a split leaf gets the same one
# extra buffer, so the leaf's registers stay balanced among themselves. Leaves of two or three
# registers are split too: after the first split, such leaves 45 to 115 um wide kept clock pins
# over the slew limit (run routed-clock-leaves). Leaves that hold port registers stay whole, because
# the extra buffer put the port registers of split leaves up to 155.2 ps after the mean of the
# others (run routed-clock-leaves).
proc leaf_groups {pins limit} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || max($width, $height) <= $limit} {
    return [list $pins]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [leaf_groups [lrange $sorted $half end] $limit]]
}

proc split_clock_leaves {block limit_um {keep {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set large [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set split 0
  set added 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver ""
    set pins {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[regexp {^BUF} [$master getName]] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]] ||
          [dict exists $keep [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] - x y
      lappend pins [list $iterm $x $y]
    }
    if {$driver eq "" || !$leaf || [llength $pins] < 2 || [llength [$net getBTerms]] ||
        ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set groups [leaf_groups $pins $limit]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    foreach group $groups {
      set xs [lsort -integer [lmap pin $group {lindex $pin 1}]]
      set ys [lsort -integer [lmap pin $group {lindex $pin 2}]]
      set x [lindex $xs [expr {[llength $xs] / 2}]]
      set y [lindex $ys [expr {[llength $ys] / 2}]]
      set master [expr {[llength $group] > 8 ? $large : $small}]
      set buffer [odb::dbInst_create $block $master "clkbuf_split_$added"]
      set leaf_net [odb::dbNet_create $block "clknet_split_$added"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      incr added
    }
  }
  puts [format "Clock leaves: %d leaf nets over %.0f um split, %d buffers added" $split $limit_um $added]
  return $added
}

# Port registers far from the mean arrival of their clock are pulled in after the leaf edits. A late
# register moves up the tree to the net whose arrival comes nearest the mean, and an early one gets
# BUFx2 cells ahead of its clock pin, about 25 ps each at the slow corner. Arrivals are the slow
# corner's on estimated wires.
proc balance_port_registers {block names limit_ps} {
  set arrivals [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    set clock [instance_clock $inst]
    set arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
    dict lappend arrivals $clock [list $inst $arrival]
  }
  set small [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set moved 0
  set delayed 0
  set added 0
  dict for {clock entries} $arrivals {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    foreach entry $entries {
      lassign $entry inst arrival
      set clock_pin [$inst findITerm CLK]
      if {$arrival > $mean + $limit_ps} {
        set net [$clock_pin getNet]
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
          continue
        }
        set base [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
        set best $net
        set best_error [expr {$arrival - $mean}]
        for {set depth 0} {$depth < 8} {incr depth} {
          set buffer [$driver getInst]
          if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
            break
          }
          set upper [[$buffer findITerm A] getNet]
          set driver [net_driver $upper]
          if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
            break
          }
          set upper_arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
          set estimate [expr {$arrival - $base + $upper_arrival}]
          if {abs($estimate - $mean) < abs($best_error)} {
            set best $upper
            set best_error [expr {$estimate - $mean}]
          }
        }
        if {$best ne $net} {
          $clock_pin disconnect
          $clock_pin connect $best
          incr moved
        }
      } elseif {$arrival < $mean - $limit_ps} {
        set count [expr {max(1, int(round(($mean - $arrival) / 25.0)))}]
        set net [$clock_pin getNet]
        lassign [$clock_pin getAvgXY] - x y
        $clock_pin disconnect
        for {set index 0} {$index < $count} {incr index} {
          set buffer [odb::dbInst_create $block $small "clkbuf_port_$added"]
          set out [odb::dbNet_create $block "clknet_port_$added"]
          $out setSigType CLOCK
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $out
          $buffer setLocation [expr {$x - [$small getWidth] / 2}] [expr {$y - [$small getHeight] / 2}]
          $buffer setPlacementStatus PLACED
          $buffer setSourceType TIMING
          set net $out
          incr added
        }
        $clock_pin connect $net
        incr delayed
      }
    }
    puts [format "Port registers: %s mean %.1f ps over %d registers" $clock $mean [llength $entries]]
  }
  puts "Port registers: $moved late registers moved up the tree, $delayed early ones delayed by $added buffers"
}

# Clock gates whose registers arrive far from the mean of all registers of their clock are moved in
# the tree. After the leaf edits the registers of each gate lay within 15 ps of each other on
# average, but the gates' means spread from 411 to 539 ps at the slow corner, because the builder
# balanced the gates as sinks without their own subtrees (run placement probe of the shared-bay
# floorplan). A late gate moves up to the net whose arrival brings its registers nearest the mean,
# and an early one gets BUFx2 cells ahead of its clock pin. The arrivals are read again after each
# pass, since the first estimate of a buffer's delay is rough.
proc gate_register_arrivals {block} {
  set gates [dict create]
  set counts [dict create]
  set totals [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set clock [clock_port $clock_pin]
    dict incr counts $clock
    dict set totals $clock [expr {([dict exists $totals $clock] ? [dict get $totals $clock] : 0.0) + $arrival}]
    set net [$clock_pin getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
        break
      }
      set buffer [$driver getInst]
      if {[regexp {^ICG} [[$buffer getMaster] getName]]} {
        dict lappend gates [$buffer getName] $arrival
        break
      }
      set net [[$buffer findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }
  set means [dict create]
  dict for {clock count} $counts {
    dict set means $clock [expr {[dict get $totals $clock] / $count}]
  }
  return [list $gates $means]
}

proc balance_clock_gates {block limit_ps passes} {
  set small [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    lassign [gate_register_arrivals $block] gates means
    set moved 0
    set delayed 0
    set worst 0.0
    dict for {name arrivals} $gates {
      set gate [$block findInst $name]
      set clock_pin [$gate findITerm CLK]
      set mean [dict get $means [clock_port $clock_pin]]
      set sum 0.0
      foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
      }
      set error [expr {$sum / [llength $arrivals] - $mean}]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) <= $limit_ps} {
        continue
      }
      set net [$clock_pin getNet]
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
        continue
      }
      set base [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
      if {$error > 0} {
        set best $net
        set best_error $error
        for {set depth 0} {$depth < 8} {incr depth} {
          set buffer [$driver getInst]
          if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
            break
          }
          set upper [[$buffer findITerm A] getNet]
          set driver [net_driver $upper]
          if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
            break
          }
          set upper_arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
          set estimate [expr {$error - ($base - $upper_arrival)}]
          if {abs($estimate) < abs($best_error)} {
            set best $upper
            set best_error $estimate
          }
        }
        if {$best ne $net} {
          $clock_pin disconnect
          $clock_pin connect $best
          incr moved
        }
      } else {
        set count [expr {max(1, int(round(-$error / 20.0)))}]
        lassign [$clock_pin getAvgXY] - x y
        $clock_pin disconnect
        for {set index 0} {$index < $count} {incr index} {
          set buffer [odb::dbInst_create $block $small "clkbuf_gate_$added"]
          set out [odb::dbNet_create $block "clknet_gate_$added"]
          $out setSigType CLOCK
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $out
          $buffer setLocation [expr {$x - [$small getWidth] / 2}] [expr {$y - [$small getHeight] / 2}]
          $buffer setPlacementStatus PLACED
          $buffer setSourceType TIMING
          set net $out
          incr added
        }
        $clock_pin connect $net
        incr delayed
      }
    }
    puts [format "Clock gates: pass %d, worst gate %.1f ps from its clock's mean, %d moved up, %d delayed" \
      $pass $worst $moved $delayed]
  }
  puts "Clock gates: $added delay buffers ahead of clock gates"
}
