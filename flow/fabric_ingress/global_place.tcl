# Top placement setup: pass-through stages by their ports, doors under their slices, test enables held back
source $::env(FLOW_LIB)/floorplan.tcl

# Stage 1 of the pass-through stands at the east edge and stage 2 at the
# west edge, each flop in the rows beside its own port, so that the wire
# between the stages takes the cycle and the ports see short paths. The
# placer's regions were tried first and diverged (GPL-0305).
place_flops_by_ports {^u_pass_east[./]} east
place_flops_by_ports {^u_pass_west[./]} west

# The first stage's valid reaches pass_in_valid through the reset AND, which
# the port search does not follow, and the stage 2 clock gate that it enables
# then pulled it 500 um west. It is fixed at the port's row by the east edge,
# and legalization moves it off the flop that it overlaps there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set valid_pin [[lindex [[$block findBTerm pass_in_valid] getBPins] 0] getBBox]
set valid_y [expr {([$valid_pin yMin] + [$valid_pin yMax]) / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $valid_y && $valid_y < [$box yMax] && [$box xMax] == [$core xMax]} {
    set valid_row $row
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_pass_east\.out_valid} [plain_name $inst]] && [string match SDF* [[$inst getMaster] getName]]} {
    set site_width [[$valid_row getSite] getWidth]
    $inst setOrient [$valid_row getOrient]
    $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth] - 40 * $site_width}] [[$valid_row getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
}

# The slice pin that a flop's D or QN reaches, directly or through one
# single-input cell, or "" when there is none
proc slice_pin_of_flop {inst} {
  foreach pin {D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    set nets [list $net]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {$cell eq $inst || ![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} continue
      foreach other [$cell getITerms] {
        if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          lappend nets [$other getNet]
        }
      }
    }
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          return $iterm
        }
      }
    }
  }
  return ""
}

# doors
# Each door's registers are fixed in the spine rows along their slice's inner
# edge, every flop as close as it gets to the slice pin that it drives or
# reads. Wirelength-driven placement otherwise pulls them hundreds of um
# west, towards the pipes that feed the spine.
proc place_doors {pattern rows_per_edge} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]

  # rows by their lower edge, with every placed cell as a taken span
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # flops by slice edge, west to east along the edge
  set edges {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [plain_name $inst]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [slice_pin_of_flop $inst]
    if {$pin eq ""} continue
    set slice [$pin getInst]
    set pin_box [$pin getBBox]
    set slice_box [$slice getBBox]
    # The inner edge faces the spine: the bottom of a north slice, the top of a south one.
    if {[$slice getOrient] eq "MX"} {
      set edge [list [$slice_box yMax] up]
    } else {
      set edge [list [$slice_box yMin] down]
    }
    dict lappend edges $edge [list $inst [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  }
  if {![dict size $edges]} {
    error "no flop beside a slice pin matches $pattern"
  }

  set placed 0
  dict for {edge flops} $edges {
    lassign $edge edge_y direction
    # the first rows on the spine side of the edge
    set lanes {}
    foreach y [lsort -integer [dict keys $rows]] {
      if {($direction eq "up" && $y >= $edge_y) || ($direction eq "down" && $y + $row_height <= $edge_y)} {
        lappend lanes $y
      }
    }
    if {$direction eq "down"} {
      set lanes [lreverse $lanes]
    }
    set lanes [lrange $lanes 0 [expr {$rows_per_edge - 1}]]
    set cursor {}
    foreach y $lanes {
      dict set cursor $y 0
    }

    foreach entry [lsort -integer -index 1 $flops] {
      lassign $entry inst pin_x
      set width [[$inst getMaster] getWidth]
      set best ""
      foreach y $lanes {
        foreach span [dict get $rows $y] {
          lassign $span row_x0 row_x1 orient
          set x [expr {max($pin_x - $width / 2, [dict get $cursor $y], $row_x0)}]
          set x [expr {$row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
          # step past the cells already there
          set moved 1
          while {$moved} {
            set moved 0
            foreach used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
              lassign $used a b
              if {$x < $b && $a < $x + $width} {
                set x [expr {$row_x0 + (($b - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
                set moved 1
              }
            }
          }
          if {$x + $width > $row_x1} continue
          set cost [expr {abs($x + $width / 2 - $pin_x) + abs($y - $edge_y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $orient]
          }
        }
      }
      if {$best eq ""} {
        error "no room along the slice edge for [$inst getName]"
      }
      lassign $best cost x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set cursor $y [expr {$x + $width}]
      incr placed
    }
  }
  utl::info FLW 908 "Doors: $placed flops fixed along the slices' inner edges."
  return $placed
}

place_doors {^gen_door\[\d\]\.u_door\.} 12

# test enables
# Rebuffering scan_en, which reaches every flop of the top, stopped global
# placement with RSZ-2008, so both enables stay untouched until the chains
# are stitched and the resizer buffers them. Unbuffered they would look like
# the worst paths and pull the placement, so this session does not time them.
set_dont_touch [get_nets {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
