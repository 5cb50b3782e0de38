# Pin placement

source $::env(OBJECTS_DIR)/floorplan_plan.tcl
source $::env(DBA_FLOW)/pin_edges.tcl
set block [ord::get_db_block]
lassign [dict get $floorplan_plan die] die_lx die_ly die_ux die_uy
set halo [dict get $floorplan_plan halo]
set keep_off 1.0
set pin_length 0.192

# Edge spans: east and west in the gap between the end bays' register files, north and south over the centre
lassign [dict get $floorplan_plan rf_column 0] - - west_lo west_hi
lassign [dict get $floorplan_plan rf_column 3] - - east_lo east_hi
set centre_lo [expr {[lindex [dict get $floorplan_plan rf_column 1] 1] + $halo}]
set centre_hi [expr {[lindex [dict get $floorplan_plan rf_column 2] 0] - $halo}]
set spans [dict create \
  west [list {M4 M6} [expr {$west_lo + $keep_off}] [expr {$west_hi - $keep_off}]] \
  east [list {M4 M6} [expr {$east_lo + $keep_off}] [expr {$east_hi - $keep_off}]] \
  north [list {M5 M7} [expr {$centre_lo + $keep_off}] [expr {$centre_hi - $keep_off}]] \
  south [list {M5 M7} [expr {$centre_lo + $keep_off}] [expr {$centre_hi - $keep_off}]]]

# Pinned spans: release 1.0's footprint is kept, so an edge whose span is pinned (DBA_PIN_SPANS, edge
# low high in um) spreads its pins over those tracks, whatever the columns of this floorplan. A pinned
# span must lie within the one that the columns give, so that no pin faces a register file.
if {[info exists ::env(DBA_PIN_SPANS)]} {
  foreach {edge low high} $::env(DBA_PIN_SPANS) {
    if {![dict exists $spans $edge]} {
      error "Pins: DBA_PIN_SPANS names no edge '$edge'"
    }
    lassign [dict get $spans $edge] layers span_lo span_hi
    if {$low < $span_lo - 1e-6 || $high > $span_hi + 1e-6 || $low >= $high} {
      error [format "Pins: the pinned %s span %.3f to %.3f um leaves this floorplan's span %.3f to %.3f um" \
        $edge $low $high $span_lo $span_hi]
    }
    dict set spans $edge [list $layers $low $high]
    puts [format "Pins: %s span pinned at %.3f to %.3f um (this floorplan's columns give %.3f to %.3f um)" \
      $edge $low $high $span_lo $span_hi]
  }
}
set tracks [dict create M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}]

# Returns {coordinate layer} slots on a layer's tracks within a span
proc pin_slots {tracks layer low high} {
  lassign [dict get $tracks $layer] offset pitch
  set slots {}
  for {set track [expr {int(ceil(($low - $offset) / $pitch))}]} {$offset + $pitch * $track <= $high} {incr track} {
    lappend slots [list [expr {$offset + $pitch * $track}] $layer]
  }
  return $slots
}

set placed 0
dict for {edge patterns} $pin_edges {
  lassign [dict get $spans $edge] layers low high
  set names {}
  foreach pattern $patterns {
    set matched [pins_matching $block $pattern]
    if {![llength $matched]} {
      error "Pins: $pattern on the $edge edge matches no port"
    }
    lappend names {*}$matched
  }

  # Spread the pins evenly over the first layer's tracks, adding the second layer where it is short
  set slots [pin_slots $tracks [lindex $layers 0] $low $high]
  if {[llength $slots] < [llength $names]} {
    set slots [lsort -real -index 0 [concat $slots [pin_slots $tracks [lindex $layers 1] $low $high]]]
  }
  if {[llength $slots] < [llength $names]} {
    error "Pins: [llength $names] pins do not fit the $edge span of [llength $slots] tracks"
  }
  set count [llength $names]
  set used {}
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $names $index]
    set pick [expr {int(($index + 0.5) * [llength $slots] / $count)}]
    lassign [lindex $slots $pick] track layer
    dict incr used $layer
    set width [lindex [dict get $tracks $layer] 2]
    switch $edge {
      west {set location [list [expr {$die_lx + $pin_length / 2}] $track]; set size [list $pin_length $width]}
      east {set location [list [expr {$die_ux - $pin_length / 2}] $track]; set size [list $pin_length $width]}
      north {set location [list $track [expr {$die_uy - $pin_length / 2}]]; set size [list $width $pin_length]}
      south {set location [list $track [expr {$die_ly + $pin_length / 2}]]; set size [list $width $pin_length]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr placed
  }
  puts [format "Pins: %d on the %s edge, %.3f to %.3f um, layers %s" $count $edge \
    [lindex $slots 0 0] [lindex $slots end 0] $used]
}

# Every signal port must have a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "Pins: [$bterm getName] is not in the pin table"
  }
}
puts "Pins: $placed placed, all signal ports covered"
