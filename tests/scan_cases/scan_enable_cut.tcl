# Scan sim: chain 12 FAIL
# Ties low the scan enable of the 500th flop before scan_out[12], so that it captures its D input
# in shift. Its SI and QN stay stitched, so a structural trace of the chain still passes.
set block [ord::get_db_block]
set db [ord::get_db]
set net [[$block findBTerm "scan_out\[12\]"] getNet]
set flops 0
set target NULL
while {$net ne "NULL" && $target eq "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "scan_enable_cut: chain 12 has an undriven net [$net getName]"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    incr flops
    if {$flops == 500} {
      set target $inst
    }
    set net [[$inst findITerm SI] getNet]
  } elseif {[regexp {^(BUF|DLL)} $master]} {
    set net [[$inst findITerm [expr {[regexp {^BUF} $master] ? "A" : "D"}]] getNet]
  } else {
    error "scan_enable_cut: chain 12 passes through $master"
  }
}
if {$target eq "NULL"} {
  error "scan_enable_cut: chain 12 has fewer than 500 flops"
}
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set low [odb::dbNet_create $block scan_case_se_low]
[$tie findITerm L] connect $low
[$target findITerm SE] disconnect
[$target findITerm SE] connect $low
puts "scan_enable_cut: SE of [$target getName] tied low"
