# Hold slack by endpoint

# Writes the hold slack of every register and macro input pin at one corner, on extracted parasitics
# read back from SPEF for a routed database and on placement estimates before routing, as the flow's
# stages see them. Comparing two stages' files gives the loss between a stage's estimate and the
# routed figure (scripts/hold_loss.py).
set corner $::env(DBA_CORNER)
set flavour [dict get {slow SS fast FF} $corner]

# Load the corner's libraries and the database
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

# Read the flow's constraints, with scan_en free so that shift paths are timed too
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires, or estimate them
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef /tmp/hold_slack_[pid].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set source extracted
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source estimated
}
puts "Hold slack: $corner corner, parasitics $source"

# Write each endpoint's slack in ps with its pin kind
set out [open $::env(DBA_OUT) w]
puts $out "pin,kind,hold_ps,setup_ps"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([$master isSequential] || [$master isBlock]) || [regexp {^ICG} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin in {CLK clk wclk rclk}} {
      continue
    }
    set sta_pin [get_pins "[$inst getName]/$pin"]
    set hold [get_property $sta_pin slack_min]
    if {$hold eq "" || abs($hold) > 1e20} {
      continue
    }
    set setup [get_property $sta_pin slack_max]
    if {$setup eq "" || abs($setup) > 1e20} {
      set setup ""
    }
    set kind [expr {[$master isBlock] ? "macro" : ($pin in {D SI SE} ? $pin : "other")}]
    puts $out [format "%s/%s,%s,%.2f,%s" [$inst getName] $pin $kind $hold $setup]
    incr count
  }
}
close $out
puts "Hold slack: $count endpoints written to $::env(DBA_OUT)"
if {$count == 0} {
  error "Hold slack: no endpoint with a hold check"
}
