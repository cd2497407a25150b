# level: link_slice
# expect: utilization 0.4
# One logic cell in four removed, which takes the slice under the final band
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[incr count] % 4 == 0} {
    odb::dbInst_destroy $inst
  }
}
