# A floor plan that breaks three rules: a code memory turned to R90, a cell
# moved into the halo of a search grid memory, and 10 points of extra cells.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_core.u_code_memory.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match u_core.u_grid.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set grid_box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    $inst setLocation [$grid_box xMin] [expr {[$grid_box yMin] - 5000}]
    break
  }
}

# Unplaced copies of the largest standard cell, 10 points of the core
set largest ""
set largest_area 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isCore] && $area > $largest_area} {
      set largest $master
      set largest_area $area
    }
  }
}
set core [$block getCoreArea]
set copies [expr {int(0.10 * [$core dx] * double([$core dy]) / $largest_area) + 1}]
for {set index 0} {$index < $copies} {incr index} {
  odb::dbInst_create $block $largest utilisation_bad_$index
}
