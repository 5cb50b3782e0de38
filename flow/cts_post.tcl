# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hang each macro clock pin on a buffer of its own, driven from the clock net whose arrival lies
# about 100 ps ahead of the nearest register that shared its net. The macro pin (25 fF) then adds
# no load to a leaf, and the macro captures a little before the registers that feed it launch, which
# leaves hold margin on its inputs.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $::macro_clocks {
  lassign $entry name pin register
  set target [expr {[get_property [get_pins "$register/CLK"] arrival_max_rise] - 100.0}]
  set net [[[$block findInst $register] findITerm CLK] getNet]
  set chosen ""
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
      break
    }
    set inst [$driver getInst]
    set arrival [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {$arrival ne "" && $arrival <= $target} {
      set chosen $net
      break
    }
    set upper NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set upper [$input getNet]
      }
    }
    if {$upper eq "NULL"} {
      break
    }
    set net $upper
  }
  if {$chosen eq ""} {
    set chosen $net
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  set leaf [odb::dbNet_create $block "clknet_macro_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm Y] connect $leaf
  [[$block findInst $name] findITerm $pin] connect $leaf
  lassign [[[$block findInst $register] findITerm CLK] getAvgXY] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  puts [format "Clock tree: %s/%s on clkbuf_macro_%d from %s (register %s at %.1f ps)" $name $pin $index \
    [$chosen getName] $register [expr {$target + 100.0}]]
  incr index
}

# Leaf clock buffers onto their registers, and leaves that spread too far split (clock_leaves.tcl)
source $::env(DBA_FLOW)/clock_leaves.tcl
move_clock_leaves $block 10.0
set keep [dict create]
foreach name $::port_registers {
  dict set keep $name 1
}
split_clock_leaves $block 20.0 $keep

# Bring each clock gate's registers to within 10 ps of their clock's mean arrival, then the port
# registers to within 25 ps
detailed_placement
balance_clock_gates $block 10.0 3
estimate_parasitics -placement
balance_port_registers $block $::port_registers 25.0

# Reorder the scan chains by clock leaf (scan_reorder.tcl)
source $::env(DBA_FLOW)/scan_reorder.tcl
reorder_scan_chains $block

# Read the SDC again with the tree built, so port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(DBA_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks {core_clk ahb_hclk}
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_tns -max

# Report arrivals and hold misses by kind; probe runs stop here with the tree written out
source $::env(DBA_FLOW)/cts_probe.tcl
if {[info exists ::env(DBA_CTS_PROBE)]} {
  orfs_write_db $::env(RESULTS_DIR)/4_probe.odb
  exit 0
}

# Free the hold cells for repair. The platform bars every *xp* cell, and with BUFx2 alone, about
# 18,000 shift and macro hold misses needed two buffers each and ran past the buffer limit.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Repair setup and hold at both corners, then legalize
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

source $::env(DBA_FLOW)/supply_check.tcl
source $::env(DBA_FLOW)/sdc_strict.tcl
check_constraints "clock tree"
