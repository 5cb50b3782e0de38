# ECO round, repair

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(DBA_FLOW)/sdc_strict.tcl
source [file join [file dirname [info script]] common.tcl]

set input [eco_setting ECO_INPUT]
set output [eco_setting ECO_REPAIRED]
set repairs [eco_setting ECO_REPAIRS "setup hold electrical"]
set setup_margin [eco_setting ECO_SETUP_MARGIN 0]
set hold_margin [eco_setting ECO_HOLD_MARGIN 0]
set slew_margin [eco_setting ECO_SLEW_MARGIN 0]
set cap_margin [eco_setting ECO_CAP_MARGIN 0]
set slvt_limit [eco_setting ECO_SLVT_LIMIT 35]
set reports [eco_setting ECO_REPORTS [eco_setting REPORTS_DIR [file dirname $output]]]
set_thread_count [eco_setting ECO_THREADS $::env(NUM_CORES)]
foreach repair $repairs {
  if {$repair ni {setup hold electrical}} {
    error "ECO repair: unknown repair '$repair' in ECO_REPAIRS (setup, hold, electrical)"
  }
}
file mkdir $reports
puts "ECO repair: $input, repairs '$repairs', setup margin $setup_margin ps, hold margin $hold_margin ps"

# Read the corners and the database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set block [ord::get_db_block]
eco_read_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires
eco_read_parasitics $input $reports/repair_start.spef
eco_timing "before repair" $reports/repair_start

# Record cells and connections before any change
set cells_before [eco_cells $block]
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [eco_net_pins $net]
  }
}

# Keep the clock tree: its nets and the buffers and inverters that drive them are not touched, so that
# no clock net changes its pins and the route keeps every clock wire (eco/route_changed.tcl). Registers
# and clock gates stay free, since a do-not-touch cell stops hold repair at its output (RSZ-3009) and
# slew repair at its inputs (RSZ-3006). They are barred cells (SDF*, ICG*), so no repair resizes them.
set clock_nets [eco_clock_nets $block [eco_setting ECO_CLOCK_PORTS "core_clk ahb_hclk"]]
set clock_cells [dict create]
foreach net $clock_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set inst [$iterm getInst]
      $inst setDoNotTouch 1
      dict set clock_cells [$inst getName] 1
    }
  }
}
puts "ECO repair: [llength $clock_nets] clock nets and the [dict size $clock_cells] buffers and inverters that drive them kept as they are"

# Bar the flow's cells, the hold cells among them, until hold repair
set_dont_use $::env(DONT_USE_CELLS)

# Open incremental global routing on the routed database
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(DBA_FLOW)/route_pre.tcl
global_route -start_incremental

# Repair slew and capacitance
# A long net is left to the slew and capacitance limits, so the wire length bound lies beyond the die.
if {"electrical" in $repairs} {
  puts "ECO repair: slew and capacitance, margins $slew_margin % and $cap_margin %"
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length 1000 -verbose
}

# Repair setup
# Pin swaps and gate clones would change the logic's structure, which the ECO keeps.
if {"setup" in $repairs} {
  puts "ECO repair: setup with $setup_margin ps of margin"
  repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup,buffer,split,sizedown" \
    -skip_pin_swap -skip_gate_cloning -repair_tns 100 -verbose
}

# Repair hold with the hold cells freed
# They stay barred for slew and setup repair, where as wire buffers they left pins over the slew limit.
if {"hold" in $repairs} {
  puts "ECO repair: hold with $hold_margin ps of margin"
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
    -verbose
}

# Check the SLVT share before spending time on routing
set share [eco_slvt_share $block]
puts [format "ECO repair: SLVT %.2f %% of cells (at most %s %%)" $share $slvt_limit]
if {$share > $slvt_limit} {
  error [format "ECO repair: SLVT share %.2f %% exceeds %s %%" $share $slvt_limit]
}

# Legalize new and resized cells only
# Every other cell is locked, so that detailed placement moves nothing that the repair left alone.
# A Vt swap keeps the footprint and stays where it is.
set movable 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[eco_physical [$inst getMaster]]} {
    continue
  }
  if {![dict exists $cells_before $name]
      || ![eco_same_footprint [lindex [dict get $cells_before $name] 0] [[$inst getMaster] getName]]} {
    incr movable
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO repair: legalizing $movable new or resized cells, [llength $locked] cells locked"

# Keep new and resized cells from under the clock wires on M1 and M2, which the route holds. A slew
# buffer legalized under a leaf's M2 wire left its output pin no access (a short with the held clock
# net in every attempt of the first engine round). The ECO round sets ECO_CLOCK_KEEPOUT; the base's
# hold round runs without it.
set blockages {}
if {[eco_setting ECO_CLOCK_KEEPOUT 0]} {
  set tech [$block getTech]
  set keepout [expr {[[$tech findLayer M2] getSpacing]}]
  set clock_layers [list [$tech findLayer M1] [$tech findLayer M2]]
  set via_half [expr {[[$tech findLayer M2] getWidth] / 2 + $keepout}]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach net $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          if {[[$via getBottomLayer] getName] ni {M1 M2}} {
            continue
          }
          set point [odb::dbWirePathShape_point_get $item]
          set box [list [expr {[$point getX] - $via_half}] [expr {[$point getY] - $via_half}] \
            [expr {[$point getX] + $via_half}] [expr {[$point getY] + $via_half}]]
        } elseif {[$shape getTechLayer] in $clock_layers} {
          set box [list [expr {[$shape xMin] - $keepout}] [expr {[$shape yMin] - $keepout}] \
            [expr {[$shape xMax] + $keepout}] [expr {[$shape yMax] + $keepout}]]
        } else {
          continue
        }
        lappend blockages [odb::dbBlockage_create $block {*}$box]
      }
    }
  }
  puts "ECO repair: [llength $blockages] placement blockages over the clock wires on M1 and M2"
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the nets whose pins changed or moved
set cells_after [eco_cells $block]
set moved_cells [dict create]
dict for {name place} $cells_after {
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master_before x_before y_before orient_before
    lassign $place master x y orient
    if {$x != $x_before || $y != $y_before || $orient ne $orient_before \
        || ![eco_same_footprint $master_before $master]} {
      dict set moved_cells $name 1
    }
  }
}
set rerouted 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  incr rerouted $changed
}
puts "ECO repair: [dict size $moved_cells] existing cells moved or changed footprint, $rerouted nets changed"

# Take the wires off every signal net before the incremental global route, which then keeps the
# unchanged nets' guides. eco/route_changed.tcl (ECO_ROUTE=route_changed) copies the unchanged nets'
# wires, the clock nets' among them, back from the start database and routes only the changed nets;
# eco/route.tcl (ECO_ROUTE=route) routes every signal net from its guides.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO repair: wires taken off $destroyed nets"

# Route the changed nets globally; the others keep their guides
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Write the repaired database for detailed routing
eco_timing "after repair, changed nets estimated" $reports/repair_end
write_db $output
puts "ECO repair: wrote $output"
