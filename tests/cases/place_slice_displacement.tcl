# Bad placement: one scripted register moved 3 um east of its site
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst esf_site] ne "NULL"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 3000}] $y
    break
  }
}
