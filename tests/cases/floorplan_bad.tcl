# A floor plan that breaks two rules: a code memory turned to R90, and a
# cell moved into the halo of a search grid memory.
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
