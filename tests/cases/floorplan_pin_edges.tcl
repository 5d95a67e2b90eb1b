# Bad floorplan: a memory AXI pin on the north edge
set die [$block getDieArea]
place_pin -pin_name {m_axi_wdata[0]} -layer M5 -location [list 100.012 [expr {[$die yMax] / 1000.0}]] \
  -pin_size {0.024 0.2} -force_to_die_boundary
