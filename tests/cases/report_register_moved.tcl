# Bad placement report input: one scripted register moved 3 um east of its site
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst esf_site] ne "NULL"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 3 * $dbu}] $y
    puts "case: [string map {\\ {}} [$inst getName]] moved 3 um east"
    break
  }
}
