# level: fabric_ingress
# expect: is not plain
# One slice of the north row raised by 2 um, so the channels beside it step
set inst [$block findInst u_slice1]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + 2 * $unit}]
