# Placement figures: slack at the slow corner, cell count, utilization and threshold mix

# Setup is judged with both test enables held at 0, as in the functional
# mode. The flow's SDC leaves them free so that hold repair sees the shift
# paths, but shift runs at 10 ns, and scan_en alone spends about 590 ps in
# a slice's own tree before its flops.
proc functional_mode {state} {
  set enables [get_ports -quiet {scan_en test_mode}]
  if {![llength $enables]} return
  if {$state eq "on"} {
    set_case_analysis 0 $enables
  } else {
    unset_case_analysis $enables
  }
}

proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc placed_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  set scan_flops 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[is_physical_only $master]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
    set name [$master getName]
    if {[string match *_SL $name]} { incr slvt }
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
    if {[string match SDF* $name]} { incr scan_flops }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

  functional_mode on
  set setup_wns [sta::worst_slack -max -corner slow]
  set setup_tns [sta::total_negative_slack -max -corner slow]
  set setup_failing [sta::endpoint_violation_count max]
  functional_mode off
  set hold_wns [sta::worst_slack -min -corner fast]

  return [dict create \
    cells $cells \
    flops $flops \
    scan_flops $scan_flops \
    cell_area_um2 [format %.0f $cell_area] \
    core_area_um2 [format %.0f $core_area] \
    macro_area_um2 [format %.0f $macro_area] \
    utilization_pct [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
    spare_area_pct [format %.2f [expr {100.0 * $spare_area / max($cell_area, 1.0)}]] \
    setup_wns_slow_ps [format %.1f $setup_wns] \
    setup_tns_slow_ps [format %.1f $setup_tns] \
    setup_failing $setup_failing \
    hold_wns_fast_ps [format %.1f $hold_wns]]
}

proc report_placed {file} {
  set figures [placed_figures]
  set out [open $file w]
  dict for {key value} $figures {
    puts $out [format "%-20s %s" $key $value]
  }
  close $out
  dict for {key value} $figures {
    utl::info FLW 904 [format "%-20s %s" $key $value]
  }
  functional_mode on
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end >> $file
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $file
  functional_mode off
}

# Setup repair bounded by progress
# Repair runs in rounds of REPAIR_ROUND_ITERATIONS and ends once a round
# moves the worst slack by less than REPAIR_STALL_PS, or once the rounds
# reach the optional limit. slice-cts-6 held -109.6 ps for 35 minutes and
# top-cts-6 held -154.6 ps for an hour, so the worst path is written to
# REPORT instead, to be read. The caller sets the mode.
proc repair_setup_bounded {report {limit 0} {target 0}} {
  set round_iterations [expr {[info exists ::env(REPAIR_ROUND_ITERATIONS)] ? $::env(REPAIR_ROUND_ITERATIONS) : 50}]
  set stall [expr {[info exists ::env(REPAIR_STALL_PS)] ? $::env(REPAIR_STALL_PS) : 1.0}]
  set before [sta::worst_slack -max]
  set done 0
  set round 0
  while {$before < $target} {
    incr round
    repair_timing_helper -setup -max_iterations $round_iterations
    incr done $round_iterations
    set after [sta::worst_slack -max]
    set failing [sta::endpoint_violation_count max]
    utl::info FLW 950 [format "Setup repair round %d: worst slack %.1f ps (was %.1f), %d endpoints failing." \
      $round $after $before $failing]
    if {$after >= $target} break
    if {$after - $before < $stall} {
      utl::info FLW 951 [format "Setup repair ended: the worst slack moved %.1f ps in round %d; worst path in %s." \
        [expr {$after - $before}] $round $report]
      report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 > $report
      break
    }
    if {$limit > 0 && $done >= $limit} {
      utl::info FLW 952 "Setup repair ended at its limit of $limit iterations."
      break
    }
    set before $after
  }
}
