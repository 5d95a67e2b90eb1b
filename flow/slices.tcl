# Slice register placement of esf

source [file dirname [info script]]/setup.tcl
esf_open 2_5_pdn
source $esf_root/flow/plan.tcl

# Name the scripted registers
# Each entry: register group, a pattern on the flat instance name whose last capture is the bit, and the
# stack column. Columns run west to east with the data flow: hold-bank read queue (the hold banks are west),
# MAC operands (the key powers are west), multiplier stages, accumulators, and the spill keystream XOR
# (the staging banks are east). A column has the four rows of a slice.
set groups {
  hold_read   {^u_refill\.cipher_entry\[([0-3])\]\[([0-9]+)\]$}                              0
  hold_read   {^u_refill\.cipher_entry\[([4-7])\]\[([0-9]+)\]$}                              1
  operands    {^u_mac\.(power|operand|block_data)_q\[([0-9]+)\]$}                            2
  multiplier  {^u_mac\.u_gfmul\.pipelined\.(partial_low|partial_high|product)_q\[([0-9]+)\]$} 3
  accumulator {^u_mac\.accumulator([0-3])_q\[([0-9]+)\]$}                                   4
  keystream   {^u_spill\.stage_data_q\[([0-9]+)\]$}                                         5
}
set column_count 6

# Name the select copies
# Each entry: a pattern on the flat instance name whose first capture is the group of 32 slices, and the
# column beside which the group's copies sit. They take the free rows of that column nearest the middle of
# their group, so that each copy reaches 16 slices either way.
set copies {
  {^u_refill\.slice_group\[([0-3])\]\.}        2
  {^u_mac\.slice_group\[([0-3])\]\.\w+_copy_q}   3
  {^reset_mac_group([0-3])$}                  3
}
set group_slices 32

# Set the column pitch
# Two flop widths (SDFHx1 is 1.35 um), so that logic can sit between the columns.
set flop_width 1.35
set column_pitch [expr {2 * $flop_width}]
set stack_west [expr {$stack_x - $column_count * $column_pitch / 2}]

# Read the rows of the stack
# Rows alternate in orientation; a cell takes the orientation of the row that it sits in.
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orient $row_y [$row getOrient]
}

# Read the taps in the stack's rows
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
}

# Find the first free site at or east of x in a row
# Taps stay where tapcell put them, and placed registers keep their sites. A register that would overlap
# either moves east past it, which can push the next column's register along where a tap cuts a column.
proc free_site {x y width} {
  global taken dbu site_width
  set site [expr {round($site_width * $dbu)}]
  set x [expr {$site * round(double($x) / $site)}]
  if {[dict exists $taken $y]} {
    foreach span [lsort -integer -index 0 [dict get $taken $y]] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$site * int(ceil(double($right) / $site))}]
      }
    }
  }
  return $x
}

# Collect the registers of each slice and column, and the copies of each group
set members {}
set counts {}
set copy_members {}
set copy_found {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern column} $copies {
    set captures [regexp -inline $pattern $name]
    if {[llength $captures]} {
      dict lappend copy_members "[lindex $captures 1],$column" $inst
      dict incr counts copies
      dict incr copy_found "$pattern,[lindex $captures 1]"
      break
    }
  }
  foreach {group pattern column} $groups {
    set captures [regexp -inline $pattern $name]
    if {[llength $captures]} {
      set bit [lindex $captures end]
      dict lappend members "$bit,$column" $inst
      dict incr counts $group
      break
    }
  }
}
foreach {group pattern column} $groups {
  if {![dict exists $counts $group]} {
    error "slices: no register matches group $group ($pattern)"
  }
}
foreach {pattern column} $copies {
  for {set group 0} {$group < $slice_count / $group_slices} {incr group} {
    if {![dict exists $copy_found "$pattern,$group"]} {
      error "slices: no copy of group $group matches $pattern"
    }
  }
}

# Place a register at its site
# Slice b takes rows 4b to 4b+3 of the stack, bit 0 south. The site is recorded on the instance (esf_site),
# from which every later stage measures the displacement.
proc place_register {inst bit row column} {
  global stack_y0 slice_height row_height stack_west column_pitch dbu row_orient taken
  set y [expr {round(($stack_y0 + $bit * $slice_height + $row * $row_height) * $dbu)}]
  set x0 [expr {round(($stack_west + $column * $column_pitch) * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set x [free_site $x0 $y $width]
  dict lappend taken $y [list $x [expr {$x + $width}]]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbStringProperty_create $inst esf_site "$x $y"
}

# Place the slice registers
set placed 0
set used {}
for {set bit 0} {$bit < $slice_count} {incr bit} {
  for {set column 0} {$column < $column_count} {incr column} {
    if {![dict exists $members "$bit,$column"]} {
      continue
    }
    set row 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $members "$bit,$column"]] {
      if {$row >= $slice_rows} {
        error "slices: more than $slice_rows registers in slice $bit, column $column"
      }
      place_register $inst $bit $row $column
      incr placed
      incr row
    }
    dict set used "$bit,$column" $row
  }
}

# Place the copies in the free rows nearest the middle of their group
dict for {key insts} $copy_members {
  lassign [split $key ,] group column
  set middle [expr {$group * $group_slices + $group_slices / 2}]
  set sites {}
  for {set step 0} {$step < $group_slices} {incr step} {
    set bit [expr {$middle + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
    set first_row [expr {[dict exists $used "$bit,$column"] ? [dict get $used "$bit,$column"] : 0}]
    for {set row $first_row} {$row < $slice_rows} {incr row} {
      lappend sites [list $bit $row]
    }
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    if {![llength $sites]} {
      error "slices: no free row in column $column of group $group"
    }
    lassign [lindex $sites 0] bit row
    set sites [lrange $sites 1 end]
    place_register $inst $bit $row $column
    dict set used "$bit,$column" [expr {$row + 1}]
    incr placed
  }
}
puts "esf: $placed scripted registers in $slice_count slices: $counts"

# Report the stack
set report [open $esf_build/reports/slices.txt w]
puts $report "# Generated by flow/slices.tcl"
puts $report [format "stack_origin_um %.3f %.3f" $stack_west $stack_y0]
puts $report [format "stack_size_um %.3f %.3f" [expr {$column_count * $column_pitch}] $stack_height]
puts $report "scripted_registers $placed"
dict for {group count} $counts {
  puts $report "group $group $count"
}
close $report

esf_save 2_6_slices
