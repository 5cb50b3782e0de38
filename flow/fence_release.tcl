# Lane fence release

# Removes the lane fences once global placement has put the lane registers in their bays. Repair
# buffers join no group and land over the bays and macros, where the fences would keep the detailed
# placer from legalizing them.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
puts "Fence release: $released lane fences removed after global placement"
