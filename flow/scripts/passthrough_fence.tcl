# Pass-through fence groups

set block [ord::get_db_block]

# Join the fixed flops of each fence to its group and free them for legalization
# The soft blockage that kept other cells out during global placement is removed, and the
# fence now keeps them out.
foreach name {pst_west pst_east} {
  set region [$block findRegion $name]
  set box [lindex [$region getBoundaries] 0]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] == [$box xMin] && [$area yMin] == [$box yMin]
        && [$area xMax] == [$box xMax] && [$area yMax] == [$box yMax]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      $inst setPlacementStatus PLACED
    }
  }
  puts "Fence $name: [llength [$group getInsts]] flops"
}
