# Bad floorplan: a staging bank turned so that its pins face east, away from the stack
foreach inst [$block getInsts] {
  if {[string match "*u_spill_stg0.*" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}
