# Hold buffer count by endpoint class

read_db $::env(DBA_DB)
set block [ord::get_db_block]

# List the hold buffers alone, for the stage count of another session
if {[info exists ::env(DBA_NAMES_ONLY)]} {
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      puts "hold-buffer [$inst getName]"
    }
  }
  exit 0
}

# Read the hold buffers of each earlier stage's database: DBA_STAGES holds label=path pairs in flow order
set stages {}
set stage_names [dict create]
if {[info exists ::env(DBA_STAGES)]} {
  foreach pair $::env(DBA_STAGES) {
    lassign [split $pair =] label path
    if {![file exists $path]} {
      error "Hold buffers: no database $path for stage $label"
    }
    set names [dict create]
    set listing [exec env DBA_DB=$path DBA_NAMES_ONLY=1 openroad -exit -no_splash [info script] 2>@ stderr]
    foreach line [split $listing \n] {
      if {[regexp {^hold-buffer (\S+)$} $line - name]} {
        dict set names $name 1
      }
    }
    puts "Hold buffers: stage $label has [dict size $names] ($path)"
    lappend stages $label
    dict set stage_names $label $names
  }
}

# Classify each hold buffer by the pins that its chain of buffers reaches. A buffer ahead of
# combinational logic counts as logic.
set classes [dict create D 0 SI 0 SE 0 macro 0 logic 0]
set by_stage [dict create]
set by_stage_class [dict create]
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

  set placed_by later
  foreach stage $stages {
    if {[dict exists [dict get $stage_names $stage] [$inst getName]]} {
      set placed_by $stage
      break
    }
  }
  dict incr by_stage $placed_by
  dict incr by_stage_class $placed_by,$class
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
if {[llength $stages]} {
  foreach stage [concat $stages later] {
    if {![dict exists $by_stage $stage]} {
      continue
    }
    set parts {}
    foreach class [dict keys $classes] {
      if {[dict exists $by_stage_class $stage,$class]} {
        lappend parts "$class [dict get $by_stage_class $stage,$class]"
      }
    }
    puts [format "Hold buffers: placed by %-12s %6d (%s)" $stage [dict get $by_stage $stage] [join $parts ", "]]
  }
}
