# Bad floorplan: the core clock in the middle of the south edge
set die [$block getDieArea]
place_pin -pin_name clk -layer M5 -location [list [expr {[$die xMax] / 2000.0}] 0] -pin_size {0.024 0.2} \
  -force_to_die_boundary
