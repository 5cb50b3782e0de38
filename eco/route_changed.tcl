# ECO round, routing of the changed nets only

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. flow sdc_strict.tcl]
source [file join [file dirname [info script]] common.tcl]

set input [eco_setting ECO_REPAIRED]
set start [eco_setting ECO_INPUT]
set output [eco_setting ECO_OUTPUT]
set reports [eco_setting ECO_REPORTS [eco_setting REPORTS_DIR [file dirname $output]]]
set iterations [eco_setting ECO_DRT_ITERATIONS $::env(DETAILED_ROUTE_END_ITERATION)]
set retry_iterations [eco_setting ECO_RETRY_ITERATIONS 10]
set max_violations [eco_setting ECO_MAX_VIOLATIONS 0]
set attempts [eco_setting ECO_ROUTE_ATTEMPTS 3]
set attempt [eco_setting ECO_ROUTE_ATTEMPT 0]
set script [file normalize [info script]]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set release_file $reports/route_released_nets.txt
set retry_file $reports/route_retry
set check_file $reports/route_check
set check_margin [eco_setting ECO_CHECK_MARGIN 1.0]
set fix_rounds [eco_setting ECO_FIX_ROUNDS 4]
set fix_file $reports/route_fix_nets.txt
set fix_areas_file $reports/route_fix_areas.txt
set fix_keepouts_file $reports/route_fix_keepouts.txt

# A fix session routes again only the nets of the check's markers, from the last result, with every other
# wire held; it runs with every pass and no further attempt
if {[info exists ::env(ECO_FIX)]} {
  set input $::env(ECO_FIX_START)
  set start $::env(ECO_FIX_START)
  set release_file $fix_file
  set attempt $attempts
}
set_thread_count [eco_setting ECO_THREADS $::env(NUM_CORES)]
file mkdir $reports

# Design-rule check of an attempt's result around the nets that it routed
# Each routed net's wire box, grown by ECO_CHECK_MARGIN um, is checked by the router's checker; boxes that
# overlap are checked as one. A marker counts when it names a net routed in this round and a held one.
# Markers on a single net, between two held nets or between two routed nets are the router's own
# judgement of wires that it routed together, as in the flow's full routing, and are listed, not counted:
# in run routed-1.0.1b two corner-spacing markers came back between the same two nets after both were
# routed again together, with the router counting 0 violations. The nets of the counted markers, other
# than the clock nets of a kept tree, are written for a fix session.
if {[info exists ::env(ECO_ROUTE_CHECK)]} {
  set check_start [clock seconds]
  read_db $output
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round($check_margin * $dbu)}]
  set routed [dict create]
  set file [open $reports/route_changed_nets.txt]
  foreach name [split [string trim [read $file]] \n] {
    dict set routed $name 1
  }
  close $file
  set clock_nets [dict create]
  if {[eco_setting ECO_CLOCK_CHANGES stop] ne "route"} {
    foreach net [eco_clock_nets $block [eco_setting ECO_CLOCK_PORTS "core_clk ahb_hclk"]] {
      dict set clock_nets [$net getName] 1
    }
  }
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  dict for {name -} $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        lappend xs [$shape xMin] [$shape xMax]
        lappend ys [$shape yMin] [$shape yMax]
      }
    }
    if {![llength $xs]} {
      continue
    }
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $grow}] [expr {[tcl::mathfunc::min {*}$ys] - $grow}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $grow}] [expr {[tcl::mathfunc::max {*}$ys] + $grow}]]
  }
  # Merge overlapping boxes until none overlap
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box [lsort -integer -index 0 $boxes] {
      lassign $box xl yl xh yh
      set joined 0
      for {set index 0} {$index < [llength $out]} {incr index} {
        lassign [lindex $out $index] oxl oyl oxh oyh
        if {$xl <= $oxh && $xh >= $oxl && $yl <= $oyh && $yh >= $oyl} {
          lset out $index [list [expr {min($xl, $oxl)}] [expr {min($yl, $oyl)}] [expr {max($xh, $oxh)}] \
            [expr {max($yh, $oyh)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend out $box
      }
    }
    set boxes $out
  }
  set area 0.0
  foreach box $boxes {
    lassign $box xl yl xh yh
    set area [expr {$area + double($xh - $xl) * ($yh - $yl) / $dbu / $dbu}]
  }
  puts [format "ECO route check: %s, %d routed nets in %d boxes of %.0f um2" $::env(ECO_ROUTE_CHECK) \
    [dict size $routed] [llength $boxes] $area]
  set report $reports/route_check_[string map {" " _} $::env(ECO_ROUTE_CHECK)].rpt
  set counted 0
  set between_routed 0
  set release {}
  set areas {}
  set keepouts {}
  set fix_grow [expr {round([eco_setting ECO_FIX_GROW 0] * $dbu)}]
  set index 0
  set file [open $report w]
  close $file
  foreach box $boxes {
    incr index
    set part $reports/route_check_box.rpt
    drt::check_drc -box $box -output_file $part -marker_name eco_check_$index
    set file [open $part]
    set text [read $file]
    close $file
    file delete $part
    set file [open $report a]
    puts -nonewline $file $text
    close $file
    foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
      set names [lsort -unique [lmap token [regexp -all -inline {net:\S+} $marker] {string range $token 4 end}]]
      if {[llength $names] < 2} {
        continue
      }
      set touches 0
      set held_net 0
      foreach name $names {
        if {[dict exists $routed $name]} {
          set touches 1
        } else {
          set held_net 1
        }
      }
      if {!$touches} {
        continue
      }
      if {!$held_net} {
        incr between_routed
        puts "ECO route check: marker [string trim [lindex [split $marker \n] 0]] between routed nets $names, not counted"
        continue
      }
      incr counted
      puts "ECO route check: marker [string trim [lindex [split $marker \n] 0]] between $names"
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker -> \
            mxl myl mxh myh mlayer]} {
        lappend areas [list [expr {round($mxl * $dbu) - $fix_grow}] [expr {round($myl * $dbu) - $fix_grow}] \
          [expr {round($mxh * $dbu) + $fix_grow}] [expr {round($myh * $dbu) + $fix_grow}]]
      } else {
        error "ECO route check: no box in marker [string trim $marker]"
      }
      # A marker against a kept clock wire gets a routing keep-out for the fix session, since the router
      # does not judge the rule against that wire and would route the same way again
      foreach name $names {
        if {[dict exists $clock_nets $name]} {
          lappend keepouts [list $mlayer [expr {round($mxl * $dbu)}] [expr {round($myl * $dbu)}] \
            [expr {round($mxh * $dbu)}] [expr {round($myh * $dbu)}]]
          break
        }
      }
      foreach name $names {
        if {![dict exists $clock_nets $name] && $name ni $release} {
          lappend release $name
        }
      }
    }
  }
  set file [open $fix_areas_file w]
  foreach area $areas {
    puts $file $area
  }
  close $file
  set file [open $fix_keepouts_file w]
  foreach keepout $keepouts {
    puts $file $keepout
  }
  close $file
  set file [open $check_file w]
  puts $file $counted
  foreach name $release {
    puts $file $name
  }
  close $file
  puts [format "ECO route check: %s, %d markers between routed and held nets, %d nets to route again, %d markers\
between routed nets not counted, %.1f min" $::env(ECO_ROUTE_CHECK) $counted [llength $release] $between_routed \
    [expr {([clock seconds] - $check_start) / 60.0}]]
  exit
}

# Run each attempt in a session of its own, then compare the wires and time the result
# A second detailed_route in one session starts from the first one's state, and there it stopped on the
# released nets' guides (DRT-0218). The attempts and the checks after them also run one at a time, since
# a routing session keeps the router's memory until it ends (about 6 GB on the engine in run
# eco-changed-nets-engine).
if {$attempt == 0} {
  puts "ECO route of changed nets: $input, wires kept from $start"
  set round_start [clock seconds]
  file delete $release_file $retry_file
  set attempt 1
  file delete $check_file $fix_file
  # ECO_RESUME=N starts at the rule check of attempt N's result, left by a round that stopped after it
  if {[info exists ::env(ECO_RESUME)]} {
    set attempt $::env(ECO_RESUME)
    if {![file exists $output] || ![file exists $reports/route_changed_nets.txt]} {
      error "ECO route: no result of attempt $attempt to resume from"
    }
    puts "ECO route of changed nets: resumed at the check of attempt $attempt's result $output"
  }
  while {![info exists ::env(ECO_RESUME)] && [catch {
    exec env ECO_ROUTE_ATTEMPT=$attempt $openroad -exit -no_init -no_splash -threads [thread_count] $script \
      >@ stdout 2>@ stderr
  }]} {
    if {$attempt >= $attempts || ![file exists $retry_file]} {
      error "ECO route: attempt $attempt failed"
    }
    set file [open $retry_file]
    set attempt [string trim [read $file]]
    close $file
    file delete $retry_file
  }

  # Check the rules around the routed nets, with the held nets ordinary again, and route the nets of each
  # marker again from that result, every other wire held, until no marker is left
  # The router reads a held wire as a fixed special wire and does not judge end-of-line and corner
  # spacing against it, so it counted 0 violations where sign-off found 9 (run signoff-1.0.1). A first
  # mend that released the held nets of the markers to a whole new attempt left 27 markers on the base's
  # post-route repair after two attempts of 13 minutes each (run routed-1.0.1b), since each attempt
  # routes all the changed nets again beside other held wires.
  set routed_all [dict create]
  set file [open $reports/route_changed_nets.txt]
  foreach name [split [string trim [read $file]] \n] {
    dict set routed_all $name 1
  }
  close $file
  set fix 0
  while 1 {
    set label [expr {$fix ? "fix $fix" : "attempt $attempt"}]
    exec env ECO_ROUTE_CHECK=$label $openroad -exit -no_init -no_splash -threads [thread_count] $script \
      >@ stdout 2>@ stderr
    set file [open $check_file]
    set again [lassign [split [string trim [read $file]] \n] markers]
    close $file
    file delete $check_file
    if {$markers == 0} {
      break
    }
    if {$fix >= $fix_rounds || ![llength $again]} {
      error "ECO route: $markers markers between routed nets and others after $label, [llength $again] nets to\
route again"
    }
    incr fix
    puts "ECO route of changed nets: fix $fix routes the [llength $again] nets of $markers markers again:\
[lrange $again 0 9]"
    set file [open $fix_file w]
    puts $file [join $again \n]
    close $file
    set fix_start [file rootname $output]_fix_start.odb
    file rename -force $output $fix_start
    if {[catch {
      exec env ECO_FIX=$fix ECO_FIX_START=$fix_start $openroad -exit -no_init -no_splash -threads [thread_count] \
        $script >@ stdout 2>@ stderr
    }]} {
      error "ECO route: fix $fix failed"
    }
    file delete $fix_start
    set file [open $reports/route_changed_nets.txt]
    foreach name [split [string trim [read $file]] \n] {
      dict set routed_all $name 1
    }
    close $file
    set file [open $reports/route_changed_nets.txt w]
    puts $file [join [dict keys $routed_all] \n]
    close $file
  }

  # Compare every wire with the start database, shapes and encoding; only the listed nets may differ
  set kept [expr {![catch {
    exec $openroad -python -exit -no_splash [file join $::eco_dir wire_diff.py] \
      --encoding --allowed $reports/route_changed_nets.txt $start $output >@ stdout 2>@ stderr
  }]}]
  puts [format "ECO route of changed nets: done in attempt %d and %d fix sessions, other wires %s, %.1f min in all" \
    $attempt $fix [expr {$kept ? "kept" : "CHANGED"}] [expr {([clock seconds] - $round_start) / 60.0}]]
  if {!$kept} {
    error "ECO route: wires of nets outside the routed list differ from $start"
  }

  # Time the routed round
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $output
  eco_read_sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  eco_read_parasitics $output $reports/routed.spef
  eco_timing "routed" $reports/routed
  exit
}
puts "ECO route of changed nets: attempt $attempt, $input, wires kept from $start"

# Read the nets that earlier attempts released to the router
set to_release [dict create]
if {[file exists $release_file]} {
  set file [open $release_file]
  foreach name [split [string trim [read $file]] \n] {
    dict set to_release $name 1
  }
  close $file
}

# Read the corners and the repaired database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set block [ord::get_db_block]
# A fix session reads a routed result: its wires come back from the start copy like any other's
if {[info exists ::env(ECO_FIX)]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set tech [$block getTech]
set session_start [clock seconds]
if {[info exists ::env(ECO_PRE_EDIT)]} {
  puts "ECO route of changed nets: applying $::env(ECO_PRE_EDIT) to the repaired design"
  apply {{path} {source $path}} $::env(ECO_PRE_EDIT)
}

# Read the start database beside it
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set start_block [[$start_db getChip] getBlock]

# Find the cells that are new, moved or of another footprint
# A Vt swap keeps the footprint and the pins, so its wires stay valid.
set cells_before [eco_cells $start_block]
set changed_cells [dict create]
dict for {name place} [eco_cells $block] {
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name new
    continue
  }
  lassign [dict get $cells_before $name] master_before x_before y_before orient_before
  lassign $place master x y orient
  if {$x != $x_before || $y != $y_before || $orient ne $orient_before
      || ![eco_same_footprint $master_before $master]} {
    dict set changed_cells $name moved
  }
}

# Sort the signal nets into changed nets and held nets
# A net is held when it is in the start database with a wire, the same pins, and none of its cells changed.
set changed {}
set to_hold {}
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set before [$start_block findNet [$net getName]]
  set routable [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
  if {$before eq "NULL" || [$before getWire] eq "NULL"} {
    if {$routable} {
      lappend changed $net
    } elseif {$before eq "NULL"} {
      lappend unwired [$net getName]
    }
    continue
  }
  set same [expr {[eco_net_pins $net] eq [eco_net_pins $before]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set same 0
      break
    }
  }
  if {$same} {
    lappend to_hold $net
  } elseif {$routable} {
    lappend changed $net
  } else {
    lappend unwired [$net getName]
  }
}

# Add the nets of the start database that are gone to the changed nets left without a wire
foreach net [$start_block getNets] {
  if {![$net isSpecial] && [$block findNet [$net getName]] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
# The round keeps the clock tree with its wires: a clock net among the changed nets stops the route, and
# no attempt releases one to the router.
set clock_nets [dict create]
foreach net [eco_clock_nets $block [eco_setting ECO_CLOCK_PORTS "core_clk ahb_hclk"]] {
  dict set clock_nets [$net getName] 1
}
set clock_changed {}
foreach net $changed {
  if {[dict exists $clock_nets [$net getName]]} {
    lappend clock_changed [$net getName]
  }
}
# The base's post-route repair changes clock drivers on purpose (ECO_CLOCK_CHANGES=route): there a clock
# net is routed when it changed and released like any other net, and the tree is not frozen.
set clock_free [expr {[eco_setting ECO_CLOCK_CHANGES stop] eq "route"}]
if {[llength $clock_changed] && !$clock_free} {
  error "ECO route: [llength $clock_changed] clock nets changed pins or cells, and the round keeps the clock tree:\
[lrange $clock_changed 0 9]"
}
if {$clock_free} {
  puts "ECO route of changed nets: [dict size $clock_nets] clock nets, [llength $clock_changed] of them changed;\
clock nets are routed and released like other nets"
  set clock_nets [dict create]
} else {
  puts "ECO route of changed nets: [dict size $clock_nets] clock nets, all held"
}
puts "ECO route of changed nets: [dict size $changed_cells] cells new, moved or resized,\
[llength $changed] nets to route, [llength $to_hold] nets to hold,\
[llength $unwired] nets removed or left without a wire"

# Create one decoder, encoder and path walker for every wire
set ::decoder [odb::dbWireDecoder]
set ::encoder [odb::dbWireEncoder]
set ::paths [odb::dbWirePathItr]
set ::path [odb::dbWirePath]
set ::item [odb::dbWirePathShape]

# Read the patch rectangles of a wire from its encoding
# The decoder returns a rectangle only through reference arguments, which Tcl cannot pass, so each
# rectangle opcode (14) is read with the three entries that follow it.
proc wire_rects {wire} {
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  return $rects
}

# Copy a wire from the start database, opcode by opcode
# The two databases have their own technology objects, so layers, vias and rules are found again by name.
proc copy_wire {wire net} {
  set block [$net getBlock]
  set tech [$block getTech]
  set copy [odb::dbWire_create $net]
  $::decoder begin $wire
  $::encoder begin $copy
  set junctions [dict create]
  while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set junction ""
    switch $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
        set layer [$tech findLayer [[$::decoder getLayer] getName]]
        set type [$::decoder getWireType]
        set rule {}
        if {[$::decoder peek] == $odb::dbWireDecoder_RULE} {
          $::decoder next
          set name [[[$::decoder getRule] getNonDefaultRule] getName]
          set rule [$block findNonDefaultRule $name]
          if {$rule eq "NULL"} {
            set rule [$tech findNonDefaultRule $name]
          }
          if {$rule eq "NULL"} {
            error "ECO route: no rule $name for [$net getName] in the repaired database"
          }
          set rule [$rule getLayerRule $layer]
        }
        if {$opcode == $odb::dbWireDecoder_PATH} {
          $::encoder newPath $layer $type {*}$rule
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
          $::encoder newPath [dict get $junctions [$::decoder getJunctionValue]] $type {*}$rule
        } else {
          $::encoder newPathShort [dict get $junctions [$::decoder getJunctionValue]] $layer $type {*}$rule
        }
      } \
      $odb::dbWireDecoder_POINT {
        set junction [$::encoder addPoint {*}[$::decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        set junction [$::encoder addPoint {*}[$::decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set junction [$::encoder addTechVia [$tech findVia [[$::decoder getTechVia] getName]]]
      } \
      $odb::dbWireDecoder_VIA {
        set via [$block findVia [[$::decoder getVia] getName]]
        if {$via eq "NULL"} {
          error "ECO route: via [[$::decoder getVia] getName] of [$net getName] is not in the repaired database"
        }
        set junction [$::encoder addVia $via]
      } \
      $odb::dbWireDecoder_RECT {
        if {![info exists rects]} {
          set rects [wire_rects $wire]
        }
        $::encoder addRect {*}[lindex $rects 0]
        set rects [lrange $rects 1 end]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$::decoder getITerm]
        $::encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        $::encoder addBTerm [$block findBTerm [[$::decoder getBTerm] getName]]
      } \
      default {
        error "ECO route: wire opcode $opcode of [$net getName] is not copied"
      }
    if {$junction ne ""} {
      dict set junctions [$::decoder getJunctionId] $junction
    }
  }
  $::encoder end
  return $copy
}

# Walk the shapes of a wire as {via VIA x y} or {LAYER xl yl xh yh}
proc wire_shapes {wire} {
  set shapes {}
  $::paths begin $wire
  while {[$::paths getNextPath $::path]} {
    while {[$::paths getNextShape $::item]} {
      set shape [odb::dbWirePathShape_shape_get $::item]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set point [odb::dbWirePathShape_point_get $::item]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Keep the boxes and metal layers of each via
proc via_read {via} {
  if {![info exists ::via_shapes($via)]} {
    set ::via_shapes($via) [lmap box [$via getBoxes] {
      list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set ::via_layers($via) [list [$via getBottomLayer] [$via getTopLayer]]
  }
}

# Place the boxes of a via at its origin, as {LAYER xl yl xh yh}
proc via_boxes {via x y} {
  via_read $via
  return [lmap box $::via_shapes($via) {
    lassign $box layer xl yl xh yh
    list $layer [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]
  }]
}

# Test whether any shape of a wire on the given layers touches one of the areas
proc wire_reaches {shapes layers areas} {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      via_read $via
      lassign $::via_layers($via) bottom top
      if {$bottom ni $layers && $top ni $layers} {
        continue
      }
      set boxes [via_boxes $via $x $y]
    } elseif {[lindex $shape 0] ni $layers} {
      continue
    } else {
      set boxes [list $shape]
    }
    foreach box $boxes {
      lassign $box layer xl yl xh yh
      if {$layer ni $layers} {
        continue
      }
      foreach area $areas {
        lassign $area axl ayl axh ayh
        if {$xl <= $axh && $xh >= $axl && $yl <= $ayh && $yh >= $ayl} {
          return 1
        }
      }
    }
  }
  return 0
}

# Hold a net as a special net, so that the router sees its wire as fixed shapes
# The router takes a special wire's width from its short side and its centre line from the middle, so a
# rectangle with an odd short side is given as two overlapping rectangles of even width. It also checks
# the guides of every net against its pins, and destroys the wires of special nets when it writes its
# result back, so the net's guides are set aside and its own wire is detached until the route is done.
proc hold_net {net wire shapes} {
  set swire [odb::dbSWire_create $net FIXED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      odb::dbSBox_create $swire {*}[lrange $shape 1 3] COREWIRE
      continue
    }
    lassign $shape layer xl yl xh yh
    set horizontal [expr {$xh - $xl >= $yh - $yl}]
    set width [expr {$horizontal ? $yh - $yl : $xh - $xl}]
    set direction [expr {$horizontal ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
    if {$width % 2 == 0} {
      odb::dbSBox_create $swire $layer $xl $yl $xh $yh COREWIRE $direction
    } elseif {$horizontal} {
      odb::dbSBox_create $swire $layer $xl $yl $xh [expr {$yh - 1}] COREWIRE $direction
      odb::dbSBox_create $swire $layer $xl [expr {$yl + 1}] $xh $yh COREWIRE $direction
    } else {
      odb::dbSBox_create $swire $layer $xl $yl [expr {$xh - 1}] $yh COREWIRE $direction
      odb::dbSBox_create $swire $layer [expr {$xl + 1}] $yl $xh $yh COREWIRE $direction
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $wire detach
  $net setSpecial
  dict set ::held $net [list $wire $shapes $guides]
}

# Make a held net ordinary again, with its own wire and guides
proc unhold_net {net} {
  lassign [dict get $::held $net] wire shapes guides
  $net destroySWires
  $net clearSpecial
  foreach guide $guides {
    lassign $guide layer via_layer xl yl xh yh congested jumper connected
    set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $xl $yl $xh $yh] $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $connected
  }
  $wire attach $net
  dict unset ::held $net
}

# Copy the held nets' wires and hold them
# A net whose shapes on M1 reach a changed cell is released to the router instead, since its wire may
# now overlap the cell's pins, and so is a net that an earlier attempt released. Clock nets are never
# released: a violation against one is left to the router's other nets, or fails the round.
set m1 [$tech findLayer M1]
set spacing [$m1 getSpacing]
set changed_areas {}
dict for {name kind} $changed_cells {
  set box [[$block findInst $name] getBBox]
  lappend changed_areas [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
}
set held [dict create]
set released 0
set copy_start [clock seconds]
# With ECO_FIX_GROW (um) set, a fix session also releases every net with a shape within that distance of
# a marker, on any layer. In run routed-1.0.1b, at 0.5 um, two markers released 64 nets, whose new wires
# made 10 markers against other held wires, so the default releases the markers' nets alone.
set fix_areas {}
set all_layers {}
if {[info exists ::env(ECO_FIX)] && [eco_setting ECO_FIX_GROW ""] ne ""} {
  set file [open $fix_areas_file]
  foreach line [split [string trim [read $file]] \n] {
    lappend fix_areas $line
  }
  close $file
  foreach layer [$tech getLayers] {
    lappend all_layers $layer
  }
}
foreach net $to_hold {
  set wire [copy_wire [[$start_block findNet [$net getName]] getWire] $net]
  set shapes [wire_shapes $wire]
  if {![dict exists $clock_nets [$net getName]]
      && ([dict exists $to_release [$net getName]] || [wire_reaches $shapes [list $m1] $changed_areas]
        || ([llength $fix_areas] && [wire_reaches $shapes $all_layers $fix_areas]))} {
    odb::dbWire_destroy $wire
    lappend changed $net
    incr released
  } else {
    hold_net $net $wire $shapes
  }
}
odb::dbDatabase_destroy $start_db
puts [format "ECO route of changed nets: wires copied for %d nets in %d s, %d released (touching a changed\
cell on M1 or named by an earlier attempt), %d held as special nets" [llength $to_hold] \
  [expr {[clock seconds] - $copy_start}] $released [dict size $held]]

# Check that every net to route has guides from global routing
set unguided {}
foreach net $changed {
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "ECO route: no global route for [lrange $unguided 0 9]"
}

# Clear the pin access of every cell, so that the router computes it again for the cells of the routed nets
# The router skips the pins of special nets. Left with the access points of the start database beside the
# cleared ones of new and resized cells, it crashed while writing access points back (dbITerm::setAccessPoint).
set slots 0
set masters [dict create]
foreach inst [$block getInsts] {
  set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set slot 0} {$slot < $slots} {incr slot} {
        $mpin clearPinAccess $slot
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# Route the changed nets beside the fixed wires of the held nets
# An attempt that can be followed by another stops after a few passes. On the engine the router spent 64
# passes and 8.9 min on one short against a held wire, which no pass could remove (run
# eco-changed-nets-engine).
set passes [expr {$attempt < $attempts ? min($iterations, $retry_iterations) : $iterations}]
puts "ECO route of changed nets: attempt $attempt, [llength $changed] nets to route in up to $passes passes,\
[dict size $held] held"
set route_start [clock seconds]
# A fix session keeps the routed nets off the markers against kept clock wires: each marker's box, grown
# by the layer's pitch, is a routing obstruction on its layer until the route is done
set obstructions {}
if {[info exists ::env(ECO_FIX)] && [file exists $fix_keepouts_file]} {
  set file [open $fix_keepouts_file]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name xl yl xh yh
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "ECO route: keep-out on unknown layer $name"
    }
    set grow [$layer getPitch]
    lappend obstructions [odb::dbObstruction_create $block $layer [expr {$xl - $grow}] [expr {$yl - $grow}] \
      [expr {$xh + $grow}] [expr {$yh + $grow}]]
  }
  close $file
  puts "ECO route of changed nets: [llength $obstructions] keep-outs at markers against kept clock wires"
}
# With no net to route, the router is not started
set failed [catch {
  if {[llength $changed]} {
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $passes -verbose 1
  } else {
    puts "ECO route of changed nets: no net to route"
    close [open $reports/route_drc.rpt w]
  }
} message]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set violations [expr {$failed ? -1 : ([llength $changed] ? [detailed_route_num_drvs] : 0)}]
puts [format "ECO route of changed nets: attempt %d took %.1f min and left %s" $attempt $route_minutes \
  [expr {$failed ? "an error: $message" : "$violations violations"}]]

# Release the held nets that the router names in a violation, or after an error those with shapes on M1 to
# M2 over the changed cells, and leave the next attempt to a new session
if {$failed || $violations > $max_violations} {
  set release {}
  if {$failed} {
    set layers [list $m1 [$tech findLayer V1] [$tech findLayer M2]]
    dict for {net record} $held {
      if {![dict exists $clock_nets [$net getName]] && [wire_reaches [lindex $record 1] $layers $changed_areas]} {
        lappend release [$net getName]
      }
    }
  } else {
    set file [open $reports/route_drc.rpt]
    foreach token [regexp -all -inline {net:\S+} [read $file]] {
      set net [$block findNet [string range $token 4 end]]
      if {$net ne "NULL" && [dict exists $held $net] && ![dict exists $clock_nets [$net getName]]
          && [$net getName] ni $release} {
        lappend release [$net getName]
      }
    }
    close $file
  }
  # Without a net to release, the last attempt routes with every pass
  if {$attempt < $attempts && ([llength $release] || $passes < $iterations)} {
    if {[llength $release]} {
      set file [open $release_file a]
      puts $file [join $release \n]
      close $file
    }
    set file [open $retry_file w]
    puts $file [expr {[llength $release] ? $attempt + 1 : $attempts}]
    close $file
    puts "ECO route of changed nets: attempt $attempt releases [llength $release] held nets: [lrange $release 0 9]"
    exit 1
  }
  puts "ECO route of changed nets: no further attempt ([llength $release] held nets to release)"
}

# Give the held nets back their own wires and guides as ordinary nets
foreach net [dict keys $held] {
  unhold_net $net
}

# List the nets that may differ from the start database
set file [open $reports/route_changed_nets.txt w]
foreach net $changed {
  puts $file [$net getName]
}
foreach name $unwired {
  puts $file $name
}
close $file

# Apply a test edit to the routed database in memory, apart from this script's variables
if {[info exists ::env(ECO_EDIT)]} {
  puts "ECO route of changed nets: applying $::env(ECO_EDIT)"
  apply {{path} {source $path}} $::env(ECO_EDIT)
}

# Check each routed net for opens, by joining its wire shapes and pin shapes that touch
proc piece_root {index} {
  while {$::piece_parent($index) != $index} {
    set index $::piece_parent($index)
  }
  return $index
}

proc net_pieces {net} {
  array unset ::piece_parent
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      set first [llength $shapes]
      set boxes [expr {[lindex $shape 0] eq "via" ? [via_boxes {*}[lrange $shape 1 3]] : [list $shape]}]
      foreach box $boxes {
        set ::piece_parent([llength $shapes]) $first
        lappend shapes [list [[lindex $box 0] getName] {*}[lrange $box 1 4]]
      }
    }
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    set first [llength $shapes]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set ::piece_parent([llength $shapes]) $first
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend terminals $first
  }
  foreach bterm [$net getBTerms] {
    set first [llength $shapes]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set ::piece_parent([llength $shapes]) $first
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terminals $first
  }

  # Join shapes that touch on one layer
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layer xl yl xh yh
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] other oxl oyl oxh oyh
      if {$layer eq $other && $xl <= $oxh && $xh >= $oxl && $yl <= $oyh && $yh >= $oyl} {
        set a [piece_root $i]
        set b [piece_root $j]
        if {$a != $b} {
          set ::piece_parent($a) $b
        }
      }
    }
  }
  set roots {}
  foreach terminal $terminals {
    if {![info exists ::piece_parent($terminal)]} {
      return -1
    }
    lappend roots [piece_root $terminal]
  }
  return [llength [lsort -unique $roots]]
}

set opens {}
foreach net $changed {
  set pieces [net_pieces $net]
  if {$pieces != 1} {
    lappend opens "[$net getName] ([expr {$pieces < 0 ? "a pin without shapes" : "$pieces pieces"}])"
  }
}
puts "ECO route of changed nets: [llength $opens] of [llength $changed] routed nets open"
foreach open [lrange $opens 0 19] {
  puts "  open: $open"
}

# Fill the rows again and connect the supplies, as the flow's fill step does after routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the round's database and constraints
eco_read_sdc
write_db $output
write_sdc -no_timestamp [file rootname $output].sdc
puts "ECO route of changed nets: wrote $output"

puts [format "ECO route of changed nets: attempt %d routed %d nets in %.1f min of detailed routing, %s violations,\
%d opens, %.1f min in this session" $attempt [llength $changed] $route_minutes \
  [expr {$violations < 0 ? "unknown" : $violations}] [llength $opens] \
  [expr {([clock seconds] - $session_start) / 60.0}]]

# Fail on an error of the router, any violation or open
if {$violations < 0} {
  error "ECO route: detailed routing stopped with an error"
}
if {$violations > $max_violations} {
  error "ECO route: $violations violations, more than $max_violations"
}
if {[llength $opens]} {
  error "ECO route: [llength $opens] routed nets are open"
}
