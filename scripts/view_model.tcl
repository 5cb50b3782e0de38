# Timing model port timing

source [file join [file dirname [info script]] view_timing.tcl]
set corner $::env(DBA_CORNER)
set derates $::env(DBA_DERATES)
read_corner_liberty $corner
read_liberty $::env(DBA_LIBERTY)
set model [get_lib_cells */dba_engine]
if {[llength $model] != 1} {
  error "View timing: $::env(DBA_LIBERTY) holds no dba_engine cell"
}

# Read the reference arrivals
set references [dict create]
set in [open $::env(DBA_FLAT_TABLE)]
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "reference"} {
    lassign $line - clock pin late early
    dict set references $clock [list $late $early]
  }
}
close $in
if {[dict size $references] != 2} {
  error "View timing: $::env(DBA_FLAT_TABLE) gives [dict size $references] reference arrivals, 2 expected"
}

# Wrap the model in a top
set buses [dict create]
foreach pin [get_lib_pins */dba_engine/*] {
  set name [get_name $pin]
  if {[$pin is_bus]} {
    continue
  }
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
  dict set directions [regsub {\[.*} $name {}] [get_property $pin direction]
}
set top $::env(DBA_TABLE_DIR)/model_top_$corner.v
set out [open $top w]
puts $out "module dba_engine_top ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $out "  [dict get $directions $base] $range$base;"
}
set connections {}
foreach base [dict keys $buses] {
  lappend connections ".$base\($base\)"
}
puts $out "  dba_engine u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $top
link_design dba_engine_top

# Count the port budgets from the flat layout's reference arrival. The SDC's budgets count from the
# mean clock arrival at the registers, which the model has no registers to find, so each budget is
# moved by the arrival at the reference pin: late for -max and early for -min, as OpenSTA takes it.
proc move_budget {sign arguments} {
  set clock ""
  set side ""
  set value -1
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-clock"} {
      incr index
      set clock [lindex $arguments $index]
    } elseif {$word in {-max -min}} {
      set side $word
    } elseif {$word eq "-reference_pin"} {
      error "View timing: a budget with a reference pin in the model's top ($arguments)"
    } elseif {![string match -* $word] && $value < 0} {
      set value $index
    }
  }
  if {$clock eq "" || $side eq "" || $value < 0} {
    error "View timing: a budget without clock, -max or -min ($arguments)"
  }
  lassign [dict get $::references $clock] late early
  set offset [expr {$side eq "-max" ? $late : $early}]
  return [lreplace $arguments $value $value [expr {[lindex $arguments $value] + $sign * $offset}]]
}
rename set_input_delay sdc_input_delay
rename set_output_delay sdc_output_delay
proc set_input_delay {args} {
  sdc_input_delay {*}[move_budget 1 $args]
}
proc set_output_delay {args} {
  sdc_output_delay {*}[move_budget -1 $args]
}

# Time the model under the functional constraints
puts "View timing: model $corner, constraints/func.sdc at a core_clk period of $::env(CORE_PERIOD_PS) ps"
set ::env(SIGNOFF_MODE) func
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$derates eq "none"} {
  unset_timing_derate
}
write_port_slacks $::env(DBA_TABLE_DIR)/model_${corner}_$derates.txt "model $corner, [expr {$derates eq "none" ? "no derates" : "derates of the SDC"}]"
