# Balance of the routed clock tree: port registers and branch nets

# The registers reached from the data ports through combinational cones, by the rule of the tree's
# port-register check (cts_pre.tcl): the clock, reset and scan ports are left out, and the search
# stops at registers and macros.
proc find_port_registers {block} {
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
  return [lmap inst [dict keys $registers] {$inst getName}]
}

proc port_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Reports the port registers of each clock against their mean arrival at the corner that is loaded:
# returns a dict of clock to mean, and puts the latest and earliest register.
proc report_port_registers {block names label} {
  set arrivals [dict create]
  foreach name $names {
    set pin [get_pins "$name/CLK"]
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {![llength $clocks] || $arrival eq ""} {
      error "Port registers: no clock arrival at $name/CLK"
    }
    dict lappend arrivals [get_full_name [lindex $clocks 0]] [list $name $arrival]
  }
  set means [dict create]
  dict for {clock entries} $arrivals {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    dict set means $clock $mean
    set sorted [lsort -real -index 1 $entries]
    lassign [lindex $sorted 0] first early
    lassign [lindex $sorted end] last late
    puts [format "Port registers, %s: %s mean %.1f ps over %d registers, latest %s %+.1f ps, earliest %s %+.1f ps" \
      $label $clock $mean [llength $entries] $last [expr {$late - $mean}] $first [expr {$early - $mean}]]
  }
  return $means
}

# Lifts the late leaves of the routed tree. The tree was balanced on estimated wires (cts_post.tcl),
# and routed branch nets can be slower than that estimate: in run routed-1.0.1b the six leaves under
# clknet_4_10__leaf_core_clk_regs and clknet_4_11__leaf_core_clk_regs, 50 to 60 um from their
# drivers, clocked the hint intake's port registers 50 to 73 ps after the mean at SS on the
# extracted wires, where sign-off allows 5 % of the period. A leaf buffer whose latest port register
# is more than limit_ps after its clock's mean takes its input from the net above its driver, where
# the arrival at that net's driver, less the arrival at its own driver's output, estimates the
# change; the leaf moves only where the estimate brings its port registers' latest and earliest
# arrivals nearer the mean, and each net takes at most per_net leaves. Arrivals are those of the
# corner that is loaded.
proc lift_late_leaves {block names limit_ps per_net} {
  set means [report_port_registers $block $names "before the lift"]
  set leaves [dict create]
  foreach name $names {
    set iterm [[$block findInst $name] findITerm CLK]
    set driver [port_net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set clock [get_full_name [lindex [get_property [get_pins "$name/CLK"] clocks] 0]]
    dict lappend leaves [[$driver getInst] getName] [expr {[port_pin_arrival $iterm] - [dict get $means $clock]}]
  }
  set taken [dict create]
  set lifted 0
  dict for {name errors} $leaves {
    set late [tcl::mathfunc::max {*}$errors]
    set early [tcl::mathfunc::min {*}$errors]
    if {$late <= $limit_ps} {
      continue
    }
    set leaf [$block findInst $name]
    if {![regexp {^BUF} [[$leaf getMaster] getName]]} {
      continue
    }
    set input [$leaf findITerm A]
    set driver [port_net_driver [$input getNet]]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upper_net [[[$driver getInst] findITerm A] getNet]
    set upper [port_net_driver $upper_net]
    if {$upper eq "NULL"} {
      continue
    }
    set gain [expr {[port_pin_arrival $driver] - [port_pin_arrival $upper]}]
    set worst [expr {max(abs($late), abs($early))}]
    set estimate [expr {max(abs($late - $gain), abs($early - $gain))}]
    if {$estimate >= $worst || ([dict exists $taken $upper_net] && [dict get $taken $upper_net] >= $per_net)} {
      puts [format "Port registers: leaf %s, %+.1f to %+.1f ps, left (estimate %.1f ps)" $name $early $late $estimate]
      continue
    }
    dict incr taken $upper_net
    $input disconnect
    $input connect $upper_net
    incr lifted
    puts [format "Port registers: leaf %s, %+.1f to %+.1f ps, lifted from %s to %s (%.1f ps earlier estimated)" \
      $name $early $late [[$driver getNet] getName] [$upper_net getName] $gain]
  }
  puts "Port registers: $lifted late leaves lifted"
}

# Hangs the registers of a branch net, a clock net that also feeds clock buffers, on a leaf buffer of
# their own at the middle of their clock pins, fed from the same net: BUFx8 for up to 20 registers, the
# leaf size of the tree (cts.mk), and BUFx12 above. The tree's port balance hangs late port registers
# on such nets (cts_post.tcl), whose routed wires then reach them with slow edges: in the first try of
# run routed-1.0.1c, which lifted the late leaves but left these registers in place, the 30
# hint-intake registers on clknet_4_10__leaf_core_clk_regs read up to 100 ps of clock-pin slew at TT
# after routing, against 60 ps, 50 um from their driver. Returns the new buffer, or NULL where the net
# has no register.
proc split_branch_registers {block net index} {
  set registers {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "Branch split: no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend registers $iterm
    lappend xs $x
    lappend ys $y
  }
  if {![llength $registers]} {
    return NULL
  }
  set master [[ord::get_db] findMaster [expr {[llength $registers] > 20 ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
  set buffer [odb::dbInst_create $block $master "clkbuf_branch_$index"]
  set out [odb::dbNet_create $block "clknet_branch_$index"]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $out
  }
  puts [format "Branch split: %d registers of %s on %s (%s)" [llength $registers] [$net getName] \
    [$buffer getName] [$master getName]]
  return $buffer
}
