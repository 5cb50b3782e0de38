# Scan netlist and chain trace

source [file join [file dirname [info script]] scan_netlist.tcl]
set out_dir $::env(DBA_SCAN_OUT)
read_db $::env(DBA_DB)
if {[info exists ::env(DBA_EDIT)] && $::env(DBA_EDIT) ne ""} {
  puts "Scan netlist: database edited by $::env(DBA_EDIT)"
  source $::env(DBA_EDIT)
}
set block [ord::get_db_block]

# A master is physical-only when it has no signal pin (tap cells, fillers, decaps)
set physical {}
set used [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $used $name]} {
    dict incr used $name
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
    dict set used $name -1000000000
  } else {
    dict set used $name 1
  }
}
set masters [open $out_dir/masters.txt w]
foreach name [lsort [dict keys $used]] {
  if {$name ni $physical} {
    puts $masters "$name [expr {[[[ord::get_db] findMaster $name] isBlock] ? "block" : "cell"}] [dict get $used $name]"
  }
}
close $masters
puts "Scan netlist: [dict size $used] masters, physical-only left out: [expr {[llength $physical] ? [join $physical] : "none"}]"
if {[llength $physical]} {
  write_verilog -remove_cells $physical $out_dir/netlist.v
} else {
  write_verilog $out_dir/netlist.v
}

# Black boxes for the macros: their outputs are held low, since no scan path goes through them
set boxes [open $out_dir/blackboxes.v w]
foreach name [lsort [dict keys $used]] {
  set master [[ord::get_db] findMaster $name]
  if {![$master isBlock]} {
    continue
  }
  set ports [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit]} {
      if {[dict exists $ports $base]} {
        lassign [dict get $ports $base] - high
        set bit [expr {max($bit, $high)}]
      }
      dict set ports $base [list $direction $bit]
    } else {
      dict set ports $pin [list $direction -1]
    }
  }
  set declarations {}
  set ties {}
  dict for {port entry} $ports {
    lassign $entry direction high
    lappend declarations "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$port"
    if {$direction eq "output"} {
      lappend ties "  assign $port = '0;"
    }
  }
  puts $boxes "module $name (\n[join $declarations ",\n"]\n);\n[join $ties "\n"]\nendmodule\n"
}
close $boxes

# Clock port behind an instance's clock pin, cached by clock net since clock nets are large
set clock_cache [dict create]
proc cached_clock {inst} {
  global clock_cache
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {![dict exists $clock_cache $net]} {
    dict set clock_cache $net [instance_clock $inst]
  }
  return [dict get $clock_cache $net]
}

# Chain trace: flops, lockup latches (with the level at which they are open and their clock),
# inverting stages and how the trace ended
set chains [open $out_dir/chains.txt w]
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set inversions 0
  set latches {}
  set clocks {}
  set end "open"
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {$net eq "NULL"} {
      set end "open"
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set end "undriven:[$net getName]"
      break
    }
    if {[string match "*dbBTerm*" $driver]} {
      set end "port:[$driver getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^SDF([HL])} $master -> edge] && $pin eq "QN"} {
      incr flops
      incr inversions
      set clock [cached_clock $inst]
      if {[lindex $clocks 0] ne "$clock/$edge"} {
        set clocks [linsert $clocks 0 "$clock/$edge"]
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^DL([LH])} $master -> level] && $pin eq "Q"} {
      # DLL is open while its clock is low, DHL while it is high
      lappend latches "[$inst getName]/[expr {$level eq "L" ? "low" : "high"}]/[cached_clock $inst]/after_$flops"
      set net [[$inst findITerm D] getNet]
    } else {
      set end "cell:[$inst getName]($master/$pin)"
      break
    }
  }
  # Latches were met from the output end: after_N counts flops between the latch and scan_out
  puts $chains [format "chain %d flops %d inversions %d end %s clocks %s latches %s" $chain $flops $inversions \
    $end [expr {[llength $clocks] ? [join $clocks ,] : "-"}] [expr {[llength $latches] ? [join $latches ,] : "-"}]]
}
close $chains
puts "Scan netlist: $chain chains traced"
