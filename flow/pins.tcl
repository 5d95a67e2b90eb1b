# Pin placement of esf

source [file dirname [info script]]/setup.tcl
esf_open 2_1_floorplan
source $esf_root/flow/plan.tcl
suppress_message PPL 70

# Expand port names to bits in index order
proc port_bits {names} {
  global block
  set bits {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend bits $name
      continue
    }
    set indexed {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
        lappend indexed [list $index [$bterm getName]]
      }
    }
    if {![llength $indexed]} {
      error "pins: no port $name"
    }
    foreach pair [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $pair 1]
    }
  }
  return $bits
}

# Place one pin on an edge
# North and south pins are on M5 (vertical), east and west pins on M4 (horizontal), each on a track
# (offset 0.012 um, pitch 0.048 um in both layers).
proc put_pin {name edge position} {
  global die_ux die_uy
  set track [esf_snap $position 0.048 0.012]
  switch $edge {
    south { place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size {0.024 0.2} -force_to_die_boundary }
    north { place_pin -pin_name $name -layer M5 -location [list $track $die_uy] -pin_size {0.024 0.2} -force_to_die_boundary }
    west  { place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.2 0.024} -force_to_die_boundary }
    east  { place_pin -pin_name $name -layer M4 -location [list $die_ux $track] -pin_size {0.2 0.024} -force_to_die_boundary }
  }
}

# Spread pins evenly over a span of an edge
proc spread_pins {names edge from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  if {$pitch < 0.096} {
    error "pins: [llength $names] pins on $edge do not fit between $from and $to um"
  }
  set index 0
  foreach name $names {
    put_pin $name $edge [expr {$from + ($index + 0.5) * $pitch}]
    incr index
  }
  puts [format "esf: %d pins on the %s edge, %.3f um apart" $count $edge $pitch]
}

# Find the bank height for the west edge
# The counter bank stands against the north edge at the west end, so the west pins lie below it and its halo.
set bank_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  }
}
if {$bank_height == 0.0} {
  error "pins: no fakeram_256x128 bank found"
}

# Place the core clock at the southwest corner
put_pin clk south $core_lx

# Place the memory AXI pins on the south edge
# Channel order west to east: read address and data under the hold banks, then write response, write address
# and write data under the staging banks.
set axi [port_bits {
  m_axi_arvalid m_axi_arready m_axi_arid m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst
  m_axi_rvalid m_axi_rready m_axi_rid m_axi_rdata m_axi_rresp m_axi_rlast
  m_axi_bvalid m_axi_bready m_axi_bid m_axi_bresp
  m_axi_awvalid m_axi_awready m_axi_awid m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst
  m_axi_wvalid m_axi_wready m_axi_wdata m_axi_wstrb m_axi_wlast
}]
spread_pins $axi south [expr {$core_lx + 20}] [expr {$core_ux - 10}]

# Place the compute stream pins on the north edge
# Refill west (near the hold banks), spill east (near the staging banks); east of the counter cache corner.
set streams [port_bits {
  refill_desc_valid refill_desc_ready refill_desc_seg
  refill_valid refill_ready refill_data refill_last refill_seg refill_poison
  spill_valid spill_ready spill_data spill_first spill_last
  spill_desc_valid spill_desc_ready spill_desc_seg
  spill_done_valid spill_done_ready spill_done_seg spill_done_err
}]
spread_pins $streams north [expr {$core_lx + 50}] [expr {$core_ux - 10}]

# Place the AES data pins on the east edge in slice order
# Bit i of the response and of the request sits beside slice i of the stack (bit 0 south).
for {set bit 0} {$bit < $slice_count} {incr bit} {
  set y [expr {$stack_y0 + $bit * $slice_height}]
  put_pin "aes_rsp_data\[$bit\]" east [expr {$y + 0.25 * $slice_height}]
  put_pin "aes_req_data\[$bit\]" east [expr {$y + 0.75 * $slice_height}]
}
puts "esf: 256 AES data pins on the east edge in slice order"

# Place the AES handshake pins above the stack
set aes_control [port_bits {aes_req_valid aes_req_ready aes_req_id aes_rsp_valid aes_rsp_ready aes_rsp_id}]
spread_pins $aes_control east [expr {$stack_y0 + $stack_height + 1}] [expr {$core_uy - 1}]

# Place APB, interrupt, scan, resets and pclk on the west edge
set west [port_bits {
  rst_n pclk apb_presetn
  apb_psel apb_penable apb_pwrite apb_paddr apb_pstrb apb_pwdata apb_prdata apb_pready apb_pslverr irq
  scan_en scan_in scan_out
}]
spread_pins $west west [expr {$core_ly + 2}] [expr {$core_uy - $bank_height - 7}]

# Refuse unplaced pins
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "pins: [$bterm getName] has no place"
  }
}

esf_save 2_2_pins
