# Operand trees of esf

# Each bit of u_mac.operand_q feeds one AND term in 64 slices of both lanes, and each bit of u_mac.power_q one
# in all 128 slices, so every such net has about 128 loads spread over the multiplier's area. Repair buffered
# them by fanout alone: in run route-3, operand_q[107] reached its AND term through two fanout buffers whose
# last net had 16 loads on 180 um of wire (447 ps at SS, 138 ps of it on that wire, 47 ps more than global
# routing estimated). Each net gets a tree by location instead: a root buffer beside the register, then for
# each level of tree_level_cells a buffer at the centre of every group of at most LIMIT pins within SPAN um
# (half-perimeter), leaves first.
set tree_root_cell BUFx12f_ASAP7_75t_L
set tree_level_cells {12 60 BUFx6f_ASAP7_75t_L 8 200 BUFx8_ASAP7_75t_L}

# Split pins into groups of at most limit pins within span (dbu, half-perimeter)
# Each pin is {iterm x y}; a group is cut in two across its longer side until it fits.
proc tree_groups {pins limit span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $limit && $width + $height <= $span)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [tree_groups [lrange $sorted $half end] $limit $span]]
}

# Add a buffer that drives pins from the net, placed at x y
proc tree_buffer {block master name net pins x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach pin $pins {
    [lindex $pin 0] disconnect
    [lindex $pin 0] connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Build the trees
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_master [[ord::get_db] findMaster $tree_root_cell]
set tree_levels {}
foreach {limit span cell} $tree_level_cells {
  lappend tree_levels $limit $span [[ord::get_db] findMaster $cell]
}
set tree_count 0
set level_counts {}
set group_sizes {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_mac\.(operand|power)_q\[([0-9]+)\]$} $name -> register bit]} {
    continue
  }
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    error "operand_tree: $name/QN drives no net"
  }

  # Collect the loads; the scan chain's next flop stays on the register
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 64} {
    error "operand_tree: $name/QN has only [llength $loads] loads"
  }

  # Place the root beside the register, and buffers at the centres of groups level by level
  lassign [$inst getLocation] register_x register_y
  set root_name "operand_tree_${register}_${bit}"
  set root [tree_buffer $block $root_master $root_name $net {} $register_x $register_y]
  set trunk [[$root findITerm Y] getNet]
  set nodes $loads
  set level 0
  foreach {limit span master} $tree_levels {
    set next {}
    set index 0
    foreach group [tree_groups $nodes $limit [expr {round($span * $dbu)}]] {
      set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]
      set buffer [tree_buffer $block $master ${root_name}_${level}_$index $trunk $group $x $y]
      lappend next [list [$buffer findITerm A] $x $y]
      dict incr group_sizes $level,[llength $group]
      incr index
    }
    dict incr level_counts $level $index
    set nodes $next
    incr level
  }
  incr tree_count
}
if {$tree_count != 256} {
  error "operand_tree: found $tree_count operand and key-power registers, not 256"
}
puts "esf: operand trees: $tree_count roots ($tree_root_cell), buffers by level: $level_counts"
puts "esf: operand trees: group sizes by level: [lsort -dictionary -stride 2 $group_sizes]"
