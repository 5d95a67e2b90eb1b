# Bad final layout: the buffers of the scan_en tree taken out, so that the port drives every SE pin

# Move each buffer's loads to the port net, one level of the tree at a time
set root [[$block findBTerm scan_en] getNet]
set removed 0
while 1 {
  set buffers {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {![llength $buffers]} {
    break
  }
  foreach inst $buffers {
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {$load ne $output} {
          $load disconnect
          $load connect $root
        }
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Drop the port net's wire, which no longer matches its loads
if {[$root getWire] ne "NULL"} {
  odb::dbWire_destroy [$root getWire]
}
puts "case: $removed buffers of the scan_en tree removed, [llength [$root getITerms]] loads on the port net"
