# ECO round, detailed routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(DBA_FLOW)/sdc_strict.tcl
source [file join [file dirname [info script]] common.tcl]

set input [eco_setting ECO_REPAIRED]
set output [eco_setting ECO_OUTPUT]
set reports [eco_setting ECO_REPORTS [eco_setting REPORTS_DIR [file dirname $output]]]
set iterations [eco_setting ECO_DRT_ITERATIONS $::env(DETAILED_ROUTE_END_ITERATION)]
set max_violations [eco_setting ECO_MAX_VIOLATIONS 0]
set_thread_count [eco_setting ECO_THREADS $::env(NUM_CORES)]
file mkdir $reports
puts "ECO route: $input"

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set block [ord::get_db_block]

# Drop the access points that a resized cell kept from its old master
# swapMaster leaves each pin's preferred access point on the old master's pin, which the router would read
# as the new one's.
set stale 0
foreach iterm [$block getITerms] {
  foreach point [$iterm getPrefAccessPoints] {
    if {[[[$point getMPin] getMTerm] getMaster] ne [[$iterm getInst] getMaster]} {
      $iterm clearPrefAccessPoints
      incr stale
      break
    }
  }
}
puts "ECO route: stale access points cleared on $stale pins"

# Check that every net to route has guides from global routing
set open 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr open
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
puts "ECO route: $open nets to route, [llength $unguided] of them without guides"
if {[llength $unguided]} {
  error "ECO route: no global route for [lrange $unguided 0 9]"
}

# Route every signal net from its guides
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $iterations -verbose 1
set violations [detailed_route_num_drvs]
puts [format "ECO route: detailed routing took %.1f min and left %d violations" \
  [expr {([clock seconds] - $start) / 60.0}] $violations]

# Fill the rows again and connect the supplies, as the flow's fill step does after routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the round's database and constraints
eco_read_sdc
write_db $output
write_sdc -no_timestamp [file rootname $output].sdc
puts "ECO route: wrote $output"

# Time the routed round
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_parasitics $output $reports/routed.spef
eco_timing "routed" $reports/routed

# Fail on any violation left: the flow's own detailed routing converges to none
if {$violations > $max_violations} {
  error "ECO route: $violations violations, more than $max_violations"
}
