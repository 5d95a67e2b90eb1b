# Macro plan of esf

# Find a macro by master and hierarchical name
proc find_macro {master role} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$role.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master under $role, expected one"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place one macro
# Pins of every fakeram lie on its west edge (M4), so R0 faces them west and MY east. A macro's y is a
# multiple of the M4 pitch (0.048 um), which puts its pins on M4 tracks; x is on the site grid.
proc put_macro {inst x y facing} {
  global site_width macro_boxes
  set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
  set x [esf_snap $x $site_width]
  set y [esf_snap $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lassign [size_of $inst] width height
  dict set macro_boxes [$inst getName] [list $x $y [expr {$x + $width}] [expr {$y + $height}] $facing]
  puts [format "esf: %-28s %-16s at (%8.3f, %8.3f) %s, pins %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation $facing]
}

# Find the nine macros
set ctr_data0 [find_macro fakeram_256x128 u_ctr_data0]
set ctr_data1 [find_macro fakeram_256x128 u_ctr_data1]
set ctr_tag [find_macro fakeram7_256x34 u_ctr_tag]
set hold0 [find_macro fakeram_256x128 u_refill_hold0]
set hold1 [find_macro fakeram_256x128 u_refill_hold1]
set kpow_lo [find_macro fakeram7_128x64 u_kpow_lo]
set kpow_hi [find_macro fakeram7_128x64 u_kpow_hi]
set stg0 [find_macro fakeram_256x128 u_spill_stg0]
set stg1 [find_macro fakeram_256x128 u_spill_stg1]
lassign [size_of $hold0] bank_width bank_height
lassign [size_of $ctr_tag] tag_width tag_height
lassign [size_of $kpow_lo] kpow_width kpow_height

# Set the spacing rules
# The halo is 5 um. Where pins face pins, or face the back of a macro over more than half of their length, the
# channel is 10 um; a bank on the other core edge overlaps its neighbour by only 2 x 84 um less the core height.
set halo 5.0
set channel 10.0
set north_y [expr {$core_uy - $bank_height}]
set south_y $core_ly
set macro_boxes {}

# Place the counter cache at the west end
# Both data banks and the tag array face east, towards the counter cache logic. Bank 0 stands against the
# north edge, so that the APB bridge, the registers and the clock root fill the pocket below it next to the
# west pins; bank 1 stands against the south edge with the tag array above it against the north edge, its
# pins in line with the bank's.
put_macro $ctr_data0 $core_lx $north_y east
set x [expr {$core_lx + $bank_width + $halo}]
put_macro $ctr_data1 $x $south_y east
put_macro $ctr_tag [expr {$x + $bank_width - $tag_width}] [expr {$core_uy - $tag_height}] east

# Place the hold banks with the key-power banks in their pockets
# Hold bank 0 stands against the north edge and hold bank 1 against the south edge, both facing east. The
# key-power banks fill the pockets that the hold banks leave, each beside its half of the stack: the low half
# (bits 63:0) under hold bank 0, centred on slices 0 to 63, the high half above hold bank 1, centred on slices
# 64 to 127, pins in line with the banks'. The tag array's pins face hold bank 0, and the low key-power bank's
# pins face hold bank 1, each over its whole height: full channels.
set x [expr {$x + $bank_width + $channel}]
put_macro $hold0 $x $north_y east
put_macro $kpow_lo [expr {$x + $bank_width - $kpow_width}] [expr {$stack_y0 + 32 * $slice_height - $kpow_height / 2}] east
set x [expr {$x + $bank_width + $channel}]
put_macro $hold1 $x $south_y east
put_macro $kpow_hi [expr {$x + $bank_width - $kpow_width}] [expr {$stack_y0 + 96 * $slice_height - $kpow_height / 2}] east
set west_pins [expr {$x + $bank_width}]

# Place the staging banks east of the stack
# Their pins face west, as far from the stack centre as the pins west of it, so that the stack's logic has the
# same room on both sides. The strip east of bank 1 holds the AES pins' registers and the keystream buffers.
set x [expr {2 * $stack_x - $west_pins}]
put_macro $stg0 $x $north_y west
set x [expr {$x + $bank_width + $halo}]
put_macro $stg1 $x $south_y west
set strip [expr {$core_ux - $x - $bank_width}]
puts [format "esf: stack channel %.2f um, AES strip %.2f um" [expr {2 * ($stack_x - $west_pins)}] $strip]
if {$strip < 20.0} {
  error "macros: the AES strip is $strip um wide, less than 20 um"
}
