# ECO touched cells

source [file join [file dirname [info script]] common.tcl]

set start [eco_setting ECO_START]
set output [eco_setting ECO_OUTPUT]
set base [eco_setting ECO_BASE $start]
set limit [eco_setting ECO_TOUCH_LIMIT 5]
set reports [eco_setting ECO_REPORTS [eco_setting REPORTS_DIR [file dirname $output]]]
file mkdir $reports

proc cells_of {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells [eco_cells [[$db getChip] getBlock]]
  odb::dbDatabase_destroy $db
  return $cells
}

# Apply a test edit to the output database in memory, apart from this script's variables
read_db $output
if {[info exists ::env(ECO_EDIT)]} {
  puts "ECO touched: applying $::env(ECO_EDIT)"
  apply {{path} {source $path}} $::env(ECO_EDIT)
}
set now [eco_cells [ord::get_db_block]]

# Count each kind of change against a database
proc count {label was now limit} {
  set added 0
  set resized 0
  set moved 0
  set touched 0
  dict for {name place} $now {
    if {![dict exists $was $name]} {
      incr added
      incr touched
      continue
    }
    lassign [dict get $was $name] master_before x_before y_before orient_before
    lassign $place master x y orient
    set changed 0
    if {$master ne $master_before} {
      incr resized
      set changed 1
    }
    if {$x != $x_before || $y != $y_before || $orient ne $orient_before} {
      incr moved
      set changed 1
    }
    incr touched $changed
  }
  set removed 0
  foreach name [dict keys $was] {
    if {![dict exists $now $name]} {
      incr removed
    }
  }
  incr touched $removed
  set share [expr {100.0 * $touched / max([dict size $was], 1)}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  set line [format "touched %s %s: %d of %d cells (%.2f %%, at most %s %%), %d added, %d removed, %d resized, %d moved" \
    $verdict $label $touched [dict size $was] $share $limit $added $removed $resized $moved]
  puts $line
  return [list $verdict $line]
}

set lines {}
lassign [count "in the round" [cells_of $start] $now $limit] round line
lappend lines $line
set total PASS
if {$base ne $start} {
  lassign [count "since the base" [cells_of $base] $now $limit] total line
  lappend lines $line
}
set file [open $reports/touched.txt w]
puts $file "Start: $start\nBase: $base\nResult: $output\n[join $lines \n]"
close $file
if {$round eq "FAIL" || $total eq "FAIL"} {
  error "ECO touched: more than $limit % of the cells changed"
}
