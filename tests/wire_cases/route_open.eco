# Shows: ECO route: 1 routed nets are open
# Takes the wire off the first routed net of the list
set file [open $::env(ECO_REPORTS)/route_changed_nets.txt]
set name [lindex [split [read $file] \n] 0]
close $file
set net [[ord::get_db_block] findNet $name]
odb::dbWire_destroy [$net getWire]
puts "Case: wire taken off $name"
