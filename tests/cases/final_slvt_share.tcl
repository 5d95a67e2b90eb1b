# Bad final layout: every RVT and LVT inverter, buffer and simple gate swapped to SLVT
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^((INV|BUF|XNOR|XOR|NAND|NOR|AND|OR|AO|OA).*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    set slvt [$db findMaster ${stem}SL]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
    }
  }
}
