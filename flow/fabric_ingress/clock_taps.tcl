# Tap delays: each register group level with the registers inside the slices
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/clock_report.tcl
source $::env(FLOW_LIB)/scan.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slice insertion
# A slice's registers are clocked the Liberty view's clock-tree path after
# its clk pin. The view gives the earliest and latest of them at each
# corner, and we aim at the middle.
proc clock_tree_path {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set start [string first {pin("clk")} $text]
  if {$start < 0} { utl::error FLW 941 "No clk pin in $file." }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set path {}
  foreach bound {min max} {
    if {![regexp "timing_type : ${bound}_clock_tree_path;\[^\}\]*cell_rise\[^\}\]*values\\(\"(\[-0-9.\]+)\"\\)" \
      $pin -> value]} {
      utl::error FLW 942 "No ${bound}_clock_tree_path on clk in $file."
    }
    dict set path $bound $value
  }
  return $path
}

set block [ord::get_db_block]
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slice_pins [$inst findITerm clk] }
}
set slice_master [[[lindex $slice_pins 0] getInst] getMaster]
set insertion {}
set corners {slow fast}
foreach corner $corners {
  set files [lsearch -all -inline -glob $::env([string toupper $corner]_LIB_FILES) "*/[$slice_master getName]_*.lib"]
  if {[llength $files] != 1} { utl::error FLW 943 "Expected one view of [$slice_master getName] at $corner: $files" }
  dict set insertion $corner [clock_tree_path [lindex $files 0]]
}

# The timer's pin for a database pin, found through its net
proc timing_pin {iterm} {
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} { return $pin }
  }
  error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slice_target {} {
  upvar slice_pins slice_pins insertion insertion corners corners
  set pins [lmap iterm $slice_pins { timing_pin $iterm }]
  set mean [pins_mean_arrival $pins]
  set target {}
  foreach corner $corners {
    dict with insertion $corner {
      dict set target $corner [expr {[dict get $mean $corner] + ($min + $max) / 2.0}]
    }
  }
  return $target
}

# Tree shape
# On the placement parasitics of top-cts-6, 71 clock pins were above 60 ps
# of slew at SS, and 225 on its global-route parasitics. They lie on three
# kinds of net, each mended here before the tap delays are counted: wide
# leaves, tap wires, and nets with many buffer loads.

# A part of a list of pins, by position
proc pin_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [instance_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Halves by position along the wider side, until each part holds at most
# SIZE pins and spans at most SPAN um (dx + dy)
proc split_by_position {iterms size {span 0}} {
  lassign [pin_span $iterms] dx dy
  if {[llength $iterms] < 2 || ([llength $iterms] <= $size && ($span == 0 || [microns [expr {$dx + $dy}]] <= $span))} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set points [lmap iterm $iterms { concat $iterm [instance_centre [$iterm getInst]] }]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_position [lrange $sorted $half end] $size $span]]
}

# Nets of the register fork and the trees below it, root first
proc register_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending [list [[[$block findInst clkbuf_register_root] findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|ICG)} [$master getName]]} continue
      set child [[$iterm getInst] findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
      if {[$child getNet] ne "NULL"} { lappend pending [$child getNet] }
    }
  }
  return $nets
}

# Wide leaves
# Leaves of the door groups spread their 13 to 19 registers over up to
# 125 um, and those registers saw up to 79 ps. Registers of a leaf are cut
# by position into parts of at most CLOCK_LEAF_SPAN um and 16 registers,
# and every part past the first gets a copy of the leaf's buffer at its
# centre, on the same input net, so that no level is added.
# A buffer that drives registers alone is moved to the centre of its first
# part. The tree builder leaves some of its branch buffers at a branch
# point beside the registers that they drive, and the router puts such a
# leaf on M2 and M3, with two to three times the resistance of the clock
# layers. On the first global route of top-cts-9 the door groups' leaves
# of up to 16 registers over 50 to 70 um of wire reached up to 84 ps of
# slew.
set clones 0
set moved 0
foreach net [register_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} continue
  set parts [split_by_position $sinks 16 $::env(CLOCK_LEAF_SPAN)]
  if {!$buffers} {
    lassign [pin_span [lindex $parts 0]] dx dy x y
    set inst [$driver getInst]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
  set source [[[$driver getInst] findITerm A] getNet]
  foreach part [lrange $parts 1 end] {
    lassign [pin_span $part] dx dy x y
    set name "clkbuf_leaf_copy_$clones"
    set copy [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set copy_net [odb::dbNet_create $block "clknet_leaf_copy_$clones"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $copy_net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr clones
  }
}
detailed_placement
estimate_parasitics -placement

# Tap wires
# A group root stands beside its gate or among its registers, up to 150 um
# from its tap on the register fork, and that wire alone gave the roots up
# to 80 ps. Each such wire gets repeaters at most CLOCK_WIRE_SPACING um
# apart, and the group's delays later go in behind the last of them.
set repeaters 0
foreach group $::clock_groups {
  lassign $group name tap load_name load_pin
  lassign [instance_centre [$block findInst $tap]] x0 y0
  lassign [instance_centre [$block findInst $load_name]] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / [dbu $::env(CLOCK_WIRE_SPACING)])) - 1}]
  set load [get_pins $load_name/$load_pin]
  for {set index $count} {$index >= 1} {incr index -1} {
    set along [expr {double($length) * $index / ($count + 1)}]
    set across [expr {abs($x1 - $x0)}]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across)}]
    }
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $load -location [list [microns $x] [microns $y]] \
      -buffer_name clkbuf_wire_$name -net_name clknet_wire_$name
    set iterm [sta::sta_to_db_pin $load]
    [$iterm getNet] setSigType CLOCK
    set load [get_pins [[[[$iterm getNet] getFirstOutput] getInst] getName]/A]
    incr repeaters
  }
}

# Buffer loads
# Under each broadcast gate the tree builder left one buffer driving about
# 14 leaf buffers over some 120 by 70 um, a net without register pins that
# the router puts on M5 to M7, and on global-route parasitics its loads
# saw 234 ps (the global route of top-cts-6). A trunk node drove 25 taps.
# Every net of the register fork and the trees below it that drives more
# than CLOCK_LEVEL_FANOUT buffers, the trunk's own repeaters aside, gets a
# level of its own: those loads are cut by position into parts of that
# size, and each part gets a buffer at its centre.
set level_master [lindex $::env(CTS_BUF_LIST) 0]
set level_count 0
set level_nets 0
foreach net [register_tree_nets] {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![regexp {^(clkbuf_trunk_|clkload)} [$inst getName]]} {
      lappend buffers $iterm
    }
  }
  if {[llength $buffers] <= $::env(CLOCK_LEVEL_FANOUT)} continue
  incr level_nets
  foreach part [split_by_position $buffers $::env(CLOCK_LEVEL_FANOUT)] {
    lassign [pin_span $part] dx dy x y
    set pins [lmap iterm $part { get_pins [[$iterm getInst] getName]/A }]
    insert_buffer -buffer_cell $level_master -load_pins $pins -location [list [microns $x] [microns $y]] \
      -buffer_name clkbuf_level -net_name clknet_level
    [[lindex $part 0] getNet] setSigType CLOCK
    incr level_count
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 948 [format "Tree shape: %d leaf copies, %d leaf buffers moved, %d tap wire repeaters, %d level buffers on %d nets." \
  $clones $moved $repeaters $level_count $level_nets]

# group members
# Register clock pins below a group's load, through buffers and clock gates
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} { dict set clock_pins $iterm $pin }
}
proc clock_pins_below {inst} {
  upvar clock_pins clock_pins
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $clock_pins $iterm]} {
          lappend found [dict get $clock_pins $iterm]
        } elseif {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
          lappend pending [$iterm getInst]
        }
      }
    }
  }
  return $found
}

set members {}
foreach group $::clock_groups {
  lassign $group name tap load_name load_pin
  set found [clock_pins_below [[[$block findInst $load_name] findITerm $load_pin] getInst]]
  if {![llength $found]} { utl::error FLW 944 "Clock group $name reaches no register." }
  dict set members $name $found
}

# region parts of the trees cut by cts_setup.tcl
set part_roots {}
set parts {}
foreach part $::clock_regions {
  lassign $part name region root
  set found [clock_pins_below [$block findInst $root]]
  if {![llength $found]} continue
  dict lappend part_roots $name $root
  dict set parts $root $found
}

# Tap delays
# The delay goes in ahead of a load, at its tap, as a chain of buffers. The
# part that every group needs goes ahead of the register root, which all
# groups share, so that the timer's derates on it cancel on the paths
# between groups, and each group's tap adds only its own remainder. Each
# count is the one that leaves the group closest to the slices at the
# worse of the corners in CLOCK_BALANCE_CORNERS, each measured against
# half the spread of the slice's own insertion there. A step is what the
# rounds before measured, and at first the register root's own delay,
# which drives a fork and so is the largest step.
proc best_count {target mean step insertion corners} {
  set best {}
  for {set count 0} {$count <= 100} {incr count} {
    set worst 0.0
    foreach corner $corners {
      set half [expr {([dict get $insertion $corner max] - [dict get $insertion $corner min]) / 2.0}]
      set off [expr {[dict get $target $corner] - [dict get $mean $corner] - $count * [dict get $step $corner]}]
      set worst [expr {max($worst, abs($off) / $half)}]
    }
    if {![llength $best] || $worst < [lindex $best 0]} { set best [list $worst $count] }
  }
  return [lindex $best 1]
}

proc insert_delays {load tap count name} {
  global added
  lassign [[[ord::get_db_block] findInst $tap] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set number [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $load \
      -location [list [microns $x] [microns $y]] \
      -buffer_name "clkbuf_delay_${name}_$number" -net_name "clknet_delay_${name}_$number"
    dict incr added $name
  }
}

proc group_offsets {means target} {
  return [lmap mean [dict values $means] { expr {[dict get $mean slow] - [dict get $target slow]} }]
}

set balance_corners $::env(CLOCK_BALANCE_CORNERS)
set ::added {}
set steps {}
update_arrivals
set means [dict map {name pins} $members { pins_mean_arrival $pins }]
lassign $::clock_common common_name common_pin
set common_load [get_pins $common_name/$common_pin]
set common_step {}
set round 0

# shared delay
for {set pass 1} {$pass <= 2} {incr pass} {
  incr round
  set target [slice_target]
  if {$pass == 1} {
    set input [pin_arrival [get_pins $common_name/A]]
    set output [pin_arrival [get_pins $common_name/Y]]
    set step [expr {[dict get $output slow] - [dict get $input slow]}]
    set count [expr {int([tcl::mathfunc::max {*}[group_offsets $means $target]] / -$step)}]
  } else {
    set count [tcl::mathfunc::min {*}[lmap name [dict keys $means] {
      best_count $target [dict get $means $name] $common_step $insertion $balance_corners
    }]]
  }
  if {!$count} break
  insert_delays $common_load $common_name $count shared
  detailed_placement
  estimate_parasitics -placement
  update_arrivals
  set before $means
  set means [dict map {name pins} $members { pins_mean_arrival $pins }]
  set common_step [dict map {corner time} [dict get $target] {
    set sum 0.0
    foreach name [dict keys $means] {
      set sum [expr {$sum + [dict get $means $name $corner] - [dict get $before $name $corner]}]
    }
    expr {$sum / [dict size $means] / $count}
  }]
  set offsets [group_offsets $means [slice_target]]
  utl::info FLW 946 [format "Tap delays round %d: %d shared buffers, groups from %.1f to %.1f ps off the slices at SS." \
    $round $count [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Region parts
# The regions of a cut tree are grown apart and can differ by a level or
# two. Each part gets delays ahead of its root until it lies within half a
# step of the latest part of its group at SS.
for {set pass 1} {$pass <= 2} {incr pass} {
  update_arrivals
  set part_means [dict map {root pins} $parts { dict get [pins_mean_arrival $pins] slow }]
  set inserted 0
  dict for {name roots} $part_roots {
    set latest [tcl::mathfunc::max {*}[lmap root $roots { dict get $part_means $root }]]
    foreach root $roots {
      set count [expr {int(round(($latest - [dict get $part_means $root]) / [dict get $common_step slow]))}]
      if {!$count} continue
      insert_delays [get_pins $root/A] $root $count region_$name
      incr inserted $count
    }
  }
  if {!$inserted} break
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 949 "Region parts round $pass: $inserted delay buffers ahead of region roots."
  set means [dict map {name pins} $members { pins_mean_arrival $pins }]
}

# group remainders
for {set pass 1} {$pass <= 3} {incr pass} {
  incr round
  set target [slice_target]
  set counts {}
  foreach group $::clock_groups {
    lassign $group name tap load_name load_pin
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $common_step}]
    set count [best_count $target [dict get $means $name] $step $insertion $balance_corners]
    dict set counts $name $count
    set load_iterm [[$block findInst $load_name] findITerm $load_pin]
    set anchor [[[[$load_iterm getNet] getFirstOutput] getInst] getName]
    insert_delays [timing_pin $load_iterm] $anchor $count $name
  }
  set inserted [tcl::mathop::+ {*}[dict values $counts]]
  if {!$inserted} break
  detailed_placement
  estimate_parasitics -placement
  update_arrivals
  dict for {name count} $counts {
    set mean [pins_mean_arrival [dict get $members $name]]
    if {$count} {
      dict set steps $name [dict map {corner time} $mean {
        expr {($time - [dict get $means $name $corner]) / $count}
      }]
    }
    dict set means $name $mean
  }
  set offsets [group_offsets $means [slice_target]]
  utl::info FLW 946 [format "Tap delays round %d: %d group buffers, groups from %.1f to %.1f ps off the slices at SS." \
    $round $inserted [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Leaf trim
# Below a tap the tree builder balances its own leaves coarsely, and a few
# come out well ahead of the rest. As in the slice, every leaf whose
# earliest register lies more than CLOCK_SKEW_TARGET ps before the top's
# latest register at SS gets a buffer ahead of it, unless that would take
# its own latest past the top's latest, in up to three rounds, each with
# the largest step that the rounds before it measured.
proc leaf_times {} {
  update_arrivals
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [pin_arrival $pin]
    if {![llength $arrival]} continue
    set time [dict get $arrival slow]
    set net [[$iterm getNet] getName]
    if {[dict exists $leaves $net]} {
      lassign [dict get $leaves $net] low high
      dict set leaves $net [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
    } else {
      dict set leaves $net [list $time $time]
    }
  }
  return $leaves
}

set leaves [leaf_times]
set latest [tcl::mathfunc::max {*}[lmap times [dict values $leaves] { lindex $times 1 }]]
set floor [expr {$latest - $::env(CLOCK_SKEW_TARGET)}]
set trim_step [dict get $common_step slow]
set trim_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set trimmed {}
  dict for {net times} $leaves {
    lassign $times low high
    if {$low >= $floor || $high + $trim_step > $latest} continue
    set driver [[[ord::get_db_block] findNet $net] getFirstOutput]
    lassign [instance_centre [$driver getInst]] x y
    set name "clkbuf_trim_${pass}_$trim_count"
    # The loads stay on the leaf's net, and the driver takes a new one.
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [get_nets $net] \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    dict set trimmed $net $low
    incr trim_count
  }
  if {![dict size $trimmed]} break
  detailed_placement
  estimate_parasitics -placement
  set leaves [leaf_times]
  dict for {net low} $trimmed {
    set trim_step [expr {max($trim_step, [lindex [dict get $leaves $net] 0] - $low)}]
  }
  set tree [clock_tree_figures]
  utl::info FLW 947 [format "Leaf trim round %d: %d buffers, step up to %.1f ps, skew %.1f ps at SS, %.1f ps at FF." \
    $pass [dict size $trimmed] $trim_step [dict get $tree slow skew] [dict get $tree fast skew]]
}

# tap report
update_arrivals
set target [slice_target]
set out [open $::env(REPORTS_DIR)/4_clock_taps.txt w]
puts $out [format "%-56s %9s %6s %9s %9s %9s %9s %9s" \
  group registers delays off_slow low_slow high_slow off_fast skew_fast]
foreach group $::clock_groups {
  set name [lindex $group 0]
  set times {}
  foreach pin [dict get $members $name] {
    dict for {corner time} [pin_arrival $pin] { dict lappend times $corner [expr {$time - [dict get $target $corner]}] }
  }
  set slow [dict get $times slow]
  set fast [dict get $times fast]
  puts $out [format "%-56s %9d %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $name [llength $slow] \
    [expr {[dict exists $::added $name] ? [dict get $::added $name] : 0}] \
    [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] \
    [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]]
}
puts $out [format "shared delay: %d buffers" [expr {[dict exists $::added shared] ? [dict get $::added shared] : 0}]]
dict for {corner path} $insertion {
  puts $out [format "slice insertion %s: %.1f to %.1f ps, target %.1f ps" $corner \
    [dict get $path min] [dict get $path max] [dict get $target $corner]]
}
close $out
