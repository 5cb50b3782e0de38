# Rows and tap cells

# Cuts the rows around the macros and out of the sliver blockages, so that neither taps nor
# cells stand in a sliver, then places end caps and taps as the platform does.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_sites 20
set cut 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax] ||
        [$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    lassign [$row getOrigin] x y
    set sites [$row getSiteCount]
    set left [expr {max(0, ([$box xMin] - $x) / $pitch)}]
    set right_start [expr {([$box xMax] - $x + $pitch - 1) / $pitch}]
    odb::dbRow_destroy $row
    incr cut
    if {$left >= $min_sites} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient $direction $left $pitch
    }
    set right [expr {$sites - $right_start}]
    if {$right >= $min_sites} {
      odb::dbRow_create $block ${name}_e $site [expr {$x + $right_start * $pitch}] $y $orient $direction $right $pitch
    }
  }
}
puts "Rows: $cut rows cut at sliver blockages"

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
