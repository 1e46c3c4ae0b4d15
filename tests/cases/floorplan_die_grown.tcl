# Bad input for the floorplan check: the die one row (0.27 um) taller than the fixed outline.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + int([ord::microns_to_dbu 0.27])}]]
write_db $::env(CHECK_BAD_ODB)
