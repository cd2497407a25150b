# Top pins: pipes, status, test and pass-through exit on the west edge, pass-through entry and the
# east slices' scan ports on the east, each slice's adapter straight out from its outer edge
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

# Scan ports of the slices whose scan pins, in the middle of the inner edge,
# lie nearer this edge, four chains each
proc slice_scan_ports {slices} {
  set names {}
  foreach slice $slices {
    for {set bit [expr {4 * $slice + 4}]} {$bit < 4 * $slice + 8} {incr bit} {
      lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  return $names
}

# west edge, south to north
# Pass-through stage 2 is level with the spine, as stage 1 is on the east
# edge, so the wire between them runs straight along the spine. The pipes
# spread out to either side of it. The top's own chains start and end at
# the spine's south corner, and the scan ports of the four west slices sit
# at the spine beside the pass-through.
place_pins_along [concat [pipe_ports 0] [pipe_ports 1]] west [expr {$middle - 210}] [expr {$middle - 65}]
set top_scan_ports {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend top_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pins_along $top_scan_ports west [expr {$middle - 64}] [expr {$middle - 61}]
place_pins_along [slice_scan_ports {4 5}] west [expr {$middle - 60}] [expr {$middle - 56}]
place_pins_along [ports_named pass_out_valid pass_out_control* pass_out_data*] west [expr {$middle - 54}] [expr {$middle + 54}]
place_pins_along [slice_scan_ports {0 1}] west [expr {$middle + 56}] [expr {$middle + 60}]
place_pins_along [ports_named rst_n scan_en test_mode] west [expr {$middle + 61}] [expr {$middle + 63.5}]
place_pins_along [ports_named clk] west [expr {$middle + 63.5}] [expr {$middle + 64.5}]
place_pins_along [concat [pipe_ports 2] [pipe_ports 3]] west [expr {$middle + 66}] [expr {$middle + 211}]
place_pins_along [ports_named status_valid status_data*] west [expr {$middle + 214}] [expr {$middle + 241}]

# east edge, level with the spine, so that the wire to stage 2 never runs
# over a slice, where no buffer can go
place_pins_along [slice_scan_ports {6 7}] east [expr {$middle - 60}] [expr {$middle - 56}]
place_pins_along [ports_named pass_in_valid pass_in_control* pass_in_data*] east [expr {$middle - 55}] [expr {$middle + 55}]
place_pins_along [slice_scan_ports {2 3}] east [expr {$middle + 56}] [expr {$middle + 60}]

# Adapter pins stand on the die edge straight out from the slice's own pins,
# unless that puts them on or beside one of the top's M5 straps, whose ends
# stop just inside the die edge. Then they move to the nearest free M5 track
# beside the strap pair, clear of its end-of-line spacing. Pins keep at least
# two tracks between their centres, since two pins moved off one strap pair
# shorted or broke the end-of-line keep-out on M5 when placed off the grid.
lassign $::env(TOP_M5_STRAPS) width spacing pitch offset
set margin 0.25
set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set track_origin [microns $track_origin]
set track_step [microns $track_step]

# M5 tracks that lie on or beside a strap pair, whose ends stop just inside the die edge
set first_strap [expr {$x0 + $offset - $width / 2}]
set strap_tracks [dict create]
for {set track 0} {$track < $track_count} {incr track} {
  set x [expr {$track_origin + $track * $track_step}]
  set pair [expr {floor(($x - $first_strap + $margin) / $pitch)}]
  set low [expr {$first_strap + $pair * $pitch - $margin}]
  set high [expr {$first_strap + $pair * $pitch + 2 * $width + $spacing + $margin}]
  if {$x > $low && $x < $high} {
    dict set strap_tracks $track 1
  }
}

proc free_track {wanted taken strap_tracks track_count} {
  for {set step 0} {$step < $track_count} {incr step} {
    foreach track [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
      if {$track < 0 || $track >= $track_count || [dict exists $strap_tracks $track]} {
        continue
      }
      if {[dict exists $taken [expr {$track - 1}]] || [dict exists $taken $track] || [dict exists $taken [expr {$track + 1}]]} {
        continue
      }
      return $track
    }
  }
  error "no free M5 track near track $wanted"
}

# wanted track of each pin, by edge
set wanted [dict create north {} south {}]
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
  set track [expr {round(($x - $track_origin) / $track_step)}]
  set edge [expr {[microns [$box yMin]] > $middle ? "north" : "south"}]
  dict lappend wanted $edge [list $track $name]
}

foreach edge {north south} {
  set y [expr {$edge eq "north" ? $y1 - 0.096 : $y0 + 0.096}]
  set taken [dict create]
  foreach pin [lsort -integer -index 0 [dict get $wanted $edge]] {
    lassign $pin track name
    set track [free_track $track $taken $strap_tracks $track_count]
    dict set taken $track $name
    set x [expr {$track_origin + $track * $track_step}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
  }
}

check_all_pins_placed
