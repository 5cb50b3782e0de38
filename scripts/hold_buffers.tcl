# Hold buffer count by endpoint class

read_db $::env(DBA_DB)
set block [ord::get_db_block]

# Classify each hold buffer by the pins that its chain of buffers reaches. A buffer ahead of
# combinational logic counts as logic.
set classes [dict create D 0 SI 0 SE 0 macro 0 logic 0]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set class logic
  if {$net eq "NULL"} {
    error "Hold buffers: [$inst getName] drives no net"
  }
  set queue [list $net]
  for {set index 0} {$index < [llength $queue] && $index < 32} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} {
        set class macro
      } elseif {[string match hold* [$sink getName]] || [regexp {^(BUF|HB)} [$master getName]]} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
        continue
      } elseif {[[$iterm getMTerm] getName] in {D SI SE}} {
        set class [[$iterm getMTerm] getName]
      }
    }
    if {$class ne "logic"} {
      break
    }
  }
  dict incr classes $class
}

# Count the flops for the share
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts [format "Hold buffers: %d on %d scan flops (%.1f %%)" $total $flops [expr {100.0 * $total / $flops}]]
dict for {class count} $classes {
  puts [format "Hold buffers: %-6s %6d" $class $count]
}
