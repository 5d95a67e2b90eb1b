# Bad floorplan: the core cut to four fifths of its height, so it is wider than 1.5:1
set core [$block getCoreArea]
set height [expr {[$core yMax] - [$core yMin]}]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height * 4 / 5}]]
