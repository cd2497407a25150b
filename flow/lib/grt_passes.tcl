# Repair at global route, in passes
# Each pass repairs and then legalizes and routes the changed nets again, so
# the timing is read once more on those routes. slice-grt-9 and
# slice-grt-10 read nothing after their one incremental route, and lost
# 68.7 and 119.2 ps on it, each time on a new class of paths (review row
# 47). Another pass runs while setup, hold, slew or capacitance still fail
# after the route and the last pass gained GRT_PASS_GAIN ps of setup or
# removed a slew or capacitance violation. The caller's PASS_PROC takes the
# pass number and its setup iteration limit, and returns the routed figures
# as a dict (timing_figures, with slew and capacitance counts added).

proc routed_figures {} {
  set figures [timing_figures]
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  return $figures
}

proc repair_in_passes {pass_proc} {
  set passes [expr {[info exists ::env(GRT_REPAIR_PASSES)] ? $::env(GRT_REPAIR_PASSES) : 3}]
  set pass_gain [expr {[info exists ::env(GRT_PASS_GAIN)] ? $::env(GRT_PASS_GAIN) : 2.0}]
  set first_limit [expr {[info exists ::env(GRT_SETUP_ITERATIONS)] ? $::env(GRT_SETUP_ITERATIONS) : 0}]
  set later_limit [expr {[info exists ::env(GRT_LATER_SETUP_ITERATIONS)] ? $::env(GRT_LATER_SETUP_ITERATIONS) : 500}]
  set target [expr {[info exists ::env(GRT_SETUP_SLACK_MARGIN)] ? $::env(GRT_SETUP_SLACK_MARGIN) : 0}]
  set last {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set figures [$pass_proc $pass [expr {$pass == 1 ? $first_limit : $later_limit}]]
    set setup [dict get $figures setup_wns_slow_ps]
    set hold [dict get $figures hold_wns_fast_ps]
    set left [expr {[dict get $figures slew_violations] + [dict get $figures capacitance_violations]}]
    utl::info FLW 954 [format "Repair pass %d at global route, after its route: setup %s ps (%s failing), hold %s ps at FF, %d slew and capacitance violations." \
      $pass $setup [dict get $figures setup_failing] $hold $left]
    if {$setup >= $target && $hold >= 0 && $left == 0} {
      utl::info FLW 955 "Repair at global route met setup, hold, slew and capacitance in pass $pass."
      return
    }
    if {[llength $last]} {
      lassign $last last_setup last_left
      if {$setup - $last_setup < $pass_gain && $left >= $last_left} {
        utl::info FLW 955 [format "Repair at global route ended after pass %d: setup moved %.1f ps and no slew or capacitance violation went." \
          $pass [expr {$setup - $last_setup}]]
        return
      }
    }
    set last [list $setup $left]
  }
  utl::info FLW 955 "Repair at global route ended at its limit of $passes passes."
}

# Tree nets above the leaves (those that drive only clock buffers and
# gates) are routed on the clock layers, MIN_CLOCK_ROUTING_LAYER and up, on
# the first global route. In slice-grt-15 the passes' incremental routes
# moved 14 of them partly onto M3, although no edit touched them: one wire
# into a leaf buffer went from 80.8 to 117.2 ps. This counts the tree nets
# with more than min_um of wire guides (longer than one gcell) below the
# clock layers and logs the worst.
proc clock_layer_misses {label {min_um 10.0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $::env(MIN_CLOCK_ROUTING_LAYER)]
  if {$layer eq "NULL"} { utl::error FLW 966 "No layer $::env(MIN_CLOCK_ROUTING_LAYER)." }
  set min_level [$layer getRoutingLevel]
  set tree_nets 0
  set misses {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set inner 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master] && ![string match INV* $master]} {
        set inner 0
        break
      }
    }
    if {!$inner || $loads == 0} continue
    incr tree_nets
    set low 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] >= $min_level} continue
      set box [$guide getBox]
      # A guide of one gcell is a pin's access or a via stack; a longer
      # one is a wire along the layer.
      set long [expr {max([$box dx], [$box dy])}]
      if {$long > 1.5 * min([$box dx], [$box dy])} { incr low $long }
    }
    set low_um [expr {double($low) / [$block getDbUnitsPerMicron]}]
    if {$low_um > $min_um} { lappend misses [list [$net getName] $low_um] }
  }
  set misses [lsort -real -decreasing -index 1 $misses]
  utl::info FLW 965 [format "Clock layers %s: %d of %d tree nets above the leaves have more than %.0f um of guides below %s." \
    $label [llength $misses] $tree_nets $min_um $::env(MIN_CLOCK_ROUTING_LAYER)]
  foreach miss [lrange $misses 0 4] {
    utl::info FLW 965 [format "  %s: %.1f um below %s" {*}$miss $::env(MIN_CLOCK_ROUTING_LAYER)]
  }
  return [llength $misses]
}
