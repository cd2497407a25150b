# Top pins: pipes, status, test and pass-through exit on the west edge, pass-through entry on the east,
# each slice's adapter straight out from its outer edge
lassign [die_box] x0 y0 x1 y1
set middle [expr {($y1 - $y0) / 2}]

# One pipe's ports in a group, so that its control lies next to its data
proc pipe_ports {pipe} {
  set names {}
  foreach port {pipe_valid pipe_ready pipe_sop pipe_eop} {
    lappend names "$port\[$pipe\]"
  }
  if {$pipe == 0} {
    lappend names pipe_config
  }
  foreach {port width} {pipe_length 14 pipe_link 3} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$port\[[expr {$pipe * $width + $bit}]\]"
    }
  }
  set queue [ports_named pipe_queue*]
  set width [expr {[llength $queue] / 4}]
  lappend names {*}[lrange $queue [expr {$pipe * $width}] [expr {($pipe + 1) * $width - 1}]]
  lappend names {*}[lrange [ports_named pipe_data*] [expr {$pipe * 256}] [expr {$pipe * 256 + 255}]]
  return $names
}

# west edge, south to north, with the clock at the middle and the pipes
# around it, level with the spine
place_pins_along [ports_named pass_out_valid pass_out_control* pass_out_data*] west 12 [expr {$middle - 153}]
place_pins_along [concat [pipe_ports 0] [pipe_ports 1]] west [expr {$middle - 148}] [expr {$middle - 3}]
place_pins_along [ports_named rst_n scan_en test_mode] west [expr {$middle - 3}] [expr {$middle - 0.5}]
place_pins_along [ports_named clk] west [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_pins_along [concat [pipe_ports 2] [pipe_ports 3]] west [expr {$middle + 3}] [expr {$middle + 148}]
place_pins_along [ports_named status_valid status_data*] west [expr {$middle + 153}] [expr {$middle + 180}]
place_pins_along [ports_named scan_in* scan_out*] west [expr {$middle + 185}] [expr {$middle + 222}]

# east edge, level with the spine, so that the wire to stage 2 never runs
# over a slice, where no buffer can go
place_pins_along [ports_named pass_in_valid pass_in_control* pass_in_data*] east [expr {$middle - 55}] [expr {$middle + 55}]

# Adapter pins stand on the die edge straight out from the slice's own pins.
foreach name [ports_named adapter_*] {
  set bterm [[ord::get_db_block] findBTerm $name]
  set slice_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "link_slice"} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq ""} {
    error "$name reaches no slice"
  }
  set box [$slice_pin getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[microns [$box yMin]] > $middle} {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$y1 - 0.096}]] -pin_size {0.024 0.192}
  } else {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$y0 + 0.096}]] -pin_size {0.024 0.192}
  }
}

check_all_pins_placed
