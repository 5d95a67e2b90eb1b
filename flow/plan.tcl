# Floorplan geometry of esf

# Read the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_ly [expr {[$core_box yMin] / double($dbu)}]
set core_ux [expr {[$core_box xMax] / double($dbu)}]
set core_uy [expr {[$core_box yMax] / double($dbu)}]
set die_box [$block getDieArea]
set die_ux [expr {[$die_box xMax] / double($dbu)}]
set die_uy [expr {[$die_box yMax] / double($dbu)}]
set row_height 0.27
set site_width 0.054

# Place the slice stack
# 128 slices of 4 rows (1.08 um), bit 0 south, centred in the core in both directions.
set slice_count 128
set slice_rows 4
set slice_height [expr {$slice_rows * $row_height}]
set stack_height [expr {$slice_count * $slice_height}]
set stack_y0 [expr {$core_ly + $row_height * round(($core_uy - $core_ly - $stack_height) / 2 / $row_height)}]
set stack_x [expr {$core_lx + $site_width * round(($core_ux - $core_lx) / 2 / $site_width)}]

# Snap a coordinate down to a grid
proc esf_snap {value pitch {offset 0.0}} {
  return [expr {$offset + $pitch * floor(($value - $offset) / $pitch + 1e-6)}]
}
