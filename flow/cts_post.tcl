# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the buffer that the core clock port drives next to the pin, with a repeater halfway to the
# tree's root. The builder's repair put it 90 um into the die, and the board's driver then took 47 ps
# at SS to charge that wire.
set port [$block findBTerm core_clk]
set driven [lmap iterm [[$port getNet] getITerms] {$iterm getInst}]
if {[llength $driven] != 1 || ![regexp {^BUF} [[[lindex $driven 0] getMaster] getName]]} {
  error "Clock tree: core_clk drives [llength $driven] cells, expected one buffer"
}
set first [lindex $driven 0]
set root_net [[$first findITerm Y] getNet]
set roots {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots $iterm
  }
}
if {[llength $roots] != 1} {
  error "Clock tree: [$first getName] drives [llength $roots] pins, expected the tree's root"
}
set box [[lindex [$port getBPins] 0] getBBox]
lassign [[lindex $roots 0] getAvgXY] - root_x root_y
set pin_x [expr {[$box xMax] + 2 * $dbu}]
$first setLocation $pin_x [$box yMin]
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_root_repeater]
set middle [odb::dbNet_create $block clknet_root_repeater]
$middle setSigType CLOCK
[lindex $roots 0] disconnect
[$repeater findITerm A] connect $root_net
[$repeater findITerm Y] connect $middle
[lindex $roots 0] connect $middle
$repeater setLocation [expr {($pin_x + $root_x) / 2}] [expr {([$box yMin] + $root_y) / 2}]
$repeater setPlacementStatus PLACED
$repeater setSourceType TIMING
puts [format "Clock tree: %s moved next to the core_clk pin, repeater at %.1f um" [$first getName] \
  [expr {($pin_x + $root_x) / 2.0 / $dbu}]]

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

# Leaf buffers for the gates that span more than one leaf and for the free registers, those gates fed
# a level up, clock buffers sized, then the tree's leaves to within 15 ps of their clock's mean, the
# leaf drivers to within 20 ps and the port registers to within 25 ps of theirs
set gates [build_gate_leaves $block $::env(DBA_LEAF_SPAN) $::env(DBA_LEAF_REGISTERS)]
drive_free_registers $block core_clk $::env(DBA_LEAF_SPAN) $::env(DBA_LEAF_REGISTERS)
lift_clock_gates $block $gates 8
detailed_placement
size_clock_buffers $block 50.0 25.0
balance_clock_leaves $block 15.0 2
balance_clock_leaves $block 15.0 2
feed_clock_gates $block 20.0 3 2
detailed_placement
size_clock_buffers $block 50.0 25.0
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
