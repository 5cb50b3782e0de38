# Clock power estimate

proc fail {text} {
  puts "Clock power: $text"
  puts "CLOCK POWER FAIL"
  exit 1
}

# Check the inputs
foreach name {DBA_DB DBA_ACTIVITY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "$::env($name) ($name) not found"
  }
}

# Read the gate table and the register activity
set handle [open $::env(DBA_ACTIVITY)]
set lines [split [read $handle] "\n"]
close $handle
set data_activity ""
set header ""
set duties [dict create]
set enable_names [dict create]
set number 0
foreach line $lines {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string index $line 0] eq "#"} {
    regexp {^# register_activity ([0-9.eE+-]+) } $line -> data_activity
    continue
  }
  if {$header eq ""} {
    set header $line
    if {$header ne "instance,clock,duty,enable_net,gclk_net"} {
      fail "$::env(DBA_ACTIVITY) has an unknown header: $header"
    }
    continue
  }
  set fields [split $line ,]
  lassign $fields instance clock duty enable_net
  if {[llength $fields] != 5 || $clock eq "" || ![string is double -strict $duty] || $duty < 0 || $duty > 1} {
    fail "$::env(DBA_ACTIVITY) line $number not understood: $line"
  }
  dict set duties $instance [list $clock $duty]
  dict set enable_names $enable_net [list $clock $duty]
}
if {![dict size $duties]} {
  fail "$::env(DBA_ACTIVITY) lists no clock gate"
}
if {[info exists ::env(DBA_DATA_ACTIVITY)] && $::env(DBA_DATA_ACTIVITY) ne ""} {
  set data_activity $::env(DBA_DATA_ACTIVITY)
  set data_source "DBA_DATA_ACTIVITY"
} else {
  set data_source "mean register toggle rate of the workload, from $::env(DBA_ACTIVITY)"
}
if {![string is double -strict $data_activity] || $data_activity < 0} {
  fail "no register activity in $::env(DBA_ACTIVITY) and no DBA_DATA_ACTIVITY"
}
puts "Clock power: [dict size $duties] clock gates in $::env(DBA_ACTIVITY)"

# Load the typical libraries and the database
suppress_message STA 1212
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_TT_nldm_*.lib*] {
  if {[regexp {_(LVT|SLVT)_|INVBUF_RVT} $lib] && ![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
read_db $::env(DBA_DB)
set block [ord::get_db_block]
puts "Clock power: database $::env(DBA_DB), written [clock format [file mtime $::env(DBA_DB)] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"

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

  # Read the extracted parasitics back from SPEF, as the target check does, because sign-off times
  # the SPEF
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_power_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "Clock power: parasitics extracted from the routed wires and read back from SPEF"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "Clock power: parasitics estimated from placement"
}

# Set the data activity on every cell output outside the clock network and on the inputs. The
# global setting (set_power_activity -global) would override the enable duties below and run every
# gated clock at the clock's own rate. Left to propagate from the registers instead, the activity
# grows through deep logic, and the combinational group read 5.19 mW against 0.38 mW on release
# 1.0 after the tree.
set outputs {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
  if {![llength [get_property $pin clocks]]} {
    lappend outputs $pin
  }
}
set_power_activity -input -activity $data_activity -duty 0.5
set_power_activity -pins $outputs -activity $data_activity -duty 0.5
puts [format "Clock power: data activity %.5f toggles per cycle on %d cell outputs and the inputs (%s)" \
  $data_activity [llength $outputs] $data_source]

# Find each gate's duty by its name, else by its enable net. The database escapes the brackets of
# names that the table gives plain.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  fail "no clock gate in the database"
}
set net_duties [dict create]
set found [dict create]
foreach inst $gates {
  set name [plain [$inst getName]]
  if {[dict exists $duties $name]} {
    dict set found $name 1
    set net [[$inst findITerm ENA] getNet]
    if {$net ne "NULL"} {
      dict set net_duties [plain [$net getName]] [dict get $duties $name]
    }
  }
}
set absent [expr {[dict size $duties] - [dict size $found]}]

proc enable_entry {net} {
  global net_duties enable_names
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set name [plain [$net getName]]
    if {[dict exists $net_duties $name]} {
      return [dict get $net_duties $name]
    }
    if {[dict exists $enable_names $name]} {
      return [dict get $enable_names $name]
    }

    # Step back over a buffer that repair put on the enable
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set counts [dict create name 0 net 0 none 0]
set missing {}
set annotated {}
foreach inst $gates {
  set name [$inst getName]
  if {[dict exists $duties [plain $name]]} {
    set entry [dict get $duties [plain $name]]
    dict incr counts name
  } else {
    set entry [enable_entry [[$inst findITerm ENA] getNet]]
    if {![llength $entry]} {
      dict incr counts none
      lappend missing $name
      continue
    }
    dict incr counts net
  }
  # Give the enable its duty and no toggles. This OpenSTA adds half the enable's toggle rate to the
  # gated clock, as if the enable were not latched.
  lassign $entry clock duty
  set_power_activity -pins [get_pins $name/ENA] -activity 0 -duty $duty -clock [get_clocks $clock]
  lappend annotated [list $name $clock $duty]
}
set total [llength $gates]
puts [format "Clock power: %d clock gates in the database, %d found by name, %d by enable net, %d without a duty" \
  $total [dict get $counts name] [dict get $counts net] [dict get $counts none]]
if {$absent} {
  puts "Clock power: $absent gates of the table are not in the database"
}
foreach name [lrange $missing 0 9] {
  puts "Clock power:   no duty for [plain $name]"
}
if {[dict get $counts none] > 0.01 * $total} {
  fail [format "%d of %d clock gates (%.1f %%) have no duty, over the 1 %% allowed" [dict get $counts none] $total \
    [expr {100.0 * [dict get $counts none] / $total}]]
}

# Report power, and read the groups back
set report [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_power_[pid].rpt]
report_power > $report
set handle [open $report]
set text [read $handle]
close $handle
file delete $report
puts -nonewline $text
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage sum] ||
      ![string is double -strict $sum]} {
    fail "report_power has no $group line"
  }
  dict set groups $group $sum
}

# Check that every gated clock runs at its gate's duty
set worst 0.0
set worst_gate ""
foreach record $annotated {
  lassign $record name clock duty
  set clock_density [lindex [get_property [get_pins $name/CLK] activity] 0]
  set gated_density [lindex [get_property [get_pins $name/GCLK] activity] 0]
  if {![string is double -strict $clock_density] || $clock_density <= 0 || ![string is double -strict $gated_density]} {
    fail "no activity on the clock pins of $name"
  }
  set error [expr {abs($gated_density / $clock_density - $duty)}]
  if {$error > $worst} {
    set worst $error
    set worst_gate $name
  }
}
if {$worst > 0.001} {
  fail [format "the gated clock of %s runs %.3f off its duty; the enable duty is not reaching the clock network" \
    [plain $worst_gate] $worst]
}
puts [format "Clock power: %d gated clocks run at their gates' duty (largest difference %.4f)" [llength $annotated] $worst]

# Summarize
set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
puts [format "Clock power: sequential %.2f mW, combinational %.2f mW, clock %.2f mW, macros %.2f mW, total %.2f mW" \
  [expr {1e3 * [dict get $groups Sequential]}] [expr {1e3 * [dict get $groups Combinational]}] \
  [expr {1e3 * [dict get $groups Clock]}] [expr {1e3 * [dict get $groups Macro]}] [expr {1e3 * [dict get $groups Total]}]]
puts [format "Clock power: %.2f mW of %.2f mW standard cells" [expr {1e3 * [dict get $groups Clock]}] [expr {1e3 * $cells}]]
