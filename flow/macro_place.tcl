# Macro placement

source $::env(OBJECTS_DIR)/floorplan_plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place upright from the plan
dict for {name spot} [dict get $floorplan_plan macro] {
  lassign $spot x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Macro placement: $name not found"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Block placement in slivers between a macro and the core edge; they stay routing channels
lassign [dict get $floorplan_plan core] core_lx core_ly core_ux core_uy
set halo [dict get $floorplan_plan halo]
set sliver $::env(DBA_SLIVER)
set blockages 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  set left [expr {max($core_lx, $lx - $halo)}]
  set right [expr {min($core_ux, $ux + $halo)}]
  set bottom [expr {max($core_ly, $ly - $halo)}]
  set top [expr {min($core_uy, $uy + $halo)}]
  set regions {}
  if {$core_uy - $uy > 1e-3 && $core_uy - $uy < $sliver} {
    lappend regions [list $left $uy $right $core_uy]
  }
  if {$ly - $core_ly > 1e-3 && $ly - $core_ly < $sliver} {
    lappend regions [list $left $core_ly $right $ly]
  }
  if {$lx - $core_lx > 1e-3 && $lx - $core_lx < $sliver} {
    lappend regions [list $core_lx $bottom $lx $top]
  }
  if {$core_ux - $ux > 1e-3 && $core_ux - $ux < $sliver} {
    lappend regions [list $ux $bottom $core_ux $top]
  }
  foreach region $regions {
    create_blockage -region $region
    incr blockages
    puts [format "Macro placement: sliver blockage %.3f %.3f %.3f %.3f beside %s" {*}$region [$inst getName]]
  }
}
puts "Macro placement: [dict size [dict get $floorplan_plan macro]] macros placed, $blockages sliver blockages"
