# Bad clock tree: one register clocked through eight more buffers
set db [ord::get_db]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  lassign [$inst getLocation] x y
  $pin disconnect
  for {set stage 0} {$stage < 8} {incr stage} {
    set delay [odb::dbInst_create $block $buffer "late_branch_$stage"]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block "late_branch_net_$stage"]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
  }
  $pin connect $net
  puts "case: [string map {\\ {}} [$inst getName]] clocked through 8 more buffers"
  break
}
