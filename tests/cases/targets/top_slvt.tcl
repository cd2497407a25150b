# level: fabric_ingress
# expect: SLVT cells are
# Every other logic cell of the top swapped to its SLVT twin
set db [ord::get_db]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
  if {[incr count] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
