# Floorplan outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set track_y 0.048
set margin_x [expr {20 * $site_width}]
set margin_y [expr {8 * $row_height}]
set halo $::env(DBA_HALO)
set utilization [expr {$::env(DBA_UTILIZATION) / 100.0}]

# Find the macros by master and name. With two lanes each lane has a second bank (gen_high) and
# fills two bays, so a bay is numbered by lane and bank.
set sram {}
set rf {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" &&
      [regexp {^gen_lane\[([0-9])\]\.u_lane\.(gen_high\.)?u_sla(_high)?\.u_mem$} $name -> lane high]} {
    dict set sram [list $lane [expr {$high ne ""}]] [$inst getName]
  } elseif {$master eq "fakeregfile_128x64" &&
            [regexp {^gen_lane\[([0-9])\]\.u_lane\.(gen_high\.)?u_ctx_(even|odd)(_high)?\.u_mem$} $name -> lane high half]} {
    dict set rf [list $lane [expr {$high ne ""}]] $half [$inst getName]
  } else {
    error "Outline: unexpected macro $name ($master)"
  }
}
if {[dict size $sram] != 4 || [dict size $rf] != 4} {
  error "Outline: expected 4 SRAMs and 4 pairs of register files, found [dict size $sram] and [dict size $rf]"
}
set lanes [llength [lsort -unique [lmap key [dict keys $sram] {lindex $key 0}]]]
set banks [expr {4 / $lanes}]
if {$banks != 2} {
  error "Outline: the floorplan is drawn for two lanes of two SRAM banks, found $lanes lanes"
}
set bay_sram {}
set bay_rf {}
dict for {key name} $sram {
  lassign $key lane high
  set bay [expr {$lane * $banks + $high}]
  dict set bay_sram $bay $name
  dict set bay_rf $bay [dict get $rf $key]
}
set sram $bay_sram
set rf $bay_rf
puts "Outline: $lanes lanes, $banks SRAM banks a lane"

set sram_master [[$block findInst [lindex [dict values $sram] 0]] getMaster]
set rf_master [[$block findInst [dict get $rf 0 even]] getMaster]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]
set rf_w [expr {[$rf_master getWidth] / double($dbu)}]
set rf_h [expr {[$rf_master getHeight] / double($dbu)}]

# Assign cells to regions by name
set patterns {
  lane0  {^gen_lane\[0\]\.}
  lane1  {^gen_lane\[1\]\.}
  lane2  {^gen_lane\[2\]\.}
  lane3  {^gen_lane\[3\]\.}
  fabric {^(u_ahb|u_cfg|u_core_rst_core|u_core_rst_ahb|u_ahb_rst_ahb|u_ahb_rst_core)\.}
  hint   {^u_hint\.}
  centre {^(u_report|u_pass|u_xbar|gen_builder\[[0-9]+\])\.}
}
set region [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {key pattern} $patterns {
    if {[regexp $pattern $name]} {
      dict set region $inst $key
      lappend queue $inst
      break
    }
  }
}
set named [llength $queue]

# Spread regions to unnamed cells through nets of small fanout, nearest named cell first
set seen_nets [dict create]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set key [dict get $region $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen_nets $net] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set seen_nets $net 1
    set iterms [$net getITerms]
    if {[llength $iterms] > 32} {
      continue
    }
    foreach other $iterms {
      set neighbour [$other getInst]
      if {![dict exists $region $neighbour]} {
        dict set region $neighbour $key
        lappend queue $neighbour
      }
    }
  }
}

# Sum standard-cell area by region. Each flop counts as the scan twin that replaces it after the floorplan.
set db [ord::get_db]
set area [dict create lane0 0 lane1 0 lane2 0 lane3 0 fabric 0 hint 0 centre 0 other 0]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  set cell [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $cell}]
  incr cell_count
  set key [expr {[dict exists $region $inst] ? [dict get $region $inst] : "other"}]
  dict set area $key [expr {[dict get $area $key] + $cell}]
}

# Share each lane's area between its three bays: one for each bank, and one between the two SRAMs
# for the row register and read gating that both SRAMs share
for {set bay 0} {$bay < 4} {incr bay} {
  set lane [expr {$bay / $banks}]
  dict set area bay$bay [expr {[dict get $area lane$lane] / 3.0}]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set area share$lane [expr {[dict get $area lane$lane] / 3.0}]
}

# Core height: upright SRAM plus channel, on the row grid
set rows [expr {int(ceil(($sram_h + $::env(DBA_CHANNEL)) / $row_height - 1e-6))}]
set core_h [expr {$rows * $row_height}]

# Columns west to east: macro columns are {kind bay orientation}, logic columns name their regions.
# The two SRAMs of a lane share their write data, address and row register, so they face each other
# across the lane's shared bay. Back to back, the inner SRAM faced away from that logic (run
# placement-no-fences).
set columns {
  {rf 0 MY} {logic bay0 {fabric bay0}} {sram 0 MY} {logic share0 {share0}} {sram 1 R0} {logic bay1 {bay1}}
  {rf 1 R0} {logic centre {centre other}} {rf 2 MY} {logic bay2 {bay2}} {sram 2 MY} {logic share1 {share1}}
  {sram 3 R0} {logic bay3 {bay3 hint}} {rf 3 R0}
}

# Fixed width: macros and the halos between them and the logic
set fixed 0.0
set previous edge
foreach column $columns {
  set kind [lindex $column 0]
  if {$kind eq "logic"} {
    if {$previous ne "edge"} {
      set fixed [expr {$fixed + $halo}]
    }
    set previous logic
    continue
  }
  set width [expr {$kind eq "sram" ? $sram_w : $rf_w}]
  if {$previous eq "logic"} {
    set fixed [expr {$fixed + $halo}]
  } elseif {$previous eq "macro"} {
    set fixed [expr {$fixed + 2 * $halo}]
  }
  set fixed [expr {$fixed + $width}]
  set previous macro
}

# Area that macros and halos take from the core, clipped at the core edge
set sram_block [expr {($sram_w + 2 * $halo) * min($sram_h + $halo, $core_h)}]
set rf_inner [expr {($rf_w + 2 * $halo) * ($rf_h + $halo)}]
set rf_edge [expr {($rf_w + $halo) * ($rf_h + $halo)}]
set blocked [expr {4 * $sram_block + 4 * $rf_inner + 4 * $rf_edge}]

# Pin the core to the outline of release 1.0. The width that the utilization target gives is still
# computed and reported, so that a change of the synthesized area shows as a change of utilization.
set free_needed [expr {$cell_area / $utilization}]
set derived_w [expr {($free_needed + $blocked) / $core_h}]
set derived_w [expr {ceil($derived_w / $site_width - 1e-6) * $site_width}]
set core_w $::env(DBA_CORE_WIDTH)
if {abs($core_h - $::env(DBA_CORE_HEIGHT)) > 1e-6} {
  error [format "Outline: core height %.3f um, the pinned outline has %.3f um" $core_h $::env(DBA_CORE_HEIGHT)]
}
set logic_total [expr {$core_w - $fixed}]
if {$logic_total <= 0} {
  error "Outline: no room for logic between the macro columns"
}
set start_util [expr {100.0 * $cell_area / ($core_w * $core_h - $blocked)}]

# Logic widths follow each bay's share of the cell area
set bay_area [dict create]
set logic_area 0.0
foreach column $columns {
  if {[lindex $column 0] ne "logic"} {
    continue
  }
  set sum 0.0
  foreach key [lindex $column 2] {
    set sum [expr {$sum + [dict get $area $key]}]
  }
  dict set bay_area [lindex $column 1] $sum
  set logic_area [expr {$logic_area + $sum}]
}

# Macro and logic positions, x on the site grid from the core edge and y on the M4 track grid
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_w}]
set core_uy [expr {$core_ly + $core_h}]
set plan [dict create core [list $core_lx $core_ly $core_ux $core_uy] halo $halo lanes $lanes]
set x $core_lx
set previous edge
set count [llength $columns]
for {set index 0} {$index < $count} {incr index} {
  set column [lindex $columns $index]
  lassign $column kind lane orientation
  if {$kind eq "logic"} {
    if {$previous ne "edge"} {
      set x [expr {$x + $halo}]
    }
    set width [expr {$logic_total * [dict get $bay_area $lane] / $logic_area}]
    dict set plan logic $lane [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
    set previous logic
    continue
  }
  if {$previous eq "logic"} {
    set x [expr {$x + $halo}]
  } elseif {$previous eq "macro"} {
    set x [expr {$x + 2 * $halo}]
  }
  set x [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
  if {$index == $count - 1} {
    set x [expr {$core_ux - $rf_w}]
  }
  if {$kind eq "sram"} {
    dict set plan macro [dict get $sram $lane] [list $x $core_ly $orientation]
    set x [expr {$x + $sram_w}]
  } else {
    set north [expr {floor(($core_uy - $rf_h) / $track_y + 1e-6) * $track_y}]
    dict set plan macro [dict get $rf $lane even] [list $x $north $orientation]
    dict set plan macro [dict get $rf $lane odd] [list $x $core_ly $orientation]
    dict set plan rf_column $lane [list $x [expr {$x + $rf_w}] [expr {$core_ly + $rf_h}] $north]
    set x [expr {$x + $rf_w}]
  }
  set previous macro
}

# Outline
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
dict set plan die [list 0 0 $die_w $die_h]
dict set plan start_cell_area $cell_area
dict set plan start_util $start_util

# Plan for the pin and macro scripts
set file [open $::env(OBJECTS_DIR)/floorplan_plan.tcl w]
puts $file "set floorplan_plan {$plan}"
close $file

# Keep the start figures with the database for the placement check
odb::dbDoubleProperty_create $block dba_start_cell_area $cell_area
odb::dbDoubleProperty_create $block dba_start_util $start_util

# Report
set report [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
foreach channel [list stdout $report] {
  puts $channel "Outline: $cell_count cells, cell area [format %.1f $cell_area] um2 with scan flops"
  puts $channel "Outline: $named cells named by module, the rest assigned through their nets"
  dict for {key value} $area {
    puts $channel [format "Outline:   %-7s %9.1f um2" $key $value]
  }
  puts $channel [format "Outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
    $core_w $core_h $rows $die_w $die_h]
  puts $channel [format "Outline: core width pinned at %.3f um, %.3f um at the utilization target" $core_w $derived_w]
  puts $channel [format "Outline: core area %.1f um2, macros and halos %.1f um2, free %.1f um2" \
    [expr {$core_w * $core_h}] $blocked [expr {$core_w * $core_h - $blocked}]]
  puts $channel [format "Outline: utilization of the free area %.2f %% (target %s %%)" \
    $start_util $::env(DBA_UTILIZATION)]
  set aspect [expr {$core_w / $core_h}]
  puts $channel [format "Outline: aspect %.2f (planned about 4)%s" $aspect \
    [expr {$aspect < 3.5 ? ", under 3.5, recorded" : ""}]]
  dict for {key span} [dict get $plan logic] {
    puts $channel [format "Outline: logic %-6s x %.2f to %.2f um (%.2f um)" $key {*}$span \
      [expr {[lindex $span 1] - [lindex $span 0]}]]
  }
  dict for {name spot} [dict get $plan macro] {
    puts $channel [format "Outline: macro %-36s at %.3f %.3f %s" $name {*}$spot]
  }
}
close $report
