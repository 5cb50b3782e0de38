# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set refused {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[regexp {^(DLL|DHL|ICG|SDF)} $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  # Recreate the flop, since swapMaster refuses a master with other pins. SI stays open until stitching.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $refused]} {
  foreach entry [lrange $refused 0 19] {
    puts "Scan swap: no scan twin for $entry"
  }
  error "Scan swap: [llength $refused] flops have no scan twin"
}
puts "Scan swap: $swapped flops replaced by SDFH/SDFL, SE on scan_en"
