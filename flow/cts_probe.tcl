# Clock tree probe: arrival spread by kind of sink, and hold misses by kind of endpoint, before any
# repair. Sourced by cts_post.tcl when DBA_CTS_PROBE is set; it changes nothing in the database.

proc probe_stats {label values} {
  if {![llength $values]} {
    puts [format "Probe: %-28s none" $label]
    return
  }
  set sorted [lsort -real $values]
  set n [llength $sorted]
  set sum 0.0
  foreach v $sorted {
    set sum [expr {$sum + $v}]
  }
  puts [format "Probe: %-28s n %6d  min %7.1f  p5 %7.1f  mean %7.1f  p95 %7.1f  max %7.1f" $label $n \
    [lindex $sorted 0] [lindex $sorted [expr {int($n * 0.05)}]] [expr {$sum / $n}] \
    [lindex $sorted [expr {int($n * 0.95)}]] [lindex $sorted end]]
}

set block [ord::get_db_block]
set free {}
set gated {}
set macros {}
set hold_d 0
set hold_si 0
set hold_macro 0
set hold_other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set mname [$master getName]
  if {[$master isBlock]} {
    foreach pin {clk wclk rclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set p [get_pins -quiet "[$inst getName]/$pin"]
        if {[llength $p]} {
          lappend macros [expr {[get_property $p arrival_max_rise] * 1.0}]
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
        set p [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $p]} {
          set s [get_property $p slack_min]
          if {$s ne "" && $s < 0} {
            incr hold_macro
          }
        }
      }
    }
    continue
  }
  if {![$master isSequential] || [regexp {^ICG} $mname]} {
    continue
  }
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
    continue
  }
  set p [get_pins -quiet "[$inst getName]/CLK"]
  if {![llength $p]} {
    continue
  }
  set arrival [get_property $p arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  set behind_gate 0
  set net [$clk getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
      break
    }
    set dinst [$driver getInst]
    if {[regexp {^ICG} [[$dinst getMaster] getName]]} {
      set behind_gate 1
      break
    }
    set net NULL
    foreach input [$dinst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  if {$behind_gate} {
    lappend gated $arrival
  } else {
    lappend free $arrival
  }
  foreach pin {D SI SE} {
    set p [get_pins -quiet "[$inst getName]/$pin"]
    if {[llength $p]} {
      set s [get_property $p slack_min]
      if {$s ne "" && $s < 0} {
        if {$pin eq "D"} {
          incr hold_d
        } elseif {$pin eq "SI"} {
          incr hold_si
        } else {
          incr hold_other
        }
      }
    }
  }
}
probe_stats "ungated register clocks" $free
probe_stats "gated register clocks" $gated
probe_stats "macro clocks" $macros
puts "Probe: hold misses before repair: D $hold_d, SI $hold_si, SE $hold_other, macro inputs $hold_macro"

# Port registers against the mean of their clock
if {[info exists ::port_registers]} {
  set arrivals [dict create]
  foreach name $::port_registers {
    set arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict lappend arrivals [instance_clock [$block findInst $name]] $arrival
    }
  }
  dict for {clock values} $arrivals {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    set spread [lmap value $values {expr {abs($value - $mean)}}]
    set over 0
    foreach value $spread {
      if {$value > 50.0} {
        incr over
      }
    }
    probe_stats "port registers $clock" $values
    puts [format "Probe: port registers %s: largest distance from the mean %.1f ps, %d over 50 ps" $clock \
      [tcl::mathfunc::max {*}$spread] $over]
  }
}
