# Before the clock tree: wire estimate and SRAM clock pins

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, so its wires are estimated on M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the nine SRAMs a macro tree of their own,
# balanced apart from the registers. They are taken off clk here, and
# cts.tcl hangs them on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
    utl::error FLW 921 "SRAM [$inst getName] is not clocked by clk."
  }
  $pin disconnect
  lappend ::sram_clock_pins $pin
}
utl::info FLW 922 "[llength $::sram_clock_pins] SRAM clock pins taken off clk before the tree."
