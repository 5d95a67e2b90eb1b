# Bad placement: a staging bank moved onto its neighbour
set stg0 ""
set stg1 ""
foreach inst [$block getInsts] {
  if {[string match "*u_spill_stg0.*" [$inst getName]]} {
    set stg0 $inst
  } elseif {[string match "*u_spill_stg1.*" [$inst getName]]} {
    set stg1 $inst
  }
}
lassign [$stg1 getLocation] x y
$stg0 setPlacementStatus PLACED
$stg0 setLocation [expr {$x - 2000}] [expr {$y + 10000}]
$stg0 setPlacementStatus FIRM
