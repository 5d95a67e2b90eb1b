# Bad floorplan: 20,000 more buffers than the core was sized for
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set i 0} {$i < 20000} {incr i} {
  odb::dbInst_create $block $master "case_extra_$i"
}
