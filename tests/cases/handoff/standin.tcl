# Stand-in final database of one level: a few cells, placed, with lumped parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set results $::env(RESULTS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {$level eq "fabric_ingress"} {
  read_lef $::env(SLICE_LEF)
}
read_verilog $::env(NETLIST)
link_design $level

# Floorplan and pins
if {$level eq "fabric_ingress"} {
  initialize_floorplan -die_area {0 0 40 30} -core_area {1.08 1.08 38.88 28.89} -site asap7sc7p5t
} else {
  initialize_floorplan -die_area {0 0 12 10} -core_area {1.08 1.08 10.8 8.91} -site asap7sc7p5t
}
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# Placement
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setLocation 16000 8000
    $inst setPlacementStatus FIRM
  } else {
    $inst setLocation 2000 2000
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
if {$level eq "link_slice"} {
  write_abstract_lef $::env(SLICE_LEF)
}

# One lumped capacitance per net, enough for read_spef
set spef [open $results/6_final.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$level\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $spef "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 UH\n"
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  puts $spef "*D_NET [$net getName] 0.5\n*CONN"
  foreach bterm [$net getBTerms] {
    puts $spef "*P [$bterm getName] [expr {[$bterm getIoType] eq "INPUT" ? "I" : "O"}]"
  }
  foreach iterm [$net getITerms] {
    set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
    puts $spef "*I [[$iterm getInst] getName]:[[$iterm getMTerm] getName] $direction"
  }
  puts $spef "*CAP\n1 [$net getName]:1 0.5\n*END\n"
}
close $spef
puts "stand-in $level written"
