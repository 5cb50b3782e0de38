# Scan stitching

source $::env(DBA_ROOT)/scripts/scan_netlist.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(DBA_SCAN_CHAINS)
set asynchronous_ports {core_rst_n ahb_hreset_n}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

# Collect scan flops with their domain and centre
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [instance_clock $inst]
  if {$clock ni {core_clk ahb_hclk}} {
    error "Scan stitch: [$inst getName] has no clock from a clock port"
  }
  set box [$inst getBBox]
  lappend flops [list $inst $clock [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < 2 * $chain_count} {
  error "Scan stitch: only $total scan flops"
}

# Cut into twice as many bands of equal count. Chain i runs east through band 2i and back west
# through band 2i+1, so it starts and ends beside the west scan pins. Its ahb_hclk flops come
# first, so it changes domain at most once.
set flops [lsort -integer -index 3 $flops]
set bands {}
for {set band 0} {$band < 2 * $chain_count} {incr band} {
  set first [expr {$band * $total / (2 * $chain_count)}]
  set last [expr {($band + 1) * $total / (2 * $chain_count) - 1}]
  lappend bands [lrange $flops $first $last]
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set east [lsort -integer -increasing -index 2 [lindex $bands [expr {2 * $chain}]]]
  set west [lsort -integer -decreasing -index 2 [lindex $bands [expr {2 * $chain + 1}]]]
  set order [concat $east $west]
  set fabric {}
  set core {}
  foreach entry $order {
    if {[lindex $entry 1] eq "ahb_hclk"} {
      lappend fabric $entry
    } else {
      lappend core $entry
    }
  }
  lappend chains [concat $fabric $core]
}

# Keep synchronizer inputs off the chain ends. A scan output on a synchronizer's first stage
# would fail the crossing check.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $order $index] inst clock
    if {[lindex [lindex $order end] 1] ne $clock} {
      continue
    }
    if {[crossing_receiver $inst $clock $asynchronous_ports] == 0} {
      break
    }
  }
  if {$index < 0} {
    error "Scan stitch: chain $chain has no flop that can end it"
  }
  if {$index != [llength $order] - 1} {
    set entry [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $entry]]
    puts "Scan stitch: chain $chain ends on [[lindex $entry 0] getName] instead of a synchronizer input"
    lset chains $chain $order
  }
}

# Returns the net on an output pin, creating one when the pin is open
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Inserts a buffer between a net and an input pin
proc place_buffer {block master name net x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $out
}

# Removes a net left without loads, with the tie or buffer that drove it, back to a net still in use
proc prune_net {net} {
  while {$net ne "NULL"} {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $iterms] > 1} {
      return
    }
    set next NULL
    if {[llength $iterms] == 1} {
      set iterm [lindex $iterms 0]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF)} $master]} {
        return
      }
      if {[regexp {^BUF} $master]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch each chain from its scan_in port to its scan_out port
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set latches 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "Scan stitch: scan_in\[$chain\] or scan_out\[$chain\] missing"
  }

  # Input port buffer
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  lassign [lindex $order 0] - - x y
  set net [place_buffer $block $buffer_master "scan_in_buffer_$chain" $in_net $x $y]

  set previous_clock ""
  set previous_clock_net NULL
  set domains 0
  foreach entry $order {
    lassign $entry inst clock x y
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $previous_clock_net
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr latches
      incr domains
    }
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN] "scan_net_[$inst getId]"]
    set previous_clock $clock
    set previous_clock_net [[$inst findITerm CLK] getNet]
  }

  # Output port: the RTL ties scan_out low, so the tie and its port buffer give way to a buffer from the last flop
  set port_net [$scan_out getNet]
  $scan_out disconnect
  if {$port_net ne "NULL"} {
    prune_net $port_net
  }
  set out [place_buffer $block $buffer_master "scan_out_buffer_$chain" $net $x $y]
  $scan_out connect $out

  set length [llength $order]
  lappend lengths $length
  set first [[lindex $order 0 0] getName]
  set last [[lindex $order end 0] getName]
  set line [format "chain %2d: %5d flops, %d lockup latch(es), scan_in\[%d\] -> %s ... %s -> scan_out\[%d\]" \
    $chain $length $domains $chain $first $last $chain]
  puts "Scan stitch: $line"
  puts $report $line
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set line [format "%d chains, %d flops, %d lockup latches, lengths %d to %d (spread %.1f %%)" \
  $chain_count $total $latches $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
puts "Scan stitch: $line"
puts $report $line
close $report

# Supplies for the new cells and the constraint check with the chains in place
set ::supply_check_fixed_only 1
source $::env(DBA_FLOW)/supply_check.tcl
unset ::supply_check_fixed_only
source $::env(DBA_FLOW)/sdc_strict.tcl
check_constraints "scan stitch"
