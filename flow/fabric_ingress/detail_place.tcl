# Top legalization: pass-through flops released to the detailed placer
# The pass-through flops were fixed in abutting rows before global placement,
# and repair_design upsizes some of them in place (DPL-0033, 114 overlaps).
# They are released here, so that legalization moves each by a few sites.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIRM"} continue
  $inst setPlacementStatus PLACED
  incr released
}
utl::info FLW 907 "Released $released fixed cells for legalization."
