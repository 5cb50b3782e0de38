# Scan chain reorder by clock leaf

source [file join [file dirname [info script]] .. scripts scan_netlist.tcl]

# Returns the scan successors of a net as pairs of the pin on the net and the SI pin, lockup D pin or
# scan_out port behind it, following buffers and hold cells
proc scan_successors {net} {
  set found {}
  set queue [list [list $net ""]]
  for {set index 0} {$index < [llength $queue] && $index < 64} {incr index} {
    lassign [lindex $queue $index] current entry
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list [expr {$entry eq "" ? $bterm : $entry}] $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set first [expr {$entry eq "" ? $iterm : $entry}]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        lappend found [list $first $iterm]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $first]
        }
      }
    }
  }
  return $found
}

# Returns a chain as a dict: the net on its first SI pin, its flops and latch in order, and the pin
# on the last source net that leads to its scan_out port
proc scan_chain_trace {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "Scan reorder: scan_in\[$chain\] missing or open"
  }
  set net [$port getNet]
  set head ""
  set elements {}
  set seen [dict create]
  while {1} {
    set successors [scan_successors $net]
    set after [expr {[llength $elements] ? [[lindex $elements end] getName] : "scan_in\[$chain\]"}]
    if {[llength $successors] != 1} {
      error "Scan reorder: chain $chain has [llength $successors] scan successors after $after"
    }
    lassign [lindex $successors 0] entry load
    if {[string match "*dbBTerm*" $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        error "Scan reorder: chain $chain ends on [$load getName]"
      }
      return [dict create head $head elements $elements tail $entry]
    }
    if {$head eq ""} {
      set head [$load getNet]
    }
    set inst [$load getInst]
    if {[dict exists $seen $inst]} {
      error "Scan reorder: chain $chain meets [$inst getName] twice"
    }
    dict set seen $inst 1
    lappend elements $inst
    set net [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
    if {$net eq "NULL"} {
      error "Scan reorder: chain $chain has an open output on [$inst getName]"
    }
  }
}

# Returns the parent net of a leaf clock net (the net on the input of its driver) and the clock gate
# above the leaf, or the clock port for an ungated leaf
proc leaf_keys {net} {
  set parent ""
  set current $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $current]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [list [expr {$parent eq "" ? "port [$driver getName]" : $parent}] "port [$driver getName]"]
    }
    set inst [$driver getInst]
    set upper NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} {
        set upper [$pin getNet]
      }
    }
    if {$upper eq "NULL"} {
      break
    }
    if {$parent eq ""} {
      set parent [$upper getName]
    }
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return [list $parent "gate [$inst getName]"]
    }
    set current $upper
  }
  error "Scan reorder: clock net [$net getName] leads to no clock gate or clock port"
}

# Returns the location of a pin or port
proc pin_location {pin} {
  if {[string match "*dbBTerm*" $pin]} {
    set box [[lindex [$pin getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$pin getAvgXY] 1 2]
}

# Returns a short open path through items from a start towards an optional end. Each item is a
# stretch {x0 y0 x1 y1} that can be run either way (a flop has both ends at its own pin). The result
# lists {index reversed} pairs: nearest end next, then 2-opt moves with both path ends held.
proc short_path {items start end} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }

  # Take the item with the nearest end next
  set remaining {}
  for {set index 0} {$index < $count} {incr index} {
    lappend remaining $index
  }
  lassign $start x y
  set order {}
  set entry_x [list $x]
  set entry_y [list $y]
  set exit_x [list $x]
  set exit_y [list $y]
  while {[llength $remaining]} {
    set nearest Inf
    set position 0
    foreach index $remaining {
      lassign [lindex $items $index] x0 y0 x1 y1
      set near [expr {abs($x0 - $x) + abs($y0 - $y)}]
      set far [expr {abs($x1 - $x) + abs($y1 - $y)}]
      if {$near < $nearest} {
        set nearest $near
        set best [list $position 0]
      }
      if {$far < $nearest} {
        set nearest $far
        set best [list $position 1]
      }
      incr position
    }
    lassign $best position reversed
    set index [lindex $remaining $position]
    set remaining [lreplace $remaining $position $position]
    lappend order [list $index $reversed]
    lassign [lindex $items $index] x0 y0 x1 y1
    if {$reversed} {
      lassign [list $x1 $y1 $x0 $y0] x0 y0 x1 y1
    }
    lappend entry_x $x0
    lappend entry_y $y0
    lappend exit_x $x1
    lappend exit_y $y1
    set x $x1
    set y $y1
  }
  set closed [expr {$end ne ""}]
  if {$closed} {
    lappend entry_x [lindex $end 0]
    lappend entry_y [lindex $end 1]
  }

  # Reverse stretches of the path while that shortens it. A reversed stretch runs each of its items
  # the other way, so their entries and exits swap.
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i <= $count} {incr i} {
      set ax [lindex $exit_x [expr {$i - 1}]]
      set ay [lindex $exit_y [expr {$i - 1}]]
      set bx [lindex $entry_x $i]
      set by [lindex $entry_y $i]
      set before [expr {abs($bx - $ax) + abs($by - $ay)}]
      for {set j $i} {$j <= $count} {incr j} {
        set cx [lindex $exit_x $j]
        set cy [lindex $exit_y $j]
        set gain [expr {$before - abs($cx - $ax) - abs($cy - $ay)}]
        if {$j < $count || $closed} {
          set dx [lindex $entry_x [expr {$j + 1}]]
          set dy [lindex $entry_y [expr {$j + 1}]]
          set gain [expr {$gain + abs($dx - $cx) + abs($dy - $cy) - abs($dx - $bx) - abs($dy - $by)}]
        }
        if {$gain > 0} {
          set new_entry_x [lreverse [lrange $exit_x $i $j]]
          set new_entry_y [lreverse [lrange $exit_y $i $j]]
          set exit_x [lreplace $exit_x $i $j {*}[lreverse [lrange $entry_x $i $j]]]
          set exit_y [lreplace $exit_y $i $j {*}[lreverse [lrange $entry_y $i $j]]]
          set entry_x [lreplace $entry_x $i $j {*}$new_entry_x]
          set entry_y [lreplace $entry_y $i $j {*}$new_entry_y]
          set first [expr {$i - 1}]
          set last [expr {$j - 1}]
          set stretch [lmap step [lreverse [lrange $order $first $last]] {
            list [lindex $step 0] [expr {1 - [lindex $step 1]}]
          }]
          set order [lreplace $order $first $last {*}$stretch]
          set bx [lindex $entry_x $i]
          set by [lindex $entry_y $i]
          set before [expr {abs($bx - $ax) + abs($by - $ay)}]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# Returns the two ends of a group of flop records: its outermost flops along the longer side of its box
proc group_ends {records} {
  set xs [lmap record $records {lindex $record 1}]
  set ys [lmap record $records {lindex $record 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $records]
  return [concat [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
}

# Orders flop records {inst x y key...} group by group, one key a level, each level in a short path
proc group_order {records level depth start end} {
  if {$level >= $depth || [llength $records] < 2} {
    set items [lmap record $records {concat [lrange $record 1 2] [lrange $record 1 2]}]
    return [lmap step [short_path $items $start $end] {lindex $records [lindex $step 0]}]
  }
  set groups [dict create]
  foreach record $records {
    dict lappend groups [lindex $record [expr {3 + $level}]] $record
  }
  set members [dict values $groups]
  if {[llength $members] == 1} {
    return [group_order $records [expr {$level + 1}] $depth $start $end]
  }
  set items [lmap group $members {group_ends $group}]
  set sequence [short_path $items $start $end]
  set result {}
  set position $start
  for {set index 0} {$index < [llength $sequence]} {incr index} {
    if {$index + 1 < [llength $sequence]} {
      lassign [lindex $sequence [expr {$index + 1}]] next reversed
      set target [lrange [lindex $items $next] [expr {$reversed ? 2 : 0}] [expr {$reversed ? 3 : 1}]]
    } else {
      set target $end
    }
    set part [group_order [lindex $members [lindex $sequence $index 0]] [expr {$level + 1}] $depth $position $target]
    lappend result {*}$part
    set position [lrange [lindex $part end] 1 2]
  }
  return $result
}

# Returns the leaf and gate crossings of a chain's flop links and the Manhattan length of all its
# links in um
proc chain_figures {trace keys dbu} {
  set leaf_crossings 0
  set gate_crossings 0
  set length 0
  set source [pin_location [net_driver [dict get $trace head]]]
  set previous ""
  foreach inst [dict get $trace elements] {
    set latch [string match DLL* [[$inst getMaster] getName]]
    lassign [pin_location [$inst findITerm [expr {$latch ? "D" : "SI"}]]] x y
    incr length [expr {abs($x - [lindex $source 0]) + abs($y - [lindex $source 1])}]
    if {$latch} {
      set previous ""
      set source [pin_location [$inst findITerm Q]]
      continue
    }
    if {$previous ne ""} {
      lassign [dict get $keys $previous] - - previous_leaf previous_gate
      lassign [dict get $keys $inst] - - leaf gate
      incr leaf_crossings [expr {$leaf ne $previous_leaf}]
      incr gate_crossings [expr {$gate ne $previous_gate}]
    }
    set previous $inst
    set source [pin_location [$inst findITerm QN]]
  }
  lassign [pin_location [dict get $trace tail]] x y
  incr length [expr {abs($x - [lindex $source 0]) + abs($y - [lindex $source 1])}]
  return [list $leaf_crossings $gate_crossings [expr {double($length) / $dbu}]]
}

# Moves an input pin or output port to a net, keeping the name of the net it left
proc move_pin {pin net stale} {
  upvar 1 $stale nets
  set old [$pin getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    lappend nets [$old getName]
    $pin disconnect
  }
  $pin connect $net
}

# Removes a net left without loads, with the buffers and hold cells that drove only it. Returns the
# number of cells removed.
proc prune_scan_net {block name} {
  set removed 0
  set net [$block findNet $name]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads} {
      break
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        break
      }
      set next [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
    set net $next
  }
  return $removed
}

# Reorders the flops of every chain by clock leaf, inside each domain segment. The levels name the
# groups that are kept together, the outermost first (gate, parent, leaf).
proc reorder_scan_chains {block {chain_count ""} {levels {parent leaf}}} {
  if {$chain_count eq ""} {
    set chain_count $::env(DBA_SCAN_CHAINS)
  }
  set dbu [$block getDbUnitsPerMicron]
  set asynchronous_ports {core_rst_n ahb_hreset_n}
  set level_index [dict create parent 1 leaf 2 gate 3]
  foreach level $levels {
    if {![dict exists $level_index $level]} {
      error "Scan reorder: unknown level $level"
    }
  }

  # Trace the chains and key every flop by its clock
  set traces {}
  set keys [dict create]
  set leaf_cache [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set trace [scan_chain_trace $block $chain]
    foreach inst [dict get $trace elements] {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        continue
      }
      set clock [instance_clock $inst]
      set leaf [[$inst findITerm CLK] getNet]
      if {$clock ni {core_clk ahb_hclk} || $leaf eq "NULL"} {
        error "Scan reorder: [$inst getName] in chain $chain has no clock from a clock port"
      }
      set name [$leaf getName]
      if {![dict exists $leaf_cache $name]} {
        dict set leaf_cache $name [leaf_keys $leaf]
      }
      lassign [dict get $leaf_cache $name] parent gate
      dict set keys $inst [list $clock $parent $name $gate]
    }
    lappend traces $trace
  }
  puts "Scan reorder: $chain_count chains traced, [dict size $keys] flops on [dict size $leaf_cache] leaf nets"

  # Plan every chain before the first edit, so an error leaves the netlist as it was
  set plans {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set trace [lindex $traces $chain]

    # Split the chain into its domain segments around the lockup latch
    set fabric {}
    set core {}
    set latches {}
    foreach inst [dict get $trace elements] {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        lappend latches $inst
        continue
      }
      lassign [pin_location [$inst findITerm SI]] x y
      set record [list $inst $x $y]
      foreach level $levels {
        lappend record [lindex [dict get $keys $inst] [dict get $level_index $level]]
      }
      if {[lindex [dict get $keys $inst] 0] eq "ahb_hclk"} {
        lappend fabric $record
      } else {
        lappend core $record
      }
    }
    set domains [expr {([llength $fabric] > 0) + ([llength $core] > 0)}]
    if {[llength $latches] != $domains - 1} {
      error "Scan reorder: chain $chain has [llength $latches] lockup latches for $domains clock domains"
    }

    # Order each segment from the scan_in end
    set start [pin_location [net_driver [dict get $trace head]]]
    set finish [pin_location [dict get $trace tail]]
    set depth [llength $levels]
    set segments {}
    if {[llength $latches]} {
      set latch [lindex $latches 0]
      set middle [pin_location [$latch findITerm D]]
      lappend segments [group_order $fabric 0 $depth $start $middle]
      lappend segments [group_order $core 0 $depth $middle $finish]
    } else {
      lappend segments [group_order [concat $fabric $core] 0 $depth $start $finish]
    }

    # Keep synchronizer inputs off the chain end
    set last [lindex $segments end]
    for {set index [expr {[llength $last] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $last $index 0]
      if {[crossing_receiver $inst [lindex [dict get $keys $inst] 0] $asynchronous_ports] == 0} {
        break
      }
    }
    if {$index < 0} {
      error "Scan reorder: chain $chain has no flop that can end it off a synchronizer input"
    }
    if {$index != [llength $last] - 1} {
      # Move the whole leaf run of the chosen flop to the end, so the run stays in one piece
      set record [lindex $last $index]
      set leaf [lindex [dict get $keys [lindex $record 0]] 2]
      set first $index
      while {$first > 0 && [lindex [dict get $keys [lindex $last [expr {$first - 1}] 0]] 2] eq $leaf} {
        incr first -1
      }
      set final $index
      while {$final < [llength $last] - 1 && [lindex [dict get $keys [lindex $last [expr {$final + 1}] 0]] 2] eq $leaf} {
        incr final
      }
      set run [lreplace [lrange $last $first $final] [expr {$index - $first}] [expr {$index - $first}]]
      lset segments end [concat [lreplace $last $first $final] $run [list $record]]
      puts "Scan reorder: chain $chain ends on [[lindex $record 0] getName] instead of a synchronizer input"
    }
    set order [lmap record [lindex $segments 0] {lindex $record 0}]
    if {[llength $latches]} {
      lappend order $latch {*}[lmap record [lindex $segments 1] {lindex $record 0}]
    }
    lappend plans [list $order [llength $latches] [chain_figures $trace $keys $dbu]]
  }

  set totals {0 0 0 0 0.0 0.0}
  set lengths {}
  set removed 0
  set lines {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set trace [lindex $traces $chain]
    lassign [lindex $plans $chain] order latch_count before

    # Rewire the SI pins, the lockup latch and the scan_out path in the new order
    set stale {}
    set net [dict get $trace head]
    set previous ""
    foreach inst $order {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        move_pin [$inst findITerm D] $net stale
        set clock_pin [$inst findITerm CLK]
        set clock_net [[$previous findITerm CLK] getNet]
        if {[$clock_pin getNet] ne $clock_net} {
          $clock_pin disconnect
          $clock_pin connect $clock_net
        }
        set net [[$inst findITerm Q] getNet]
      } else {
        move_pin [$inst findITerm SI] $net stale
        set net [[$inst findITerm QN] getNet]
      }
      set previous $inst
    }
    move_pin [dict get $trace tail] $net stale
    foreach name [lsort -unique $stale] {
      incr removed [prune_scan_net $block $name]
    }

    # Trace the chain again and check it against the order
    set trace [scan_chain_trace $block $chain]
    if {[dict get $trace elements] ne $order} {
      error "Scan reorder: chain $chain does not trace in the order it was wired"
    }
    set after [chain_figures $trace $keys $dbu]
    set flops [expr {[llength $order] - $latch_count}]
    lappend lengths $flops
    lassign $before leaf_before gate_before length_before
    lassign $after leaf_after gate_after length_after
    set line [format "chain %2d: %4d flops, leaf crossings %4d -> %4d, gate crossings %4d -> %4d, links %7.1f -> %7.1f um" \
      $chain $flops $leaf_before $leaf_after $gate_before $gate_after $length_before $length_after]
    puts "Scan reorder: $line"
    lappend lines $line
    set totals [lmap total $totals value [list $leaf_before $leaf_after $gate_before $gate_after $length_before $length_after] {
      expr {$total + $value}
    }]
  }

  lassign $totals leaf_before leaf_after gate_before gate_after length_before length_after
  set line [format "%d chains, %d flops, lengths %d to %d, leaf crossings %d -> %d, gate crossings %d -> %d,\
links %.1f -> %.1f um, %d link buffers removed" $chain_count [dict size $keys] [tcl::mathfunc::min {*}$lengths] \
    [tcl::mathfunc::max {*}$lengths] $leaf_before $leaf_after $gate_before $gate_after $length_before $length_after $removed]
  puts "Scan reorder: $line"
  lappend lines $line

  # Write the figures beside the stitch report
  if {[info exists ::env(REPORTS_DIR)]} {
    set report [open $::env(REPORTS_DIR)/scan_reorder.txt w]
    puts $report [join $lines "\n"]
    close $report
  }
  return $totals
}
