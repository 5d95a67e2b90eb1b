# Clock taps and their distribution from the clk pin

# Cut the clk sinks into regions
# The sinks of clk_root (gate copies and register buffers) are cut into columns of equal count by x, and each
# column into rows of equal count by y. A region's tap stands at the centre of its sinks and drives them; the
# tree builder later builds the tree below each tap alone.
set tap_columns 4
set tap_rows 3
set tap_cell BUFx16f_ASAP7_75t_SL
set clock_root [$block findNet clk_root]
set root_inst [$block findInst clkroot_clk]
set tap_sinks {}
foreach iterm [$clock_root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [centre_of [$iterm getBBox]] x y
    lappend tap_sinks [list $iterm $x $y]
  }
}
proc equal_parts {items index count} {
  set sorted [lsort -integer -index $index $items]
  set parts {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $sorted] / $count}]
    set last [expr {($part + 1) * [llength $sorted] / $count - 1}]
    lappend parts [lrange $sorted $first $last]
  }
  return $parts
}
set taps {}
set tap_nets {}
set column 0
foreach column_sinks [equal_parts $tap_sinks 1 $tap_columns] {
  set row 0
  foreach region [equal_parts $column_sinks 2 $tap_rows] {
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] "clktap_${column}_$row"]
    set net [odb::dbNet_create $block "clk_tap_${column}_$row"]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    foreach sink $region {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    place_at_centre $tap $region
    lassign [$tap getLocation] x y
    dict lappend taps $column [list $tap $x $y]
    lappend tap_nets $net
    puts [format "esf: tap %s at (%.1f, %.1f) um, %d sinks" [$tap getName] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [llength $region]]
    incr row
  }
  incr column
}

# Lay out a spine and ribs to the taps
# The spine runs east from the root buffer at the mean height of the lowest taps, and a rib runs north along
# each column of taps, so that every tap is reached by a path no longer than its Manhattan distance from the
# pin. BUFx24 repeaters stand every 100 um along both, and legalisation moves those over a macro to its edge.
# At 140 um the latest register came 2.6 ps earlier on global routes but 16 ps later at placement estimate.
set repeater_cell BUFx24_ASAP7_75t_SL
set repeater_spacing [expr {round(100 * $dbu)}]
lassign [$root_inst getLocation] root_x root_y
set spine_y [expr {round([tcl::mathop::+ {*}[lmap column [dict keys $taps] {lindex [dict get $taps $column] 0 2}]] \
  / double([dict size $taps]))}]
set rib_xs {}
dict for {column members} $taps {
  dict set rib_xs $column [expr {round([tcl::mathop::+ {*}[lmap tap $members {lindex $tap 1}]] / double([llength $members]))}]
}
set last_x [tcl::mathfunc::max {*}[dict values $rib_xs]]

# Place one repeater and its output net
proc add_repeater {name x y input} {
  global block repeater_cell
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $repeater_cell] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Build the spine
# It rises from the root buffer to the spine's height and then runs east. Segment k runs from repeater k (the
# root buffer for k = 0) to repeater k + 1, and the spacing counts along that path.
set climb [expr {$spine_y - $root_y}]
set spine_nets [list $clock_root]
set spine_starts [list $root_x]
set length $repeater_spacing
while {$root_x + $length - $climb < $last_x - $repeater_spacing / 3} {
  if {$length < $climb} {
    set x $root_x
    set y [expr {$root_y + $length}]
  } else {
    set x [expr {$root_x + $length - $climb}]
    set y $spine_y
  }
  set net [add_repeater "clkspine_[llength $spine_nets]" $x $y [lindex $spine_nets end]]
  lappend spine_nets $net
  lappend spine_starts $x
  set length [expr {$length + $repeater_spacing}]
}
puts "esf: clock spine at y [format %.1f [expr {$spine_y / double($dbu)}]] um, [expr {[llength $spine_nets] - 1}] repeaters"

# Build a rib for each column, driven from the spine segment below it
dict for {column members} $taps {
  set rib_x [dict get $rib_xs $column]
  set segment 0
  foreach start $spine_starts {
    if {$rib_x >= $start} {
      set feed [lindex $spine_nets $segment]
    }
    incr segment
  }
  set rib_nets [list [add_repeater "clkrib_${column}_0" $rib_x $spine_y $feed]]
  set rib_starts [list $spine_y]
  set top_y [tcl::mathfunc::max {*}[lmap tap $members {lindex $tap 2}]]
  set y [expr {$spine_y + $repeater_spacing}]
  while {$y < $top_y - $repeater_spacing / 3} {
    lappend rib_nets [add_repeater "clkrib_${column}_[llength $rib_nets]" $rib_x $y [lindex $rib_nets end]]
    lappend rib_starts $y
    set y [expr {$y + $repeater_spacing}]
  }
  foreach tap $members {
    lassign $tap inst tap_x tap_y
    set segment 0
    set feed [lindex $rib_nets 0]
    foreach start $rib_starts {
      if {$tap_y >= $start} {
        set feed [lindex $rib_nets $segment]
      }
      incr segment
    }
    [$inst findITerm A] connect $feed
  }
  puts [format "esf: clock rib %d at x %.1f um, a driver and %d repeaters, %d taps" $column \
    [expr {$rib_x / double($dbu)}] [expr {[llength $rib_nets] - 1}] [llength $members]]
}
