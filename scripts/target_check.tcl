# Clock tree, Vt and margin check

# Reads a database after the tree at each corner in a session of its own, as sign-off does, and
# reports insertion delay and skew of each clock, the SLVT share of the cells and, at the slow
# corner, the endpoints with less than 50 ps of setup slack. SLVT above 35 % of cells fails, as do
# such endpoints in 5 % of the instances or more, a corner that can't be read and a clock with no
# built tree (a leaf net with more than 64 pins).
set corners {slow fast}
set corner [expr {[info exists ::env(DBA_CORNER)] ? $::env(DBA_CORNER) : ""}]
if {$corner eq ""} {
  set failed 0
  foreach name $corners {
    puts "Target check: corner $name"
    if {[catch {exec env DBA_CORNER=$name openroad -exit -no_splash [info script] >@ stdout 2>@ stderr}]} {
      puts "Target check: corner $name FAILED"
      incr failed
    }
  }
  puts "Target check: [expr {[llength $corners] - $failed}] corners passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# Load the corner's libraries and the database
set flavour [dict get {slow SS fast FF} $corner]
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_${flavour}_nldm_*.lib*] {
  if {[regexp {_(LVT|SLVT)_|INVBUF_RVT} $lib] && ![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
read_db $::env(DBA_DB)
set block [ord::get_db_block]

# Read the functional constraints with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract parasitics from the wires, or estimate them before routing
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

  # Read the extracted parasitics back from a SPEF file. Timed straight after extraction, the same
  # layout read 27 ps more setup slack and 120 ps less insertion delay than sign-off, which times
  # the SPEF.
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] target_check_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "Target check: parasitics extracted from the routed wires and read back from SPEF"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "Target check: parasitics estimated from placement"
}

# Collect clock arrivals at register and macro clock pins, and the largest fanout of a leaf
set arrivals [dict create]
set register_arrivals [dict create]
set macro_arrivals [dict create]
set fanouts [dict create]
set counts [dict create total 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![$master isBlock]} {
    dict incr counts total
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts SLVT
    }
  }
  if {[regexp {^ICG} $name] || !([$master isSequential] || [$master isBlock])} {
    continue
  }
  foreach pin {CLK clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sta_pin [get_pins "[$inst getName]/$pin"]
    set clocks [get_property $sta_pin clocks]
    set arrival [get_property $sta_pin arrival_max_rise]
    if {![llength $clocks] || $arrival eq ""} {
      continue
    }
    set clock [get_property [lindex $clocks 0] full_name]
    dict lappend arrivals $clock $arrival
    if {[$master isBlock]} {
      dict lappend macro_arrivals $clock $arrival
    } else {
      dict lappend register_arrivals $clock $arrival
    }
    set fanout [llength [[$iterm getNet] getITerms]]
    if {![dict exists $fanouts $clock] || $fanout > [dict get $fanouts $clock]} {
      dict set fanouts $clock $fanout
    }
  }
}

# Report insertion delay and skew of each clock
set failures 0
foreach clock [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $clock]]
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / $count}]
  set low [lindex $values 0]
  set high [lindex $values end]
  set fanout [dict get $fanouts $clock]
  set built [expr {$fanout <= 64}]
  if {!$built} {
    incr failures
  }
  puts [format "%-9s %-8s %s  %d sinks, leaves up to %d pins (64 allowed), insertion %.1f ps mean (%.1f to %.1f), skew %.1f ps, 90 %% of sinks within %.1f ps" \
    $clock $corner [expr {$built ? "PASS" : "FAIL"}] $count $fanout $mean $low $high [expr {$high - $low}] \
    [expr {[lindex $values [expr {int($count * 0.95)}]] - [lindex $values [expr {int($count * 0.05)}]]}]]
}

# Report register clock pins alone, and the macros' clock pins apart
proc arrival_summary {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  set window [expr {[lindex $values [expr {int($count * 0.95)}]] - [lindex $values [expr {int($count * 0.05)}]]}]
  return [format "%d pins, mean %.1f ps (%.1f to %.1f), spread %.1f ps, 90 %% within %.1f ps" $count \
    [expr {$sum / $count}] $low $high [expr {$high - $low}] $window]
}
foreach clock [lsort [dict keys $register_arrivals]] {
  puts [format "%-9s %-8s registers  %s" $clock $corner [arrival_summary [dict get $register_arrivals $clock]]]
}
foreach clock [lsort [dict keys $macro_arrivals]] {
  puts [format "%-9s %-8s macros     %s" $clock $corner [arrival_summary [dict get $macro_arrivals $clock]]]
}
foreach clock {core_clk ahb_hclk} {
  if {![dict exists $register_arrivals $clock]} {
    puts "$clock $corner FAIL  no register clock pin carries it"
    incr failures
  }
}

# Report standard-cell area, and the clock network's cells
set area 0.0
set clock_cells 0
set clock_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  set area [expr {$area + $cell_area}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr clock_cells
      set clock_area [expr {$clock_area + $cell_area}]
      break
    }
  }
}
puts [format "area      %-8s %.1f um2 of standard cells, %d clock cells of %.1f um2" $corner $area $clock_cells $clock_area]

# Count hold cells on paths with under 100 ps of setup slack at the slow corner
if {$corner eq "slow"} {
  set hold_cells 0
  set tight_cells 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr hold_cells
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {$slack ne "" && $slack < 100.0} {
          incr tight_cells
        }
      }
    }
  }
  puts [format "hold      %-8s %d of %d hold cells on paths with under 100 ps of setup slack" $corner $tight_cells $hold_cells]
}
foreach clock {core_clk ahb_hclk} {
  if {![dict exists $arrivals $clock]} {
    puts "$clock $corner FAIL  no clock pin carries it"
    incr failures
  }
}

# Count endpoints under 50 ps of setup slack at the slow corner
if {$corner eq "slow"} {
  set endpoints 0
  set tight 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isSequential] || [$master isBlock]) || [regexp {^ICG} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin in {CLK clk wclk rclk SI SE}} {
        continue
      }
      set slack [get_property [get_pins "[$inst getName]/$pin"] slack_max]
      if {$slack eq "" || $slack > 1e20} {
        continue
      }
      incr endpoints
      if {$slack < 50.0} {
        incr tight
      }
    }
  }
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set slack [get_property $port slack_max]
    if {$slack ne "" && $slack < 1e20} {
      incr endpoints
      if {$slack < 50.0} {
        incr tight
      }
    }
  }
  set share [expr {100.0 * $tight / max(1, [dict get $counts total])}]
  set pass [expr {$share < 5.0}]
  if {!$pass} {
    incr failures
  }
  puts [format "margin    %-8s %s  %d of %d endpoints under 50 ps of setup slack, %.2f %% of %d cells (under 5 %% allowed)" \
    $corner [expr {$pass ? "PASS" : "FAIL"}] $tight $endpoints $share [dict get $counts total]]
}

# Hold SLVT to 35 % of the cells
set share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts total])}]
set pass [expr {$share <= 35.0}]
if {!$pass} {
  incr failures
}
puts [format "slvt      %-8s %s  %d of %d cells, %.1f %% (35 %% allowed)" $corner [expr {$pass ? "PASS" : "FAIL"}] \
  [dict get $counts SLVT] [dict get $counts total] $share]
exit [expr {$failures ? 1 : 0}]
