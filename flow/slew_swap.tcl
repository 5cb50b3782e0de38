# Post-route slew swap

# Swaps the LVT drivers of the nets that still break a slew limit on the extracted wires of the
# repaired database for their SLVT twins. A twin has the same footprint and pins, so the wires stay
# as routed and nothing is routed again. The post-route repair's buffers were sized on estimated
# wires, and 4 pins stayed up to 11.8 ps over the 0.32 ns limit at the slow corner once their nets
# were routed (run routed-repair).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DBA_SWAP_INPUT) [expr {[info exists ::env(DBA_SWAP_SDC)] ? $::env(DBA_SWAP_SDC) : "5_1_grt.sdc"}]
set block [ord::get_db_block]
set output $::env(DBA_SWAP_OUTPUT)

set ::clock_tree_built 1
read_sdc $::env(DBA_SDC_FILE)
set_propagated_clock [all_clocks]

# Extract in a session of its own, since extraction reorders the wires of the database it runs on
set spef $::env(RESULTS_DIR)/slew_swap.spef
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
exec env ECO_SPEF_DB=$::env(RESULTS_DIR)/$::env(DBA_SWAP_INPUT) ECO_SPEF=$spef $openroad -exit -no_splash \
  -threads [thread_count] $::env(DBA_FLOW)/../eco/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Swap the drivers of pins over 95 % of the 0.32 ns limit at the slow corner, in up to three passes.
# A design-wide limit tighter than Liberty's makes the timer list them.
set_max_transition 304 [current_design]
set swaps 0
proc slew_violators {file} {
  report_check_types -max_slew -violators -format end > $file
  set pins {}
  set f [open $file]
  foreach line [split [read $f] "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $f
  return $pins
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set pins [slew_violators $::env(REPORTS_DIR)/slew_swap_$pass.txt]
  set done 0
  foreach name $pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [[ord::get_db] findMaster $twin] eq "NULL"} {
        puts "Slew swap: $name, driver [get_full_name $inst] $master has no SLVT twin"
        continue
      }
      replace_cell [get_full_name $inst] $twin
      puts "Slew swap: $name, driver [get_full_name $inst] $master to $twin"
      incr done
    }
  }
  puts "Slew swap: pass $pass, [llength $pins] pins over 304 ps, $done drivers swapped"
  incr swaps $done
  if {!$done} {
    break
  }
}
puts "Slew swap: $swaps drivers swapped"

# Time the result against the limits as they stand in Liberty (0.32 ns for the data pins)
check_placement
set_max_transition 320 [current_design]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_db $output
puts "Slew swap: wrote $output"
