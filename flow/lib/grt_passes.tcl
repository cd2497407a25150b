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
  set last {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set figures [$pass_proc $pass [expr {$pass == 1 ? $first_limit : $later_limit}]]
    set setup [dict get $figures setup_wns_slow_ps]
    set hold [dict get $figures hold_wns_fast_ps]
    set left [expr {[dict get $figures slew_violations] + [dict get $figures capacitance_violations]}]
    utl::info FLW 954 [format "Repair pass %d at global route, after its route: setup %s ps (%s failing), hold %s ps at FF, %d slew and capacitance violations." \
      $pass $setup [dict get $figures setup_failing] $hold $left]
    if {$setup >= 0 && $hold >= 0 && $left == 0} {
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
