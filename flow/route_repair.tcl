# Post-route repair

# Repairs the last slew, clock slew and hold misses of the routed database on extracted parasitics.
# Every cell that was placed before stays LOCKED, so only new and resized cells move. The repaired
# database then goes to the route of the changed nets (DBA_REPAIR_REPAIRED), or every signal net is
# routed again from its global-route guides.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DBA_FLOW)/tree_balance.tcl
load_design $::env(DBA_REPAIR_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
set output [expr {[info exists ::env(DBA_REPAIR_OUTPUT)] ? $::env(DBA_REPAIR_OUTPUT) : ""}]
if {$output eq "" && ![info exists ::env(DBA_REPAIR_REPAIRED)]} {
  error "Route repair: neither DBA_REPAIR_REPAIRED nor DBA_REPAIR_OUTPUT is set"
}
set reports $::env(REPORTS_DIR)

# Read the functional constraints against the built tree
set ::clock_tree_built 1
if {[info exists ::env(DBA_REPAIR_PERIOD_PS)]} {
  set ::env(CORE_PERIOD_PS) $::env(DBA_REPAIR_PERIOD_PS)
}
read_sdc $::env(DBA_SDC_FILE)
set_propagated_clock [all_clocks]

# Global routes for every net, so that repair times new nets on global-route parasitics
source $::env(DBA_FLOW)/route_pre.tcl
global_route -congestion_iterations 30 -verbose

# Extract the routed wires and annotate each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/route_repair_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note each cell, its place and master, and each net's pins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Lock the placed cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Late leaves of the port registers take their input a level up the tree (tree_balance.tcl), judged
# on the extracted wires before any other change
lift_late_leaves $block [find_port_registers $block] 40.0 8

# Register clock pins over 85 ps of slew at the slow corner. Sign-off allows 60 ps at the typical
# corner, where the routed tree's worst register pin had 84.6 ps and about 140 ps at the slow corner,
# so 85 ps at the slow corner stands for about 51 ps at the typical one. A register file's clock pin
# reads lower at the slow corner than at the typical one against the 60 ps (gen_lane[0].u_lane.u_ctx_even.u_mem/rclk,
# 62.3 ps at the typical corner in run signoff-shared-bay, under 85 ps at the slow one), so macro
# pins are held to 50 ps at the slow corner.
proc slow_clock_pins {limit macro_limit} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "Route repair: no cell pin for clock pin [get_full_name $pin]"
    }
    if {$slew > ([[[$iterm getInst] getMaster] isBlock] ? $macro_limit : $limit)} {
      if {[$iterm getNet] eq "NULL"} {
        error "Route repair: no net for clock pin [get_full_name $pin]"
      }
      set net [$iterm getNet]
      dict set nets $net [expr {max($slew, [expr {[dict exists $nets $net] ? [dict get $nets $net] : 0.0}])}]
    }
  }
  return $nets
}

# Each clock net with such pins gets its driver one size larger and, where the driver stands more
# than 10 um from the middle of its sink pins, moved there. The nets of the routed tree that broke the
# limit were wire-bound: clknet_leaf_89_core_clk_regs (9 of the 10 register pins over 60 ps at the
# typical corner) has its BUFx8 at one end of 19 sinks spread over 86 um, and upsizing the drivers
# alone left the slew within 6 % of where it was (this stage's first trial). A driver whose net also
# feeds clock buffers is not moved, since that lengthens the net above it and delays every register
# below it (run routed-1.0.1b moved clkbuf_4_10__f_core_clk_regs 51.0 um, and the hint intake's port
# registers under it arrived 32 ps later at SS): its registers get a leaf buffer of their own instead
# (tree_balance.tcl).
set larger {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set dbu [$block getDbUnitsPerMicron]
set slow [slow_clock_pins 85.0 50.0]
puts "Route repair: [dict size $slow] clock nets with register pins over 85 ps (macros 50 ps) at the slow corner"
set upsized 0
set moved 0
set splits 0
dict for {net worst} $slow {
  set driver NULL
  set branch 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set branch 1
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "Route repair: no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "NULL"} {
    puts [format "Route repair: clock net %s, %.1f ps, no driving cell" [$net getName] $worst]
    continue
  }
  set master [[$driver getMaster] getName]
  $driver setPlacementStatus PLACED
  set action {}
  if {[dict exists $larger $master]} {
    replace_cell [$driver getName] [dict get $larger $master]
    lappend action "$master to [dict get $larger $master]"
    incr upsized
  }
  set box [$driver getBBox]
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set dx [expr {$cx - ([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {$cy - ([$box yMin] + [$box yMax]) / 2}]
  if {$branch} {
    set split [split_branch_registers $block $net $splits]
    if {$split ne "NULL"} {
      lappend action "registers on [$split getName]"
      incr splits
    }
  } elseif {hypot($dx, $dy) > 10 * $dbu} {
    lassign [$driver getLocation] x y
    $driver setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    lappend action [format "moved %.1f um" [expr {hypot($dx, $dy) / $dbu}]]
    incr moved
  }
  puts [format "Route repair: clock net %s, %.1f ps, driver %s %s: %s" [$net getName] $worst [$driver getName] \
    $master [expr {[llength $action] ? [join $action ", "] : "left"}]]
}
puts "Route repair: $upsized clock drivers upsized, $moved moved, $splits branch nets' registers on leaf buffers of their own"

# Repair slew and capacitance with the flow's cells
# The hold cells are barred again here, since as wire buffers they drove long nets past the slew limit.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10

# Repair hold at both corners with the hold cells freed
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(DBA_REPAIR_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin 20 -verbose

# Legalize the new and resized cells, then unlock the rest
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or whose cells moved or changed master
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set changed $name 1
  }
}
global_route -end_incremental

# Drop the access points that a resized cell kept from its old master. swapMaster leaves each pin's
# preferred access point on the old master's pin, which the router would read as the new one's.
set stale 0
foreach iterm [$block getITerms] {
  foreach point [$iterm getPrefAccessPoints] {
    if {[[[$point getMPin] getMTerm] getMaster] ne [[$iterm getInst] getMaster]} {
      $iterm clearPrefAccessPoints
      incr stale
      break
    }
  }
}
puts "Route repair: stale access points cleared on $stale pins"

# Take the wires off every signal net. With DBA_REPAIR_REPAIRED set, the repaired database is written
# here, and eco/route_changed.tcl routes only the changed nets beside the held wires of the routed
# input and checks the rules around them (make route-repair). Otherwise every net is routed again from
# its guides below, as in the flow's own detailed routing (108 minutes at 14 threads in run
# routed-1.0.1, which took hold at FF from its 10 ps margin to -8.0 ps).
set rerouted 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $changed [$net getName]]} {
    incr rerouted
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "Route repair: $added cells added, $rerouted nets changed, wires taken off $destroyed nets"
if {[info exists ::env(DBA_REPAIR_REPAIRED)]} {
  write_db $::env(DBA_REPAIR_REPAIRED)
  puts "Route repair: wrote $::env(DBA_REPAIR_REPAIRED) for the route of the changed nets"
  exit
}

# Route every signal net from its guides
set start [clock seconds]
detailed_route -output_drc $reports/5_4_route_repair_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts [format "Route repair: detailed routing took %.1f min and left %d violations" \
  [expr {([clock seconds] - $start) / 60.0}] $violations]
if {$violations > 0} {
  error "Route repair: $violations routing violations left"
}

# Fill the rows as the flow's fill step does, and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the repaired database before extraction, which reorders the wires of the database it runs on
write_db $output
puts "Route repair: wrote $output"

# Time the routed result on its extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/route_repair_after.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "Route repair: routed result"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
set slow [slow_clock_pins 85.0 50.0]
puts "Route repair: routed result, [dict size $slow] clock nets with register pins over 85 ps (macros 50 ps) at the slow corner"
dict for {net worst} $slow {
  puts [format "Route repair: routed result, clock net %s, %.1f ps" [$net getName] $worst]
}
