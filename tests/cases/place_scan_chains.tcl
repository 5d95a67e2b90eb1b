# Bad placement: one flop's scan input cut, so its chain stops there and the rest of it is on no chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL" && ![string match "scan_in*" [[$iterm getNet] getName]]} {
      $iterm disconnect
      break
    }
  }
}
