# Bad floorplan: an AES handshake pin on M8, a supply layer
set bterm [$block findBTerm aes_req_valid]
set box [[lindex [$bterm getBPins] 0] getBBox]
set die [$block getDieArea]
place_pin -pin_name aes_req_valid -layer M8 -location [list [expr {[$die xMax] / 1000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
  -pin_size {0.2 0.08} -force_to_die_boundary
