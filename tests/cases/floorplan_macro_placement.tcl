# Bad floorplan: the low key-power bank moved east of the stack
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match "*u_kpow_lo.*" [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2 + 20000}] $y
    $inst setPlacementStatus FIRM
  }
}
