# Clock gate cloning and feeding

# Returns the register clock pins that a clock gate drives as {iterm x y} records, or an empty list
# when its output also reaches a macro, another gate or a buffer
proc gate_register_pins {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} {
      return {}
    }
    lassign [$iterm getAvgXY] - x y
    lappend pins [list $iterm $x $y]
  }
  return $pins
}

# Halves a group of pin records along the longer side of its box until each part spans at most the
# limit and holds at most the given number of pins
proc gate_groups {pins limit count} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || (max($width, $height) <= $limit && [llength $pins] <= $count)} {
    return [list $pins]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $count] \
    [gate_groups [lrange $sorted $half end] $limit $count]]
}

# Returns the gate master for a group: the smallest whose output transition at the typical corner
# stays near 40 ps with about 1 fF of pin and wire for each register
proc gate_master {registers} {
  foreach {limit name} {4 ICGx2 8 ICGx3 14 ICGx4 1000 ICGx5} {
    if {$registers <= $limit} {
      return [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
    }
  }
}

# Clones each clock gate whose registers spread over more than the limit, so that every gate drives
# one compact group as a leaf buffer would. Each clone takes the clock, enable and test enable of its
# original and sits at the median of its group. The builder then sees each gate as one sink beside
# the free registers instead of a tree of its own.
proc clone_clock_gates {block limit_um count} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set cloned 0
  set added 0
  set sizes [dict create]
  foreach gate $gates {
    set pins [gate_register_pins $gate]
    if {![llength $pins]} {
      continue
    }
    set groups [gate_groups $pins $limit $count]
    set first 1
    foreach group $groups {
      set master [gate_master [llength $group]]
      dict incr sizes [$master getName]
      set xs [lsort -integer [lmap pin $group {lindex $pin 1}]]
      set ys [lsort -integer [lmap pin $group {lindex $pin 2}]]
      set x [expr {[lindex $xs [expr {[llength $xs] / 2}]] - [$master getWidth] / 2}]
      set y [expr {[lindex $ys [expr {[llength $ys] / 2}]] - [$master getHeight] / 2}]
      if {$first} {
        $gate swapMaster $master
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        set first 0
        continue
      }
      set clone [odb::dbInst_create $block $master "clkgate_clone_$added"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set output [odb::dbNet_create $block "clknet_gate_clone_$added"]
      $output setSigType CLOCK
      [$clone findITerm GCLK] connect $output
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $output
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      $clone setSourceType TIMING
      incr added
    }
    if {[llength $groups] > 1} {
      incr cloned
    }
  }
  dict for {name number} $sizes {
    puts "Clock gates: $number $name"
  }
  puts [format "Clock gates: %d of %d gates cloned into groups of at most %d registers within %.0f um, %d clones added" \
    $cloned [llength $gates] $count $limit_um $added]
  return $added
}

# Returns the clock gate or free-register driver above a clock pin, or NULL when its path to the port
# has neither
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
      return NULL
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]] || [string match clkbuf_free_* [$inst getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

proc pin_arrival {iterm} {
  set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

# Puts a chain of BUFx2 cells ahead of a clock input pin, at the pin
proc delay_clock_pin {block pin count} {
  set small [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set net [$pin getNet]
  lassign [$pin getAvgXY] - x y
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::clock_delay_count]
    set buffer [odb::dbInst_create $block $small "clkbuf_delay_$number"]
    set out [odb::dbNet_create $block "clknet_delay_$number"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {$x - [$small getWidth] / 2}] [expr {$y - [$small getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set net $out
  }
  $pin connect $net
}
set ::clock_delay_count 0

# Gives each clock gate whose registers spread beyond one leaf a leaf buffer for each group of its
# registers, so that the gate drives a small tree of its own that switches only while it is open.
# Returns the gates that got leaves.
proc build_gate_leaves {block limit_um count} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set gates {}
  set added 0
  foreach gate [$block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]]} {
      continue
    }
    set pins [gate_register_pins $gate]
    if {![llength $pins]} {
      continue
    }
    set groups [gate_groups $pins $limit $count]
    if {[llength $groups] < 2} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    foreach group $groups {
      set master [[ord::get_db] findMaster [expr {[llength $group] > 8 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]]
      set xs [lsort -integer [lmap pin $group {lindex $pin 1}]]
      set ys [lsort -integer [lmap pin $group {lindex $pin 2}]]
      set buffer [odb::dbInst_create $block $master "clkbuf_gated_$added"]
      set output [odb::dbNet_create $block "clknet_gated_$added"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {[lindex $xs [expr {[llength $xs] / 2}]] - [$master getWidth] / 2}] \
        [expr {[lindex $ys [expr {[llength $ys] / 2}]] - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      incr added
    }
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    lappend gates $gate
  }
  puts "Clock gates: [llength $gates] gates drive $added leaf buffers of their own"
  return $gates
}

# Feeds each gate that drives leaf buffers one level up its branch of the tree, from the net above
# the tree leaf that the builder hung it on, so that its registers sit two cells below that net, as
# the free registers do behind the tree leaf and their own buffer. At most a few gates join one net.
proc lift_clock_gates {block gates per_net} {
  set lifted 0
  set kept 0
  set taken [dict create]
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver] || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      incr kept
      continue
    }
    set upper_net [[[$driver getInst] findITerm A] getNet]
    set upper [net_driver $upper_net]
    if {$upper eq "NULL" || [string match "*dbBTerm*" $upper] ||
        ([dict exists $taken $upper_net] && [dict get $taken $upper_net] >= $per_net)} {
      incr kept
      continue
    }
    dict incr taken $upper_net
    $clock_pin disconnect
    $clock_pin connect $upper_net
    incr lifted
  }
  puts "Clock gates: $lifted gates fed one level up the tree, $kept left on their leaf"
}

# Puts the free registers of each leaf of the tree behind a buffer of their own, in groups like the
# gates' groups, so that every register sits one cell below the tree's leaves: a clock gate or such a
# buffer. The buffer's delay stands for the gate's, and the gated and free registers then meet without
# moving the gates up the tree or delaying them.
proc drive_free_registers {block clock limit_um count} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  set leaves 0
  set added 0
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver] ||
        ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] || [gate_above $driver] ne "NULL" ||
        [clock_port $driver] ne $clock} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && [$master isSequential] &&
          ![regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [$iterm getAvgXY] - x y
        lappend pins [list $iterm $x $y]
      }
    }
    if {![llength $pins]} {
      continue
    }
    incr leaves
    foreach group [gate_groups $pins $limit $count] {
      set master [[ord::get_db] findMaster [expr {[llength $group] > 8 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]]
      set xs [lsort -integer [lmap pin $group {lindex $pin 1}]]
      set ys [lsort -integer [lmap pin $group {lindex $pin 2}]]
      set buffer [odb::dbInst_create $block $master "clkbuf_free_$added"]
      set output [odb::dbNet_create $block "clknet_free_$added"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {[lindex $xs [expr {[llength $xs] / 2}]] - [$master getWidth] / 2}] \
        [expr {[lindex $ys [expr {[llength $ys] / 2}]] - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      incr added
    }
  }
  puts "Clock gates: free registers of $leaves leaves behind $added buffers of their own"
}

# Sizes every clock buffer, from the leaves up, to the smallest master whose output slew at the slow
# corner on estimated wires is within the limit, which is tighter for buffers that drive other tree
# buffers. With SLVT buffers there the tree met the free registers 14 ps earlier at SS, but the fast
# corner's arrivals drifted apart and global routing left 951 hold endpoints (trial J). The builder's buffers at the last branching level drove up to 36 sinks with 134 ps of
# slew, and the leaves behind them took 128 ps.
proc size_clock_buffers {block limit_ps trunk_limit_ps} {
  set sizes {BUFx2 BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
  set depths [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set depth 0
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && $depth < 64} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
        break
      }
      incr depth
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        set input [[$driver getInst] findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    dict lappend depths $depth $inst
  }
  estimate_parasitics -placement
  set resized 0
  set worst 0.0
  foreach depth [lsort -integer -decreasing [dict keys $depths]] {
    foreach inst [dict get $depths $depth] {
      set name [$inst getName]
      set index [lsearch $sizes [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}]]
      if {$index < 0 || [regexp {^clkbuf_(delay|port)_} $name]} {
        continue
      }

      # Buffers that drive other tree buffers to a tighter slew
      set limit $limit_ps
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] &&
            ![regexp {^clkbuf_(free|gated|delay)_} $load]} {
          set limit $trunk_limit_ps
          break
        }
      }
      set slew [get_property [get_pins $name/Y] slew_max]
      while {$slew > $limit && $index + 1 < [llength $sizes]} {
        incr index
        replace_cell $name [lindex $sizes $index]_ASAP7_75t_L
        set slew [get_property [get_pins $name/Y] slew_max]
        incr resized
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  puts [format "Clock buffers: %d steps up in size, worst output slew %.1f ps at the slow corner" $resized $worst]
}

# Brings each leaf driver's registers, behind a clock gate or a free-register buffer, to within the
# limit of the mean arrival of all registers of its clock: a late driver moves up its own branch, and
# BUFx2 cells go ahead of an early one. At most a few drivers move onto one net in a pass, since each
# adds its pin and wire to that net. Arrivals are the slow corner's on estimated wires, read again
# after each pass.
proc feed_clock_gates {block limit_ps passes per_net} {
  set delayed_total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement

    # Mean arrival of all registers, and each leaf driver's registers
    set sums [dict create]
    set counts [dict create]
    set gates [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set arrival [pin_arrival $clock_pin]
      if {$arrival eq ""} {
        continue
      }
      set clock [clock_port $clock_pin]
      dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $arrival}]
      dict incr counts $clock
      set gate [gate_above $clock_pin]
      if {$gate ne "NULL"} {
        dict lappend gates [$gate getName] $arrival
      }
    }

    set moved 0
    set delayed 0
    set deferred 0
    set errors {}
    set added [dict create]
    dict for {name arrivals} $gates {
      set gate [$block findInst $name]
      set clock_pin [expr {[regexp {^ICG} [[$gate getMaster] getName]] ? [$gate findITerm CLK] : [$gate findITerm A]}]
      set clock [clock_port $clock_pin]
      if {![dict exists $counts $clock]} {
        continue
      }
      set target [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
      set sum 0.0
      foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
      }
      set error [expr {$sum / [llength $arrivals] - $target}]
      lappend errors $error
      if {abs($error) <= $limit_ps} {
        continue
      }
      set net [$clock_pin getNet]
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
        continue
      }
      set base [pin_arrival $driver]

      # Nets above the driver on its own branch
      if {$error > 0} {
        set best $net
        set best_error $error
        set upper $driver
        for {set depth 0} {$depth < 8} {incr depth} {
          set buffer [$upper getInst]
          if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
            break
          }
          set upper_net [[$buffer findITerm A] getNet]
          set upper [net_driver $upper_net]
          if {$upper eq "NULL" || [string match "*dbBTerm*" $upper]} {
            break
          }
          set estimate [expr {$error - $base + [pin_arrival $upper]}]
          if {abs($estimate) < abs($best_error)} {
            set best $upper_net
            set best_error $estimate
          }
        }
        if {$best ne $net} {
          if {[dict exists $added $best] && [dict get $added $best] >= $per_net} {
            incr deferred
            continue
          }
          dict incr added $best
          $clock_pin disconnect
          $clock_pin connect $best
          incr moved
        }
        continue
      }

      # Delay cells for an early driver
      delay_clock_pin $block $clock_pin [expr {max(1, int(round(-$error / 20.0)))}]
      incr delayed_total [expr {max(1, int(round(-$error / 20.0)))}]
      incr delayed
    }
    set errors [lsort -real $errors]
    puts [format "Clock gates: pass %d, leaf drivers from %.1f to %.1f ps of their clock's mean (median %.1f), %d moved up, %d deferred, %d delayed" \
      $pass [lindex $errors 0] [lindex $errors end] [lindex $errors [expr {[llength $errors] / 2}]] $moved $deferred $delayed]
  }
  puts "Clock gates: $delayed_total delay buffers ahead of leaf drivers"
}

# Brings the registers under each leaf of the tree to within the limit of their clock's mean, before
# the leaf drivers are fed one by one: a late leaf buffer moves up its branch, and an early one gets
# BUFx2 cells ahead of it. The builder's branches differ by up to about 50 ps at the slow corner, and
# one chain ahead of a leaf serves all of its drivers.
proc balance_clock_leaves {block limit_ps per_net} {
  estimate_parasitics -placement

  # Registers by the tree leaf above their driver
  set sums [dict create]
  set counts [dict create]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set arrival [pin_arrival $clock_pin]
    if {$arrival eq ""} {
      continue
    }
    set clock [clock_port $clock_pin]
    dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $arrival}]
    dict incr counts $clock
    set gate [gate_above $clock_pin]
    if {$gate eq "NULL"} {
      continue
    }
    set input [expr {[regexp {^ICG} [[$gate getMaster] getName]] ? [$gate findITerm CLK] : [$gate findITerm A]}]
    set driver [net_driver [$input getNet]]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver] || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set branch 0
    foreach load [[$input getNet] getITerms] {
      set name [[$load getInst] getName]
      if {[$load isInputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]] &&
          ![string match clkbuf_free_* $name] && ![string match clkbuf_delay_* $name]} {
        set branch 1
        break
      }
    }
    if {$branch} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] $arrival
  }

  set moved 0
  set delayed 0
  set added 0
  set taken [dict create]
  dict for {name arrivals} $leaves {
    set leaf [$block findInst $name]
    if {$leaf eq "NULL" || [$leaf findITerm A] eq "NULL" || [[$leaf findITerm A] getNet] eq "NULL"} {
      continue
    }
    set input [$leaf findITerm A]
    set clock [clock_port $input]
    if {![dict exists $counts $clock]} {
      continue
    }
    set target [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    set error [expr {$sum / [llength $arrivals] - $target}]
    if {abs($error) <= $limit_ps} {
      continue
    }
    set net [$input getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
      continue
    }
    if {$error > 0} {
      set buffer [$driver getInst]
      if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
        continue
      }
      set upper_net [[$buffer findITerm A] getNet]
      set upper [net_driver $upper_net]
      if {$upper eq "NULL" || [string match "*dbBTerm*" $upper]} {
        continue
      }
      set estimate [expr {$error - [pin_arrival $driver] + [pin_arrival $upper]}]
      if {abs($estimate) < abs($error) && (![dict exists $taken $upper_net] || [dict get $taken $upper_net] < $per_net)} {
        dict incr taken $upper_net
        $input disconnect
        $input connect $upper_net
        incr moved
      }
      continue
    }
    set count [expr {max(1, int(round(-$error / 22.0)))}]
    delay_clock_pin $block $input $count
    incr added $count
    incr delayed
  }
  puts "Clock leaves: [dict size $leaves] tree leaves, $moved late ones moved up, $delayed early ones delayed by $added buffers"
}

# Port registers far from the mean arrival of their clock are pulled in after the other edits. A late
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
