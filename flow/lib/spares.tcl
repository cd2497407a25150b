# Spare cells for the metal-only stepping
# Each group is a small set of gates and two scan flops, with every input on
# the group's own tie-low cell. The flops' clock pins are on the clock net, so
# the tree builder gives them a leaf like any other register. Groups are
# first laid out at their target points and legalized by the detailed
# placement that follows.

set block [ord::get_db_block]
set spare_pct $::env(SPARE_AREA_PCT)
set clusters [expr {[info exists ::env(SPARE_CLUSTERS)] ? $::env(SPARE_CLUSTERS) : {}}]

# one group
set group_masters {
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L
  TIELOx1_ASAP7_75t_L
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set group_area 0.0
foreach name $group_masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  set group_area [expr {$group_area + [master_area $master]}]
}

# Count of groups from the logic's area, so that the spares make up the given
# share of the level's cell area once they are in.
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set logic_area [expr {$logic_area + [master_area $master]}]
}
set spare_area [expr {$logic_area * $spare_pct / (100.0 - $spare_pct)}]
set groups [expr {int(ceil($spare_area / $group_area))}]

set clock [$block findNet clk]
if {$clock eq "NULL"} {
  error "spares: no clock net clk"
}

# target points
# Half of the groups ring each cluster's flops, the rest stand on an even
# grid over the rows outside the macros.
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [dbu 3]}] [expr {[$box yMin] - [dbu 3]}] \
                           [expr {[$box xMax] + [dbu 3]}] [expr {[$box yMax] + [dbu 3]}]]
  }
}
proc outside_macros {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

set points {}
set clustered 0
if {[llength $clusters]} {
  set per_cluster [expr {$groups / 2 / [llength $clusters]}]
  foreach pattern $clusters {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]] || ![string match $pattern [plain_name $inst]]} continue
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [$box xMin]}]
      set sum_y [expr {$sum_y + [$box yMin]}]
      incr count
    }
    if {!$count} {
      error "spares: no flop matches the cluster $pattern"
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    # a square spiral of 4 um steps around the flops' centre
    set step [dbu 4]
    set placed 0
    for {set ring 0} {$placed < $per_cluster && $ring < 50} {incr ring} {
      for {set i -$ring} {$i <= $ring && $placed < $per_cluster} {incr i} {
        for {set j -$ring} {$j <= $ring && $placed < $per_cluster} {incr j} {
          if {max(abs($i), abs($j)) != $ring} continue
          set x [expr {round($centre_x + $i * $step)}]
          set y [expr {round($centre_y + $j * $step)}]
          if {$x < [$core xMin] || $x > [$core xMax] - [dbu 10] || $y < [$core yMin] || $y > [$core yMax] - [dbu 1]} continue
          if {![outside_macros $x $y $keepouts]} continue
          lappend points [list $x $y]
          incr placed
        }
      }
    }
    incr clustered $placed
  }
}

set spread [expr {$groups - $clustered}]
set columns [expr {max(1, int(round(sqrt($spread * [$core dx] / double([$core dy])))))}]
set rows [expr {int(ceil(2.0 * $spread / $columns))}]
set spread_points {}
for {set r 0} {$r < $rows} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    set x [expr {round([$core xMin] + ($c + 0.5) * ([$core dx] - [dbu 10]) / $columns)}]
    set y [expr {round([$core yMin] + ($r + 0.5) * [$core dy] / $rows)}]
    if {[outside_macros $x $y $keepouts]} {
      lappend spread_points [list $x $y]
    }
  }
}
# Rows over the macros drop out above, so the grid has twice the points and
# every other one is taken.
set taken [expr {double([llength $spread_points]) / max($spread, 1)}]
for {set k 0} {$k < $spread} {incr k} {
  lappend points [lindex $spread_points [expr {int($k * $taken)}]]
}

# groups
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
set kept {}
foreach point $points {
  lassign $point x y
  set tie_net [odb::dbNet_create $block "spare_tie_$index"]
  set x_at $x
  set cells {}
  foreach name $group_masters {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master "spare_${index}_[llength $cells]"]
    lappend cells $inst
    $inst setLocation $x_at [expr {$y + ([llength $cells] % 2) * $row_height}]
    $inst setPlacementStatus PLACED
    set x_at [expr {$x_at + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      # The LEF gives CLK the CLOCK type, every other pin SIGNAL.
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock
      } elseif {[$mterm getSigType] ne "SIGNAL"} {
        continue
      } elseif {[$mterm getIoType] eq "INPUT" || [string match TIELO* $name]} {
        $iterm connect $tie_net
      }
    }
    # The tree builder moves flops to its leaves, and stops on a dont_touch one.
    if {![string match SDF* $name]} {
      lappend kept $inst
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}

# Supplies before dont_touch, since global_connect leaves a dont_touch
# cell's pins as they are.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

utl::info FLW 910 [format "spares: %d groups of %.2f um2 (%d clustered), %.0f um2 against %.0f um2 of logic" \
  $index $group_area $clustered [expr {$index * $group_area}] $logic_area]
