# Constraint check in every mode

# Reads the placed database once for each mode, as sign-off does (SIGNOFF_MODE set, from the
# repository root), plus the flow's own read with scan_en free, and stops on an unmatched name or
# a check_setup finding.
source [file join [file dirname [info script]] .. flow sdc_strict.tcl]
set modes {flow constraints/func.sdc func constraints/func.sdc shift constraints/shift.sdc}
if {[info exists ::env(DBA_SDC_CASE)]} {
  set modes [list flow $::env(DBA_SDC_CASE)]
}
set mode [expr {[info exists ::env(DBA_MODE)] ? $::env(DBA_MODE) : ""}]

if {$mode eq ""} {
  # Run each mode in a session of its own, so that no constraint carries over
  set failed 0
  foreach {name file} $modes {
    puts "SDC check: mode $name"
    if {[catch {exec env DBA_MODE=$name openroad -exit -no_splash [info script] >@ stdout 2>@ stderr}]} {
      puts "SDC check: mode $name FAILED"
      incr failed
    }
  }
  puts "SDC check: [expr {[llength $modes] / 2 - $failed}] passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

define_corners slow fast
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_nldm_*.lib*] {
  if {[regexp {_(LVT|SLVT)_|INVBUF_RVT} $lib] && ![string match *FAKE* $lib]} {
    read_liberty -corner slow $lib
  }
}
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_FF_nldm_*.lib*] {
  if {[regexp {_(LVT|SLVT)_|INVBUF_RVT} $lib] && ![string match *FAKE* $lib]} {
    read_liberty -corner fast $lib
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty -corner slow $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
  read_liberty -corner fast $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
read_db $::env(DBA_DB)
if {$mode ne "flow"} {
  set ::env(SIGNOFF_MODE) $mode
}
read_sdc_strict [dict get $modes $mode]
check_constraints "mode $mode" 0 [expr {$mode eq "shift"}]
