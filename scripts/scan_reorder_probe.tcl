# Scan reorder probe

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/scan_reorder.tcl
foreach name {DBA_DB FLOW_HOME} {
  if {![info exists ::env($name)]} {
    error "Scan reorder probe: $name not set"
  }
}
set database [file normalize $::env(DBA_DB)]
set output [expr {[info exists ::env(DBA_OUT)] ? [file normalize $::env(DBA_OUT)] : ""}]
if {[info exists ::env(DBA_SCAN_CHAINS)]} {
  set chain_count $::env(DBA_SCAN_CHAINS)
} else {
  set stream [open $root/flow/place.mk]
  set found [regexp -line {^export DBA_SCAN_CHAINS\s*=\s*([0-9]+)} [read $stream] -> chain_count]
  close $stream
  if {!$found} {
    error "Scan reorder probe: no DBA_SCAN_CHAINS in flow/place.mk"
  }
}

# Returns the count of SI pins with a hold check and without one, those under 0 ps and under 10 ps
# of hold slack, the worst slack and its pin
proc si_hold {block} {
  set negative 0
  set tight 0
  set checked 0
  set unchecked 0
  set worst Inf
  set worst_pin ""
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/SI"]
    if {![llength $pin]} {
      error "Scan reorder probe: no timing pin for [$inst getName]/SI"
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} {
      incr unchecked
      continue
    }
    incr checked
    if {$slack < 0.0} {
      incr negative
    }
    if {$slack < 10.0} {
      incr tight
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {!$checked} {
    error "Scan reorder probe: no SI pin has a hold check"
  }
  return [list $checked $unchecked $negative $tight $worst $worst_pin]
}

proc report_si_hold {label figures} {
  lassign $figures checked unchecked negative tight worst pin
  puts [format "Scan reorder probe: %-6s %5d SI pins timed (%d unchecked), %5d under 0 ps, %5d under 10 ps, worst %.1f ps at %s" \
    $label $checked $unchecked $negative $tight $worst $pin]
}

# Load the fast corner and the database
puts "Scan reorder probe: reading the fast libraries"
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_FF_nldm_*.lib*] {
  if {[regexp {_(LVT|SLVT)_|INVBUF_RVT} $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
puts "Scan reorder probe: reading $database"
read_db $database
set block [ord::get_db_block]

# Read the constraints with the tree built and scan_en free, as the flow does before repair. The
# sign-off mode would hold scan_en low and take every shift path out of the timing.
cd $root
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "Scan reorder probe: timing the shift links at the fast corner before the reorder"
set before [si_hold $block]
report_si_hold before $before

# Reorder and time again
set start [clock seconds]
reorder_scan_chains $block $chain_count
puts "Scan reorder probe: reorder took [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement
puts "Scan reorder probe: timing the shift links after the reorder"
set after [si_hold $block]
report_si_hold before $before
report_si_hold after $after

if {$output ne ""} {
  write_db $output
  puts "Scan reorder probe: database written to $output"
} else {
  puts "Scan reorder probe: DBA_OUT not set, no database written"
}
