# Top floorplan: two rows of four slices on an east-west spine, west column for the pipes
source $::env(FLOW_LIB)/floorplan.tcl

# Offsets are multiples of 0.432 um across (sites and M5) and 8.64 um up
# (rows, M4 and M6), so every slice, mirrored or not, stays on the top's
# tracks.
lassign [die_box] x0 y0 x1 y1
set west_column 40.176
set channel 10.368
set margin 8.64
set spine 120.96

# The south row is mirrored, so every slice's inner edge faces the spine
# and its adapter pins lie on the die edge. Slices 0 to 3 form the north
# row and 4 to 7 the south row, west to east.
set slice_master [[ord::get_db] findMaster link_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set south_y [expr {$y0 + $margin}]
set north_y [expr {$south_y + $slice_height + $spine}]
for {set slice 0} {$slice < 8} {incr slice} {
  set x [expr {$x0 + $west_column + ($slice % 4) * ($slice_width + $channel)}]
  set inst [find_macro link_slice "^u_slice$slice\$"]
  if {$slice < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# The channels between slices stay plain: global placement keeps logic out,
# and repair may still put repeaters there. A hard blockage, and one at 20%
# density, each left 71 repair buffers that detailed placement could not
# legalize (DPL-0036).
for {set slice 0} {$slice < 8} {incr slice} {
  if {$slice % 4 == 3} continue
  set x [expr {$x0 + $west_column + ($slice % 4 + 1) * $slice_width + ($slice % 4) * $channel}]
  set y [expr {$slice < 4 ? $north_y : $south_y}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x] [dbu $y] [dbu [expr {$x + $channel}]] [dbu [expr {$y + $slice_height}]]]
  $blockage setSoft
}

source [file join [file dirname [info script]] pins.tcl]
