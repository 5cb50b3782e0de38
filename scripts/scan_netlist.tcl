# Scan netlist queries

# Returns the output iterm or input bterm that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Returns the clock port behind a clock pin, tracing back through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net NULL
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
          break
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# Returns the clock port of a register or macro instance
proc instance_clock {inst} {
  foreach name {CLK clk wclk rclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [clock_port $iterm]
    }
  }
  return ""
}

# Returns 1 if the D input of a flop sees another clock domain or an asynchronous port in its
# fan-in cone, 0 if not, and -1 if the cone is too large to decide
proc crossing_receiver {inst clock asynchronous_ports {limit 4000}} {
  set queue [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > $limit} {
      return -1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    if {[string match "*dbBTerm*" $driver]} {
      set port [$driver getName]
      if {$port in $asynchronous_ports} {
        return 1
      }
      set port_clock [expr {[string match ahb_* $port] ? "ahb_hclk" : "core_clk"}]
      if {$port_clock ne $clock} {
        return 1
      }
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      if {[instance_clock $source] ne $clock} {
        return 1
      }
      continue
    }
    foreach pin [$source getITerms] {
      if {[$pin isInputSignal]} {
        lappend queue [$pin getNet]
      }
    }
  }
  return 0
}
