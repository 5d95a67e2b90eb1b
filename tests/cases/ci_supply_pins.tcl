# Bad placement: one buffer's supply pin taken off its net
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
