# Slice macros: four bank columns in the middle band, link RAM over the east column
source $::env(FLOW_LIB)/floorplan.tcl

lassign [die_box] x0 y0 x1 y1
set middle [expr {($x1 - $x0) / 2}]
set width 16.72
set height 84.0

# The band starts above the writer's rows. The south macros are flipped so
# that every read port faces the middle of the band, where the read data is
# captured before it goes north to the rotator.
set south_band 48.0
set south_y [expr {$y0 + $south_band}]
set north_y [expr {$south_y + $height + 0.5}]

# Banks 0 and 1 share the west channel, banks 2 and 3 the east one. Each
# bank's low half stands in an outer column and its high half across the
# channel in a middle column, so one address bus serves both.
set columns [list \
  west [list $x0 R180 MY] \
  middle_west [list [expr {$middle - $width}] MX R0] \
  middle_east [list $middle R180 MY] \
  east [list [expr {$x1 - $width}] MX R0]]
set banks {
  0 {west middle_west south}
  1 {west middle_west north}
  2 {east middle_east south}
  3 {east middle_east north}
}

dict for {bank place} $banks {
  lassign $place low_column high_column row
  foreach half {low high} column [list $low_column $high_column] {
    lassign [dict get $columns $column] x south_orient north_orient
    set inst [find_macro fakeram_256x128 "u_bank${bank}\[./\].*u_${half}"]
    if {$row eq "south"} {
      place_macro_on_track $inst $x $south_y $south_orient
    } else {
      place_macro_on_track $inst $x $north_y $north_orient
    }
  }
}

# The link RAM sits at the east end of the north band, beside the queue
# state, with its pins facing west. It is kept out of the channels, which
# carry the bank pins.
set link_ram [find_macro fakeram7_256x32 {u_link_ram}]
set top_of_band [lindex [macro_box [find_macro fakeram_256x128 {u_bank3[./].*u_low}]] 3]
place_macro_on_track $link_ram [expr {$x1 - 8.36}] [expr {$top_of_band + 0.5}] R0

# The east channel's mouth stays free of logic in global placement. Its top
# 10 um carry the wires of banks 2 and 3 and of the link RAM's neighbours
# into the north band. The global route of the slice of f9facf8 (59.4%
# placed) failed with 159 overflowing cells, 142 of them in the last 8 um
# below the band's top and 84 of those inside this channel (slice-grt-19).
# Repair may still put buffers there.
set mouth_bottom [expr {$top_of_band - 10.0}]
set mouth [odb::dbBlockage_create [ord::get_db_block] [dbu [expr {$middle + $width}]] [dbu $mouth_bottom] \
  [dbu [expr {$x1 - $width}]] [dbu $top_of_band]]
$mouth setSoft
