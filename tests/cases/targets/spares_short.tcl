# level: link_slice
# expect: spare cells are
# Every other spare group removed
foreach net [$block getNets] {
  if {[string match spare_tie_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && $group % 2 == 0} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
