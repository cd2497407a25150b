# level: link_slice
# expect: (NAND2
# One spare flop clocked from the output of a logic gate
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match NAND2* $master] && ![string match spare_* [$inst getName]]} {
    set data [[$inst findITerm Y] getNet]
    break
  }
}
set flop [$block findInst spare_0_0]
$flop setDoNotTouch 0
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $data
