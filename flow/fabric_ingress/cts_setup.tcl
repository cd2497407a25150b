# Before the clock tree: clock layers, the spine trunk and its taps
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl

# clock layers
set_routing_layers -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layers [split $::env(CLOCK_ESTIMATE_LAYERS)]

set block [ord::get_db_block]
set clock_net [$block findNet clk]
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set group_master [[ord::get_db] findMaster $::env(CLOCK_GROUP_BUFFER)]

proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "clknet[string range $name 6 end]"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Repeaters from one point to another, first up or down and then across,
# the last one at the far point and none further apart than
# CLOCK_TRUNK_SPACING. Every repeater output is a node that taps can hang
# on. Returns the net at the far point.
proc trunk_run {net from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {abs($x1 - $x0) + $rise}]
  set steps [expr {max(1, int(ceil(double($length) / [dbu $::env(CLOCK_TRUNK_SPACING)])))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {double($length) * $step / $steps}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * $along)}]
    } else {
      set x [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise))}]
      set y $y1
    }
    set inst [clock_buffer $::trunk_master "clkbuf_trunk_${name}_$step" $x $y $net]
    set net [[$inst findITerm Y] getNet]
    lappend ::trunk_nodes [list $net $x $y]
  }
  return $net
}

# A balanced fork over the taps' x positions along the spine, so that every
# slice pair sees the same number of repeaters and the same wire.
proc trunk_fork {net from xs spine_y name} {
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {$from ne [list $centre $spine_y]} {
    set net [trunk_run $net $from [list $centre $spine_y] $name]
  }
  if {[llength $xs] == 1} {
    return [list [lindex $xs 0] $net]
  }
  set half [expr {[llength $xs] / 2}]
  return [concat \
    [trunk_fork $net [list $centre $spine_y] [lrange $xs 0 [expr {$half - 1}]] $spine_y ${name}w] \
    [trunk_fork $net [list $centre $spine_y] [lrange $xs $half end] $spine_y ${name}e]]
}

# slices and their pairs
# A pair is the north and south slice at the same x, whose clock pins face
# each other across the spine.
set slice_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend sinks $iterm
  }
}
set pairs {}
set pin_ys {}
foreach pin $slice_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend pairs $x $pin
}
set spine_y [expr {round([tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys]))}]
set pair_xs [lsort -integer [dict keys $pairs]]

# trunk
# The root repeater stands at the clk port on the west edge, and the trunk
# runs from it to the middle of the spine. There it splits in two forks
# along the spine, each forking again between each two pairs: one for the
# slices, and one for the top's registers behind the register root, ahead
# of which clock_taps.tcl puts the delay that all groups share.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {[$core xMin] + [dbu 2]}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set ::trunk_nodes {}
set root [clock_buffer $::trunk_master clkbuf_trunk_root $root_x $root_y $clock_net]
set centre [list [expr {([lindex $pair_xs 0] + [lindex $pair_xs end]) / 2}] $spine_y]
set centre_net [trunk_run [[$root findITerm Y] getNet] [list $root_x $root_y] $centre root]
set pair_nets [trunk_fork $centre_net $centre $pair_xs $spine_y slice]

set register_root [clock_buffer $delay_master clkbuf_register_root {*}$centre $centre_net]
set ::trunk_nodes {}
trunk_fork [[$register_root findITerm Y] getNet] $centre $pair_xs $spine_y register
set ::clock_common [list [$register_root getName] A]

# slice taps
# Each slice clock pin has a repeater of its own 3 um off it, fed from its
# pair's node on the spine's centre line. One repeater at the node for
# both pins gave them 91 ps of slew at SS.
foreach {x net} $pair_nets {
  foreach pin [dict get $pairs $x] {
    set box [$pin getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [expr {$pin_y + ($spine_y > $pin_y ? 1 : -1) * [dbu 3]}]
    set tap [clock_buffer $::trunk_master "clkbuf_slice_tap_[plain_name [$pin getInst]]" $x $y $net]
    $pin disconnect
    $pin connect [[$tap findITerm Y] getNet]
  }
}

# register groups
# Every clock gate is a group of its own, and the registers on clk are
# grouped by the nearest anchor: the inner edge of each slice (its door),
# the west column and the east edge. Each group has a tap buffer at the
# node of the register fork nearest to it, where clock_taps.tcl adds what
# the group needs beyond the shared delay. The gates become the SLVT ICGx4,
# whose delay varies least between the corners.
set slice_xs {}
foreach pin $slice_pins {
  set box [[$pin getInst] getBBox]
  lappend slice_xs [$box xMin] [$box xMax]
}
set anchors [list \
  [list west [expr {([$core xMin] + [tcl::mathfunc::min {*}$slice_xs]) / 2}] $spine_y] \
  [list east [expr {([$core xMax] + [tcl::mathfunc::max {*}$slice_xs]) / 2}] $spine_y]]
foreach pin $slice_pins {
  set box [$pin getBBox]
  lappend anchors [list "door_[plain_name [$pin getInst]]" \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
set groups {}
set registers {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [instance_centre $inst] x y
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    dict set groups "gate_[regsub -all {[^A-Za-z0-9]+} [plain_name $inst] _]" [list gate $x $y $iterm]
    continue
  }
  set best {}
  foreach anchor $anchors {
    lassign $anchor name anchor_x anchor_y
    set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $name] }
  }
  dict lappend registers [lindex $best 1] $iterm
}
dict for {name members} $registers {
  set xs {}
  set ys {}
  foreach iterm $members {
    lassign [instance_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  dict set groups $name [list registers $x $y $members]
}

# Region roots
# The tree's inner nets are routed on the clock layers alone, M5 to M7, and
# the slices block M5 and M6 over their whole outline. A tree whose
# registers lie both in the west column beside a slice row and out in the
# spine therefore reaches them around the slice's corner, where M6 runs
# along the crowded rows at the spine's edges. On the first global route of
# top-cts-8 those nets took 1.3 to 2.6 times their length, with up to 104
# ps of slew, and their groups gained up to 61 ps against 23 to 30 ps for
# the doors.
# Such a tree is cut by region (west column, spine, east strip) into one
# root buffer per region, and the tree builder grows each region's tree on
# its own. A root in another region than its driver is reached through a
# buffer at the slice's corner, on the column's side at the spine's height.
set ::region_west [tcl::mathfunc::min {*}$slice_xs]
set ::region_east [tcl::mathfunc::max {*}$slice_xs]
set ::band_low [$core yMin]
set ::band_high [$core yMax]
foreach pin $slice_pins {
  set box [[$pin getInst] getBBox]
  if {[$box yMax] <= $spine_y} {
    set ::band_low [expr {max($::band_low, [$box yMax])}]
  } else {
    set ::band_high [expr {min($::band_high, [$box yMin])}]
  }
}
set ::group_master $group_master
set ::clock_regions {}

proc clock_region {x y} {
  if {$x < $::region_west} { return west }
  if {$x > $::region_east} { return east }
  return spine
}

proc beside_slice {region y} {
  return [expr {$region ne "spine" && ($y < $::band_low || $y > $::band_high)}]
}

# Returns the names of the nets that the tree builder grows from
proc region_roots {name net} {
  set parts {}
  set around 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [instance_centre [$iterm getInst]] x y
    set region [clock_region $x $y]
    dict lappend parts $region $iterm
    if {[beside_slice $region $y]} { set around 1 }
  }
  if {[dict size $parts] < 2 || !$around} { return [list [$net getName]] }

  set driver [[$net getFirstOutput] getInst]
  lassign [instance_centre $driver] driver_x driver_y
  set driver_region [clock_region $driver_x $driver_y]
  # A gate drives its region roots through a buffer beside it. The ICGx4
  # alone gave 63 ps of slew at the roots of pipe 1's skid entries, about
  # 100 um of wire apart, on the first global route of top-cts-9.
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set fanout [clock_buffer $::group_master "clkbuf_fanout_$name" $driver_x $driver_y $net]
    set net [[$fanout findITerm Y] getNet]
  }
  set names {}
  dict for {region sinks} $parts {
    lassign [pins_centre $sinks] x y
    set input $net
    if {$region ne $driver_region} {
      if {$region eq "spine"} {
        lassign [list $driver_region $driver_y $y] column column_y spine_y
      } else {
        lassign [list $region $y $driver_y] column column_y spine_y
      }
      if {[beside_slice $column $column_y]} {
        set corner_x [expr {$column eq "west" ? $::region_west - [dbu 2] : $::region_east + [dbu 2]}]
        set corner_y [expr {min(max($spine_y, $::band_low + [dbu 2]), $::band_high - [dbu 2])}]
        set corner [clock_buffer $::group_master "clkbuf_corner_${name}_$region" $corner_x $corner_y $net]
        set input [[$corner findITerm Y] getNet]
      }
    }
    set root [clock_buffer $::group_master "clkbuf_region_${name}_$region" $x $y $input]
    set root_net [[$root findITerm Y] getNet]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $root_net
    }
    lappend names [$root_net getName]
    lappend ::clock_regions [list $name $region [$root getName]]
  }
  return $names
}

proc pins_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [instance_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set ::clock_groups {}
set tree_nets {}
dict for {name group} $groups {
  lassign $group kind x y members
  set best {}
  foreach node $::trunk_nodes {
    lassign $node net node_x node_y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $net $node_x $node_y] }
  }
  lassign $best distance node_net node_x node_y
  set tap [clock_buffer $delay_master "clkbuf_tap_$name" $node_x $node_y $node_net]
  set tap_net [[$tap findITerm Y] getNet]
  # The wire from the tap ends at a group root, a buffer beside the gate or
  # at the centre of the registers. Ending at the gate itself, it gave the
  # gates of the west column up to 149 ps of clock slew at SS.
  set group_root [clock_buffer $group_master "clkbuf_group_$name" $x $y $tap_net]
  set root_net [[$group_root findITerm Y] getNet]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $root_net
  }
  if {$kind eq "gate"} {
    lappend tree_nets {*}[region_roots $name [[[$members getInst] findITerm GCLK] getNet]]
  } else {
    lappend tree_nets {*}[region_roots $name $root_net]
  }
  lappend ::clock_groups [list $name [$tap getName] [$group_root getName] A]
}
detailed_placement
utl::info FLW 940 "Clock trunk: [llength $slice_pins] slice taps and [llength $::clock_groups] register groups on [llength $::trunk_nodes] register fork nodes, [llength $::clock_regions] region roots."

# The tree builder grows trees only below the group roots and the clock
# gates, so the trunk and the slice taps stay as they are. It then puts
# repeaters on its own long wires. Its leaf nets carry register pins, so
# the router gives them the signal layers, not the clock layers that they
# were estimated on, and under the broadcast gates they reached 110 ps of
# slew at SS on global-route parasitics (top-cts-3). Smaller clusters (8
# sinks, 25 um) with repeaters every 60 um made that 198 ps (top-cts-5).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tree_nets]]
