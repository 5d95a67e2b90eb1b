# Bad floorplan: two AES response bits swapped on the east edge
set low [[lindex [[$block findBTerm {aes_rsp_data[3]}] getBPins] 0] getBBox]
set high [[lindex [[$block findBTerm {aes_rsp_data[4]}] getBPins] 0] getBBox]
set die [$block getDieArea]
set x [expr {[$die xMax] / 1000.0}]
place_pin -pin_name {aes_rsp_data[3]} -layer M4 -location [list $x [expr {([$high yMin] + [$high yMax]) / 2000.0}]] \
  -pin_size {0.2 0.024} -force_to_die_boundary
place_pin -pin_name {aes_rsp_data[4]} -layer M4 -location [list $x [expr {([$low yMin] + [$low yMax]) / 2000.0}]] \
  -pin_size {0.2 0.024} -force_to_die_boundary
