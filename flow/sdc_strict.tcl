# Strict SDC read

# Reads an SDC with every object query turned into an error when one of its patterns matches nothing.
# OpenSTA only warns about an unmatched name, and the constraint then silently covers less. Each
# pattern of a list is queried alone, since the other members would keep the whole query from being
# empty.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  set ::sdc_strict_count 0
  foreach query $queries {
    rename ::$query ::sdc_strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::sdc_strict_QUERY {*}$args]]
      incr ::sdc_strict_count
      if {"-quiet" in $args} {
        return $found
      }
      if {![llength $found]} {
        error "SDC: QUERY $args matches nothing"
      }
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set arg [lindex $args $index]
        if {$arg in {-of_objects -filter}} {
          lappend options $arg [lindex $args [incr index]]
        } elseif {[string match -* $arg]} {
          lappend options $arg
        } else {
          lappend patterns {*}$arg
        }
      }
      if {[llength $patterns] > 1} {
        foreach pattern $patterns {
          if {![llength [uplevel 1 [list ::sdc_strict_QUERY {*}$options -quiet $pattern]]]} {
            error "SDC: QUERY $pattern, one pattern of QUERY $args, matches nothing"
          }
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_strict_$query ::$query
  }
  if {$failed} {
    error "SDC check failed on $file: $message"
  }
  puts "SDC check: [file tail $file] read with $::sdc_strict_count object queries, every one matched"
}

# Runs check_setup and stops on any finding. Before stitching, open SI pins of the scan flops are
# unconstrained endpoints and are counted apart when allow_open_scan is set. With gated_shift set,
# unconstrained endpoints are counted but not judged: OpenSTA passes no clock through an ICG whose
# SE is held at 1, so in scan shift the registers behind clock gates launch nothing.
proc check_constraints {label {allow_open_scan 0} {gated_shift 0}} {
  set findings {}
  set open_scan 0
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
  foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $finding 1 end]
    if {$allow_open_scan && [string match "*unconstrained endpoints*" [lindex $finding 0]]} {
      set kept {}
      foreach object $objects {
        if {[string match */SI $object] && $open_scan < $open_pins} {
          incr open_scan
        } else {
          lappend kept $object
        }
      }
      if {![llength $kept]} {
        continue
      }
      set finding [concat [list "Warning: There are [llength $kept] unconstrained endpoints."] $kept]
    }
    if {$gated_shift && [string match "*unconstrained endpoints*" [lindex $finding 0]]} {
      puts "Constraint check at $label: [llength $objects] unconstrained endpoints not judged, since OpenSTA passes no clock through an ICG whose SE is held at 1"
      continue
    }
    lappend findings $finding
  }
  foreach finding $findings {
    puts "check_setup: [lindex $finding 0]"
    foreach object [lrange $finding 1 20] {
      puts "  $object"
    }
  }
  if {[llength $findings]} {
    error "Constraint check failed at $label: [llength $findings] check_setup findings"
  }
  if {$open_scan} {
    puts "Constraint check at $label: $open_scan open SI pins wait for scan stitching"
  }
  set scope [expr {$gated_shift ? "" : "unconstrained endpoints, "}]
  puts "Constraint check at $label: check_setup clean (${scope}inputs and outputs without delay,\
unclocked and multiply clocked registers, loops, generated clocks)"
}
