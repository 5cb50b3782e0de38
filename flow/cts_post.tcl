# Clock tree completion and timing repair

set block [ord::get_db_block]

# Hang each macro clock pin on the leaf net of its nearest register
foreach entry $::macro_clocks {
  lassign $entry name pin register
  set leaf [[[$block findInst $register] findITerm CLK] getNet]
  [[$block findInst $name] findITerm $pin] connect $leaf
  puts "Clock tree: $name/$pin on [$leaf getName] beside $register"
}

# Read the SDC again with the tree built, so port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(DBA_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

source $::env(DBA_FLOW)/supply_check.tcl
source $::env(DBA_FLOW)/sdc_strict.tcl
check_constraints "clock tree"
