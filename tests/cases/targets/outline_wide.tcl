# level: link_slice
# expect: has aspect
# The die widened by a third
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 3}] [$die yMax]]
