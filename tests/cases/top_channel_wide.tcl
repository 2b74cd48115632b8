read_db $::env(CHANNEL_GOOD_ODB)
set block [ord::get_db_block]

# The die grows 12 um north, which widens the channel above the top walkers past the 10 um limit.
set die [$block getDieArea]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [ord::microns_to_dbu 12]}]]
write_db $::env(CHANNEL_BAD_ODB)
