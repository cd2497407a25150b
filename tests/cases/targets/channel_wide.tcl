# level: fabric_ingress
# expect: channel east of u_slice1 is
# The two eastern slices of each row moved 4 um further east
foreach name {u_slice2 u_slice3 u_slice6 u_slice7} {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 4 * $unit}] $y
}
