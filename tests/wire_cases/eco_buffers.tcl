# Small ECO for routing trials

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. .. eco common.tcl]

set input [eco_setting ECO_INPUT]
set output [eco_setting ECO_REPAIRED]
set buffers [eco_setting ECO_BUFFERS 4]
set resizes [eco_setting ECO_RESIZES 2]
set_thread_count [eco_setting ECO_THREADS $::env(NUM_CORES)]
puts "Small ECO: $input, $buffers hold buffers, $resizes cells sized up"

# Read the corners, the database and its constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set block [ord::get_db_block]
read_sdc [eco_setting ECO_SDC [file rootname $input].sdc]
set_propagated_clock [all_clocks]

# Record the cells before any change
set cells_before [eco_cells $block]

# Open incremental global routing on the routed database
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
if {[info exists ::env(ECO_GRT_TCL)]} {
  source $::env(ECO_GRT_TCL)
}
global_route -start_incremental

# Put a delay cell ahead of the endpoints with the least hold slack
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_*] 0]
if {$delay_cell eq ""} {
  error "Small ECO: no HB1xp67 cell in the libraries"
}
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count [expr {4 * $buffers}] -endpoint_path_count 1] {
  if {$count == $buffers} {
    break
  }
  set pin [get_property $path endpoint]
  if {![llength [get_pins -quiet [get_full_name $pin]]]} {
    continue
  }
  insert_buffer -buffer_cell [get_name $delay_cell] -load_pins $pin -buffer_name eco_hold_$count \
    -net_name eco_hold_net_$count
  puts [format "Small ECO: eco_hold_%d ahead of %s (hold slack %.1f ps)" $count [get_full_name $pin] \
    [get_property $path slack]]
  incr count
}
if {$count < $buffers} {
  error "Small ECO: only $count of $buffers hold endpoints found"
}

# Size up cells on the worst setup path to the next larger drive of the same Vt
proc larger_cell {cell} {
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} $cell -> base suffix]} {
    return ""
  }
  set original [lindex [get_lib_cells */$cell] 0]
  set area [get_property $original area]
  set pins [lsort [lmap pin [get_lib_pins -of_objects $original] {get_name $pin}]]
  set best ""
  foreach candidate [get_lib_cells */${base}x*_$suffix] {
    set candidate_pins [lsort [lmap pin [get_lib_pins -of_objects $candidate] {get_name $pin}]]
    set candidate_area [get_property $candidate area]
    if {$candidate_pins eq $pins && $candidate_area > $area
        && ($best eq "" || $candidate_area < [get_property $best area])} {
      set best $candidate
    }
  }
  return $best
}

set sized 0
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
foreach point [get_property $path points] {
  if {$sized == $resizes} {
    break
  }
  set pin [get_property $point pin]
  if {![llength [get_pins -quiet [get_full_name $pin]]] || [get_property $pin direction] ne "output"} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {[string match eco_hold_* [get_name $inst]] || [[[sta::sta_to_db_inst $inst] getMaster] isSequential]} {
    continue
  }
  set larger [larger_cell $master]
  if {$larger eq ""} {
    continue
  }
  replace_cell $inst [get_name $larger]
  puts "Small ECO: [get_full_name $inst] sized up from $master to [get_name $larger]"
  incr sized
}
if {$sized < $resizes} {
  error "Small ECO: only $sized of $resizes cells could be sized up"
}

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[eco_physical [$inst getMaster]] || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every signal net, as the repair step of the ECO round does
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Small ECO: wires taken off $destroyed nets"

# Route the changed nets globally and write the repaired database
global_route -end_incremental
write_db $output
puts "Small ECO: wrote $output"
