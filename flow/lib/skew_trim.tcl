# Late clock groups moved to earlier taps on global-route parasitics
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/clock_report.tcl
source $::env(FLOW_LIB)/sram_retap.tcl

# A group is the registers behind one clock gate, or behind one leaf
# buffer where no gate lies within four buffers above them.
proc trim_point {net} {
  set current $net
  for {set level 0} {$level < 4} {incr level} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [list gate $inst] }
    if {![string match BUF* $master]} break
    set current [[$inst findITerm A] getNet]
  }
  return [list leaf $net]
}

# The timer's pin for a database pin, found through its net, since the two
# escape bus indices in instance names differently.
proc sta_pin {iterm} {
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} { return $pin }
  }
  error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SRAM clock pins are left out, since they are clocked ahead of their
# registers on purpose. Each group holds its earliest and latest register
# at SS and at FF.
proc clock_groups {} {
  update_arrivals
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [pin_arrival $pin]
    if {![llength $arrival]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set point [trim_point $net]
    set slow [dict get $arrival slow]
    set fast [dict get $arrival fast]
    if {[dict exists $groups $point]} {
      lassign [dict get $groups $point] slow_low slow_high fast_low fast_high
      dict set groups $point [list [expr {min($slow_low, $slow)}] [expr {max($slow_high, $slow)}] \
        [expr {min($fast_low, $fast)}] [expr {max($fast_high, $fast)}]]
    } else {
      dict set groups $point [list $slow $slow $fast $fast]
    }
  }
  return $groups
}

proc move_pin {point} {
  lassign $point kind object
  if {$kind eq "gate"} { return [$object findITerm CLK] }
  set driver [[$object getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} { return NULL }
  return [$driver findITerm A]
}

# The database edits leave nets marked for new parasitics, which only the
# placement estimate clears, and the repair after them would stop with
# EST-0104. So the placement estimate runs once before the routed one.
proc reconnect_pins {moves} {
  global_route -start_incremental
  foreach {pin net} $moves {
    $pin disconnect
    $pin connect $net
  }
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# On the first global route of slice-cts-10 the registers spread 63.6 ps at
# SS against 62.0 ps on placement parasitics, with the latest groups behind
# write buffer 3's entry gates (492 to 495 ps against a 431 ps minimum).
# Delaying the early groups instead needed buffers whose legalization and
# incremental route moved the late side as well: 88 buffers took the
# spread from 63.6 to 82.3 ps (slice-grt-14), one buffer in slice-grt-13
# stepped its group by 85.5 ps. Each group whose latest register lies more
# than the target after the earliest register at SS therefore moves its
# gate's clock pin, or its leaf buffer's input, to an ungated tree net that
# brings it near the mean. The arrival after the move is estimated from
# the candidate driver's own arrival and the tap wire, as for the SRAM
# taps. A candidate must arrive earlier than the present tap, so that a
# group never hangs below itself, and takes one group a round, so that the
# added load stays small. A round that leaves the spread wider at either
# corner is undone, and the moves stop there.
proc retap_late_groups {target rounds} {
  set boxes [macro_boxes]
  set reach 80000
  set tree_nets [ungated_tree_nets]
  set moved 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set before [clock_tree_figures]
    set slow_min [dict get $before slow min]
    set fast_min [dict get $before fast min]
    set fast_max [dict get $before fast max]
    set cut [expr {$slow_min + $target}]
    set mean [dict get $before slow mean]

    set taps {}
    foreach candidate $tree_nets {
      lassign $candidate net driver location
      set arrival [pin_arrival $driver]
      if {![llength $arrival]} continue
      lappend taps [list $net [dict get $arrival slow] [dict get $arrival fast] {*}$location]
    }

    set moves {}
    set undo {}
    set taken {}
    dict for {point times} [clock_groups] {
      lassign $times slow_low slow_high fast_low fast_high
      if {$slow_high <= $cut} continue
      set pin [move_pin $point]
      if {$pin eq "NULL"} continue
      set present [[$pin getNet] getFirstOutput]
      if {$present eq "NULL"} continue
      set present_arrival [pin_arrival [sta_pin $present]]
      set pin_arrival [pin_arrival [sta_pin $pin]]
      if {![llength $present_arrival] || ![llength $pin_arrival]} continue
      set present_arrival [dict get $present_arrival slow]
      lassign [instance_centre [$pin getInst]] x y
      set aim [expr {$mean + ($slow_high - $slow_low) / 2.0}]

      set best {}
      foreach tap $taps {
        lassign $tap net slow_arrival fast_arrival cx cy
        if {$slow_arrival >= $present_arrival || [dict exists $taken $net]} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance > $reach} continue
        set wire [sram_tap_wire $distance]
        set slow_shift [expr {$slow_arrival + $wire - [dict get $pin_arrival slow]}]
        set fast_shift [expr {$fast_arrival + $wire - [dict get $pin_arrival fast]}]
        if {$slow_high + $slow_shift > $cut - 10.0 || $slow_low + $slow_shift < $slow_min + 5.0} continue
        if {$fast_high + $fast_shift > $fast_max || $fast_low + $fast_shift < $fast_min + 3.0} continue
        if {![route_clear $cx $cy $x $y $boxes]} continue
        set miss [expr {abs($slow_high + $slow_shift - $aim)}]
        if {![llength $best] || $miss < [lindex $best 0]} {
          set best [list $miss $net [expr {$slow_high + $slow_shift}]]
        }
      }
      if {![llength $best]} continue
      lassign $best miss net estimate
      dict set taken $net 1
      lappend moves $pin $net
      lappend undo $pin [$pin getNet]
      utl::info FLW 958 [format "Late group %s: %.1f to %.1f ps at SS, moved to %s (estimated latest %.1f ps)." \
        [[$pin getInst] getName] $slow_low $slow_high [$net getName] $estimate]
    }
    if {![llength $moves]} break

    reconnect_pins $moves
    set after [clock_tree_figures]
    set count [expr {[llength $moves] / 2}]
    if {[dict get $after slow skew] > [dict get $before slow skew] + 0.5 || \
        [dict get $after fast skew] > [dict get $before fast skew] + 0.5} {
      reconnect_pins $undo
      utl::info FLW 959 [format "Late groups round %d: %d moves gave %.1f / %.1f ps at SS / FF against %.1f / %.1f, undone." \
        $round $count [dict get $after slow skew] [dict get $after fast skew] \
        [dict get $before slow skew] [dict get $before fast skew]]
      break
    }
    incr moved $count
    utl::info FLW 959 [format "Late groups round %d: %d moved, skew %.1f ps at SS, %.1f ps at FF." \
      $round $count [dict get $after slow skew] [dict get $after fast skew]]
  }
  return $moved
}
