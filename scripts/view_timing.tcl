# View timing procedures

# Reads the cell libraries of one corner (ss, tt or ff) as the flow links them: LVT and SLVT cells,
# the RVT buffers that the SDC names as board driver, and the typical-only macro views.
proc read_corner_liberty {corner {scene ""}} {
  set flavour [string toupper $corner]
  set where $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[glob $where/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_*.lib*]
    }
  }
  lappend files {*}[glob $where/asap7sc7p5t_INVBUF_RVT_${flavour}_nldm_*.lib*]
  lappend files $where/fakeram_256x128.lib $where/fakeregfile_128x64.lib
  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# Writes the worst setup and hold slack of every signal port in ps, apart for paths timed against a
# clock and paths bounded by set_max_delay, with the clock arrival at each budget's reference pin.
# A port with no path gets "none": the slack that OpenSTA keeps on an unread input is its arrival
# with the sign turned, so ports are timed by their paths and not by the pin's slack.
proc write_port_slacks {file label} {
  set out [open $file.part w]
  puts $out "table $label"
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set count 0
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output} || [get_full_name $port] in $sources} {
      continue
    }
    set worst [dict create clocked,max none clocked,min none bounded,max none bounded,min none]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      foreach end $ends {
        set kind [expr {[$end is_path_delay] ? "bounded" : "clocked"}]
        set slack [get_property $end slack]
        set old [dict get $worst $kind,$side]
        if {$old eq "none" || $slack < $old} {
          dict set worst $kind,$side $slack
        }
      }
    }
    puts $out [join [list port [get_full_name $port] $direction {*}[dict values $worst]]]
    incr count
    if {$count % 200 == 0} {
      puts "View timing: $label, $count ports timed"
    }
  }

  # Ask for the reference arrivals once the ports are timed, since a pin's arrival before the first
  # timing update crashes OpenSTA
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock
    puts $out "reference $clock [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  }
  close $out
  file rename -force $file.part $file
  puts "View timing: $label, $count ports written to $file"
}
