# the die of the first layouts, whose lower-left corner sat at (0.12, 0.88) um
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [expr {[$die xMin] + 120}] [expr {[$die yMin] + 880}] [$die xMax] [$die yMax]]
