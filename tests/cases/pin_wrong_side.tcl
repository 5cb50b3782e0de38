# Expect: pins FAIL
# Moves cti_valid from the east edge to the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm cti_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - 192}] [expr {$x + 24}] [$die yMax]
