# Expect: touched FAIL
# Shows: touched FAIL in the round
# Swaps 6 % of the standard cells to their SLVT view, more than an ECO round may touch
set block [ord::get_db_block]
set limit [expr {int(0.06 * [dict size [eco_cells $block]]) + 1}]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set other [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL]]
  if {$swapped < $limit && [string match *_ASAP7_75t_L $name] && $other ne "NULL"} {
    $inst swapMaster $other
    incr swapped
  }
}
puts "Case: $swapped cells swapped to SLVT"
