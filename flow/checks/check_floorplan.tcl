# Floorplan check of esf

source [file dirname [info script]]/common.tcl
set config [file dirname [info script]]/../config.mk

set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_w [expr {$core_ux - $core_lx}]
set core_h [expr {$core_uy - $core_ly}]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

# Check the starting utilisation
# Cells after the scan swap, taps and macros over the core, as the core was sized (target 46%).
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $area / ($core_w * $core_h)}]
result utilisation [expr {abs($utilisation - 46.0) <= 0.5}] [format "%.2f%% (46%% +/- 0.5)" $utilisation]

# Check the aspect ratio
set aspect [expr {$core_w / $core_h}]
result aspect_ratio [expr {abs($aspect - 1.5) <= 0.05}] [format "%.3f (1.5 +/- 0.05, landscape)" $aspect]

# Find the edge of a pin
proc pin_edge {bterm} {
  global die_ux die_uy
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      set distances [list [list south $y] [list north [expr {$die_uy - $y}]] [list west $x] [list east [expr {$die_ux - $x}]]]
      lassign [lindex [lsort -real -index 1 $distances] 0] edge distance
      if {$distance > 1.0} {
        set edge inside
      }
      lappend edges [list $edge $x $y [[$box getTechLayer] getName]]
    }
  }
  if {![llength $edges]} {
    return [list none 0 0 none]
  }
  return [lindex $edges 0]
}

# Check the pin edges by prefix
set rules {
  {m_axi_*} south
  {spill_*} north
  {refill_*} north
  {aes_*} east
  {apb_*} west
  {irq} west
  {scan_*} west
  {rst_n} west
  {pclk} west
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_edge $bterm] edge x y layer
  if {$name eq "clk"} {
    set corner_distance [expr {hypot($x, $y)}]
    result clock_pin [expr {$edge in {south west} && $corner_distance <= 10.0}] [format "clk on the %s edge, %.2f um from the southwest corner (10 um)" $edge $corner_distance]
    continue
  }
  set expected ""
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  incr checked
  if {$expected eq "" || $edge ne $expected} {
    lappend wrong "$name:$edge"
  }
}
result pin_edges [expr {![llength $wrong]}] "$checked pins; wrong: [lrange $wrong 0 9]"

# Check the AES data pins in slice bit order, bit 0 south
set out_of_order {}
foreach bus {aes_req_data aes_rsp_data} {
  set previous -1.0
  for {set bit 0} {$bit < 128} {incr bit} {
    set bterm [$block findBTerm "$bus\[$bit\]"]
    if {$bterm eq "NULL"} {
      lappend out_of_order "$bus\[$bit\]:missing"
      continue
    }
    lassign [pin_edge $bterm] edge x y
    if {$y <= $previous} {
      lappend out_of_order "$bus\[$bit\]"
    }
    set previous $y
  }
}
result aes_order [expr {![llength $out_of_order]}] "aes_req_data and aes_rsp_data rise with the bit; out of order: [lrange $out_of_order 0 9]"

# Find a macro by master and hierarchical name
proc macro {master role} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$role.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Check the macros against the plan
# Pins face east in MY and west in R0 (fakeram pins lie on the master's west edge).
set stack_x [expr {($core_lx + $core_ux) / 2}]
set stack_y [expr {($core_ly + $core_uy) / 2}]
set plan {
  u_ctr_data0 fakeram_256x128 east west_end
  u_ctr_data1 fakeram_256x128 east west_end
  u_ctr_tag fakeram7_256x34 east west_end
  u_refill_hold0 fakeram_256x128 east west
  u_refill_hold1 fakeram_256x128 east west
  u_kpow_lo fakeram7_128x64 east west
  u_kpow_hi fakeram7_128x64 east west
  u_spill_stg0 fakeram_256x128 west east
  u_spill_stg1 fakeram_256x128 west east
}
set boxes {}
set orientation_faults {}
set place_faults {}
foreach {role master facing side} $plan {
  set inst [macro $master $role]
  if {$inst eq ""} {
    lappend place_faults "$role:not_found"
    continue
  }
  set box [box_of $inst]
  dict set boxes $role $box
  lassign $box lx ly ux uy
  set orient [$inst getOrient]
  set pins [expr {$orient eq "MY" ? "east" : ($orient eq "R0" ? "west" : "other")}]
  if {$pins ne $facing} {
    lappend orientation_faults "$role:$orient"
  }
  if {$side in {west west_end} && $ux > $stack_x} {
    lappend place_faults "$role:not_west_of_stack"
  }
  if {$side eq "east" && $lx < $stack_x} {
    lappend place_faults "$role:not_east_of_stack"
  }
  if {$lx < $core_lx - 0.001 || $ly < $core_ly - 0.001 || $ux > $core_ux + 0.001 || $uy > $core_uy + 0.001} {
    lappend place_faults "$role:outside_core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend place_faults "$role:not_fixed"
  }
}
result macro_orientation [expr {![llength $orientation_faults]}] "pins east: counter, tag, hold, key power; west: staging; faults: $orientation_faults"

if {[dict size $boxes] == 9} {
  # Banks stand against the north or the south edge, alternating from west to east
  set banks {}
  foreach role {u_ctr_data0 u_ctr_data1 u_refill_hold0 u_refill_hold1 u_spill_stg0 u_spill_stg1} {
    lassign [dict get $boxes $role] lx ly ux uy
    set edge [expr {abs($uy - $core_uy) < 0.1 ? "north" : (abs($ly - $core_ly) < 0.1 ? "south" : "none")}]
    lappend banks [list $lx $role $edge]
  }
  set previous ""
  foreach bank [lsort -real -index 0 $banks] {
    lassign $bank lx role edge
    if {$edge eq "none" || $edge eq $previous} {
      lappend place_faults "$role:edge_$edge"
    }
    set previous $edge
  }

  # Counter cache west of the hold banks, hold banks west of the staging banks
  set hold_west [lindex [dict get $boxes u_refill_hold0] 0]
  foreach role {u_ctr_data0 u_ctr_data1 u_ctr_tag} {
    if {[lindex [dict get $boxes $role] 2] > $hold_west} {
      lappend place_faults "$role:not_at_west_end"
    }
  }

  # Low key powers in the south half, high key powers in the north half
  if {[lindex [dict get $boxes u_kpow_lo] 3] > $stack_y} {
    lappend place_faults "u_kpow_lo:not_south_half"
  }
  if {[lindex [dict get $boxes u_kpow_hi] 1] < $stack_y} {
    lappend place_faults "u_kpow_hi:not_north_half"
  }

  # Staging banks set back from the east edge by at least 20 um
  foreach role {u_spill_stg0 u_spill_stg1} {
    if {$core_ux - [lindex [dict get $boxes $role] 2] < 20.0} {
      lappend place_faults "$role:no_aes_strip"
    }
  }

  # Halo 5 um, 10 um between facing pins, no overlap
  set roles [dict keys $boxes]
  foreach a $roles {
    foreach b $roles {
      if {[string compare $a $b] >= 0} {
        continue
      }
      lassign [dict get $boxes $a] alx aly aux auy
      lassign [dict get $boxes $b] blx bly bux buy
      set overlap_y [expr {min($auy, $buy) - max($aly, $bly)}]
      set overlap_x [expr {min($aux, $bux) - max($alx, $blx)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        lappend place_faults "$a:overlaps_$b"
        continue
      }
      if {$overlap_y > 0} {
        set gap [expr {-$overlap_x}]
        set a_faces [expr {$alx < $blx ? [lindex $plan [expr {[lsearch -exact $plan $a] + 2}]] eq "east" : [lindex $plan [expr {[lsearch -exact $plan $a] + 2}]] eq "west"}]
        set b_faces [expr {$blx < $alx ? [lindex $plan [expr {[lsearch -exact $plan $b] + 2}]] eq "east" : [lindex $plan [expr {[lsearch -exact $plan $b] + 2}]] eq "west"}]
        set needed [expr {$a_faces && $b_faces ? 10.0 : 5.0}]
        if {$gap < $needed - 0.06} {
          lappend place_faults [format "%s:%s:gap_%.2f<%.0f" $a $b $gap $needed]
        }
      }
    }
  }

  # No row within the halo of a macro
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set rlx [um [$rbox xMin]]
    set rly [um [$rbox yMin]]
    set rux [um [$rbox xMax]]
    set ruy [um [$rbox yMax]]
    dict for {role box} $boxes {
      lassign $box lx ly ux uy
      if {$rlx < $ux + 4.99 && $rux > $lx - 4.99 && $rly < $uy + 4.99 && $ruy > $ly - 4.99} {
        lappend place_faults "$role:row_in_halo"
        break
      }
    }
  }
}
result macro_placement [expr {![llength $place_faults]}] "[dict size $boxes] of 9 macros as planned; faults: [lrange [lsort -unique $place_faults] 0 9]"

# Check the routing layers
# Signals on M2 to M7 (config.mk, as ORFS asap7 routes), pins between them; M8 and M9 carry supply only,
# with the block's supply pins on M9.
set layer_faults {}
set settings [exec cat $config]
if {![regexp {MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> min_layer] || $min_layer ne "M2"} {
  lappend layer_faults "MIN_ROUTING_LAYER"
}
if {![regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer] || $max_layer ne "M7"} {
  lappend layer_faults "MAX_ROUTING_LAYER"
}
set signal_layers {M2 M3 M4 M5 M6 M7}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $layer 1
      } elseif {$layer ni $signal_layers} {
        lappend layer_faults "[$bterm getName]:$layer"
      }
    }
  }
}
if {[dict keys $supply_pins] ne "M9"} {
  lappend layer_faults "supply_pins:[dict keys $supply_pins]"
}
set supply_layers {}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$special} {
        dict set supply_layers $layer 1
      } elseif {$layer ni $signal_layers} {
        lappend layer_faults "[$net getName]:$layer"
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    lappend layer_faults "no_supply_on_$layer"
  }
}
result routing_layers [expr {![llength $layer_faults]}] "signals M2-M7, supply on M8/M9, supply pins on M9; faults: [lrange $layer_faults 0 9]"

finish check_floorplan
