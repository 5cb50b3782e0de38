# Post-route repair

# Repairs the last slew, clock slew and hold misses of the routed database on extracted parasitics,
# then routes only the nets that changed. Every cell that was placed before stays LOCKED, so only
# new and resized cells move.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DBA_REPAIR_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
set output $::env(DBA_REPAIR_OUTPUT)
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

# Upsize the drivers of clock nets whose sinks see more than 85 ps of slew at the slow corner. The
# worst clock pin of the routed tree had 84.6 ps at the typical corner, where sign-off allows 60 ps,
# and about 140 ps at the slow corner.
set larger {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst <= 85.0 || $driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![dict exists $larger $master]} {
    puts [format "Route repair: clock net %s, %.1f ps, driver %s not upsized" [$net getName] $worst $master]
    continue
  }
  replace_cell [$driver getName] [dict get $larger $master]
  $driver setPlacementStatus PLACED
  incr upsized
  puts [format "Route repair: clock net %s, %.1f ps, %s to %s" [$net getName] $worst $master [dict get $larger $master]]
}
puts "Route repair: $upsized clock drivers upsized"

# Repair slew and capacitance, then hold at both corners
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 8 -verbose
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
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $changed [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  } else {
    $net clearGuides
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "Route repair: $added cells added, $rerouted nets to route again"

# Route the changed nets
detailed_route -output_drc $reports/5_2_route_repair_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "Route repair: $violations violations after detailed routing"
if {$violations > 0} {
  error "Route repair: $violations routing violations left"
}

# Write the repaired database
write_db $output
puts "Route repair: wrote $output"
