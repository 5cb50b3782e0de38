# Expect: macros FAIL
# Shows: gen_lane\[1\].u_lane.gen_high.u_sla_high.u_mem (
# Mirrors the outer lane 1 SRAM, so its pins face away from the lane logic
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "*lane*1*u_sla_high.u_mem" [$inst getName]]} {
    # getBBox is live, so take its corner as numbers before turning
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
