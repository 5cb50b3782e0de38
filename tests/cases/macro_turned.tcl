# Expect: macros FAIL
# Shows: gen_lane\[1\].u_lane.u_sla.u_mem (
# Mirrors the lane 1 SRAM, so its pins face away from the lane logic
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "*lane*1*u_sla.u_mem" [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
