# ECO round procedures

set ::eco_dir [file dirname [file normalize [info script]]]

proc eco_setting {name {default "\0"}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "\0"} {
    error "ECO: $name is not set"
  }
  return $default
}

# Fill, decap and tap cells are neither counted nor compared
proc eco_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} \
    || [string match ENDCAP* [$master getType]] || [$master isFiller]}]
}

# {instance {master x y orientation}} of the counted cells
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![eco_physical $master]} {
      dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The LVT and SLVT views of a cell differ only in their implant layers
proc eco_same_footprint {master other} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} master
  regsub {_ASAP7_75t_(L|SL|R)$} $other {} other
  return [expr {$master eq $other}]
}

proc eco_slvt_share {block} {
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [eco_physical $master]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max($total, 1)}]
}

# Read the functional constraints against the built tree, at the round's period
proc eco_read_sdc {} {
  set period [eco_setting ECO_PERIOD_PS ""]
  if {$period ne ""} {
    set ::env(CORE_PERIOD_PS) $period
  }
  set ::clock_tree_built 1
  read_sdc_strict [eco_setting ECO_SDC $::env(DBA_SDC_FILE)]
  set_propagated_clock [all_clocks]
}

# Read the parasitics of the routed wires at every corner
# Extraction reorders every wire of the database it runs on. A session that goes on to write its database
# extracts in a session of its own (extract.tcl), since the router counted a million violations on wires
# written back after extraction.
proc eco_read_parasitics {database spef} {
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec env ECO_SPEF_DB=$database ECO_SPEF=$spef $openroad -exit -no_splash -threads [thread_count] \
    [file join $::eco_dir extract.tcl] >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
  puts "ECO: parasitics of $database read at corners $::env(CORNERS)"
}

proc eco_timing {label prefix} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "ECO timing, %s, %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $label $corner {*}$figures]
    report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end \
      > ${prefix}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end \
      > ${prefix}_hold_$corner.txt
  }
  report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -group_path_count 3 -fields {slew cap fanout} \
    > ${prefix}_setup_paths.txt
  report_check_types -max_slew -max_capacitance -violators -format end > ${prefix}_electrical.txt
  puts [format "ECO timing, %s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Nets of the clock network: from the clock ports through buffers, inverters and the clock gates' CLK to
# GCLK, down to the registers' and macros' clock pins. eco/wire_diff.py --clock traces the same nets.
proc eco_clock_nets {block {ports {core_clk ahb_hclk}}} {
  set nets [dict create]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "ECO: clock port $port not found"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set through 0
      if {[regexp {^ICG} $master]} {
        set through [expr {[[$iterm getMTerm] getName] eq "CLK"}]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set through 1
      }
      if {!$through} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend queue [$pin getNet]
        }
      }
    }
  }
  return [dict keys $nets]
}
