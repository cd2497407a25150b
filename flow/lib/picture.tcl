# Outline of a placed level for its picture: die, macros, cells and pins in microns
read_db $::env(ODB)
source $::env(FLOW_LIB)/floorplan.tcl

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set block [ord::get_db_block]
set out [open $::env(OUTLINE) w]
puts $out "die [box_microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out "$kind [box_microns [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [box_microns $box]"
    }
  }
}
close $out
