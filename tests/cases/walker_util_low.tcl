read_db $::env(UTIL_GOOD_ODB)
set block [ord::get_db_block]

# Die and core grow by a fifth in each direction, so the same cells fill about 41% of the core.
set die [$block getDieArea]
set core [$block getCoreArea]
set grow_x [expr {[$die dx] / 5}]
set grow_y [expr {[$die dy] / 5}]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + $grow_x}] [expr {[$die yMax] + $grow_y}]]
set core_x1 [expr {[$core xMax] + $grow_x}]
set core_y1 [expr {[$core yMax] + $grow_y}]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] $core_x1 $core_y1]
write_db $::env(UTIL_BAD_ODB)
