# Abstract check

read_db $::env(DBA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set name [$block getName]

# Returns the edges that a box in microns touches, or "inside"
proc box_edges {x1 y1 x2 y2 width height} {
  set edges {}
  foreach {edge touches} [list west [expr {$x1 <= 0.0005}] east [expr {$x2 >= $width - 0.0005}] \
    south [expr {$y1 <= 0.0005}] north [expr {$y2 >= $height - 0.0005}]] {
    if {$touches} {
      lappend edges $edge
    }
  }
  return [expr {[llength $edges] ? $edges : "inside"}]
}

# Collect the pins of the database
set expected [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set coordinates {}
      foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] origin [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]] {
        lappend coordinates [format %.3f [expr {double($value - $origin) / $dbu}]]
      }
      lappend shapes [list [[$box getTechLayer] getName] {*}$coordinates]
    }
  }
  dict set expected [$bterm getName] [list [string tolower [$bterm getIoType]] [lsort $shapes]]
}

# Read the abstract as text
set lef $::env(DBA_LEF)
set in [open $lef]
set found [dict create]
set size ""
set macro ""
set pin ""
set layer ""
set unread 0
while {[gets $in line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      set macro [lindex $words 1]
    }
    SIZE {
      if {$pin eq "" && [lindex $words 2] eq "BY"} {
        set size [list [lindex $words 1] [lindex $words 3]]
      }
    }
    PIN {
      set pin [lindex $words 1]
      dict set found $pin [list "" {}]
    }
    DIRECTION {
      if {$pin ne ""} {
        dict set found $pin [list [string tolower [lindex $words 1]] [lindex [dict get $found $pin] 1]]
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin ne ""} {
        if {[llength $words] != 6 || [lindex $words end] ne ";"} {
          puts "View check: unread line in $lef: $line"
          incr unread
          continue
        }
        set coordinates {}
        foreach value [lrange $words 1 4] {
          lappend coordinates [format %.3f $value]
        }
        lassign [dict get $found $pin] direction shapes
        dict set found $pin [list $direction [concat $shapes [list [list $layer {*}$coordinates]]]]
      }
    }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} {
        set pin ""
      }
    }
    OBS {
      set pin ""
    }
  }
}
close $in
dict for {pin entry} $found {
  dict set found $pin [list [lindex $entry 0] [lsort [lindex $entry 1]]]
}

# Compare the size
set failures 0
if {$macro ne $name || [llength $size] != 2} {
  puts [format "%-27s FAIL  %s holds no MACRO %s with a SIZE" "lef size" $lef $name]
  incr failures
} elseif {abs([lindex $size 0] - $width) > 0.0005 || abs([lindex $size 1] - $height) > 0.0005} {
  puts [format "%-27s FAIL  %s by %s um, the database's die is %.3f by %.3f um" "lef size" {*}$size $width $height]
  incr failures
} else {
  puts [format "%-27s PASS  %s by %s um, as the database's die" "lef size" {*}$size]
}

# Compare the pins: names, directions, layers, edges and shapes
set wrong {}
foreach pin [lsort [dict keys $expected]] {
  if {![dict exists $found $pin]} {
    lappend wrong "$pin missing"
    continue
  }
  lassign [dict get $expected $pin] direction shapes
  lassign [dict get $found $pin] lef_direction lef_shapes
  if {$direction ne $lef_direction} {
    lappend wrong "$pin is $lef_direction, the database has $direction"
  }
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set lef_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
  if {$layers ne $lef_layers} {
    lappend wrong "$pin on $lef_layers, the database has $layers"
  }
  set edges [lsort -unique [concat {*}[lmap shape $shapes {box_edges {*}[lrange $shape 1 4] $width $height}]]]
  set lef_edges [lsort -unique [concat {*}[lmap shape $lef_shapes {box_edges {*}[lrange $shape 1 4] $width $height}]]]
  if {$edges ne $lef_edges} {
    lappend wrong "$pin on the $lef_edges edge, the database has $edges"
  } elseif {$shapes ne $lef_shapes} {
    lappend wrong "$pin has [llength $lef_shapes] shapes that differ from the database's [llength $shapes]"
  }
}
foreach pin [lsort [dict keys $found]] {
  if {![dict exists $expected $pin]} {
    lappend wrong "$pin is not in the database"
  }
}
if {[llength $wrong] || $unread} {
  puts [format "%-27s FAIL  %d of %d pins differ, %d lines unread" "lef pins" [llength $wrong] [dict size $expected] $unread]
  foreach line [lrange $wrong 0 19] {
    puts "  $line"
  }
  incr failures
} else {
  set counts [dict create]
  dict for {pin entry} $expected {
    foreach edge [lsort -unique [concat {*}[lmap shape [lindex $entry 1] {box_edges {*}[lrange $shape 1 4] $width $height}]]] {
      dict incr counts $edge
    }
  }
  puts [format "%-27s PASS  %d pins as in the database (%s)" "lef pins" [dict size $expected] \
    [join [lmap {edge count} $counts {string cat "$count " $edge}] ", "]]
}
exit [expr {$failures ? 1 : 0}]
