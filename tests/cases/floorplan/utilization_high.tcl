# expect: utilization
# Logic added until the slice is far over its utilization target
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
for {set index 0} {$index < 20000} {incr index} {
  odb::dbInst_create $block $buffer "added_$index"
}
