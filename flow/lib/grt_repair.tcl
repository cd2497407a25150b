# After global route: tree and timing read on global-route parasitics, then repair
source $::env(FLOW_LIB)/timing_summary.tcl
source $::env(FLOW_LIB)/clock_report.tcl
source $::env(FLOW_LIB)/grt_passes.tcl

# Port budgets follow the mean clock arrival, so the SDC is read again once
# the wires of the tree are known.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

report_clock_tree $::env(REPORTS_DIR)/5_clock_tree.txt
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
if {[llength $srams]} {
  report_sram_clocks $srams $::env(REPORTS_DIR)/5_sram_clocks.txt
}
dict for {key value} [timing_figures] {
  utl::info FLW 940 [format "Before repair at global route: %-24s %s" $key $value]
}

# Late clock groups
# The tree stage balances on placement parasitics, and the first route
# makes some groups late. They move to earlier taps before the repair, so
# that the repair sees the clock as it stays.
if {[info exists ::env(GRT_SKEW_TARGET)]} {
  source $::env(FLOW_LIB)/skew_trim.tcl
  set moved [retap_late_groups $::env(GRT_SKEW_TARGET) 3]
  utl::info FLW 957 "Late clock groups moved at global route: $moved."
  report_clock_tree $::env(REPORTS_DIR)/5_clock_tree_retapped.txt
}

# Loop margin, as after the tree
set loop_registers {}
if {[info exists ::env(LOOP_REGISTERS)]} {
  set loop_registers [loop_register_cells $::env(LOOP_REGISTERS)]
  set loop_limit [expr {[get_property [get_clocks clk] period] - $::env(LOOP_MARGIN)}]
  utl::info FLW 941 [format "Loop of %d registers, slack %.1f ps at SS, held to %.0f ps during repair." \
    [llength $loop_registers] [loop_slack $loop_registers] $loop_limit]
  set_max_delay -from $loop_registers -to $loop_registers $loop_limit
}

# Margins for the detailed route
# Extraction of the routed slice of 143e1d1 read setup 40.8 ps worse than
# its global route (+10.0 to -30.8 ps), hold 6.6 ps worse, and 301 slew
# misses where global route had none (slice-eco-4). The passes repair to
# margins that cover this, where the level sets them.
set ::grt_setup_target 0
if {[info exists ::env(GRT_SETUP_SLACK_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
  set ::grt_setup_target $::env(GRT_SETUP_SLACK_MARGIN)
}
if {[info exists ::env(GRT_HOLD_SLACK_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
}
if {[info exists ::env(GRT_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
}

# Each pass repairs slew and capacitance, setup in func mode and hold with
# the test ports free, as after the tree, and routes its changes. During the
# passes the loop's paths are timed against their margin.
proc grt_repair_pass {pass limit} {
  repair_design_helper
  functional_mode on
  repair_setup_bounded $::env(REPORTS_DIR)/5_repair_stalled_$pass.txt $limit $::grt_setup_target
  utl::info FLW 953 [format "Repair pass %d at global route: setup %.1f ps at the end of its repair." \
    $pass [sta::worst_slack -max]]
  functional_mode off
  repair_timing_helper -hold

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_$pass.rpt
  utl::info FLW 942 "Placement violations after repair pass $pass at global route: [check_placement -verbose]."
  estimate_parasitics -global_routing
  clock_layer_misses "after repair pass $pass"
  return [routed_figures]
}
clock_layer_misses "on the first route"
repair_in_passes grt_repair_pass

# Late clock groups again, after the passes. Their incremental routes also
# reroute tree nets that no edit touched, and in slice-grt-15 the spread
# went from 54.8 ps after the first moves to 96.7 ps at the end, with 128
# registers of write buffer 3 behind one such net. The moves are checked
# at both corners as before; if they leave setup, hold, slew or
# capacitance failing, one more pass repairs them.
if {[info exists ::env(GRT_SKEW_TARGET)]} {
  set moved [retap_late_groups $::env(GRT_SKEW_TARGET) 3]
  utl::info FLW 967 "Late clock groups moved after the repair passes: $moved."
  if {$moved > 0} {
    set figures [routed_figures]
    set left [expr {[dict get $figures slew_violations] + [dict get $figures capacitance_violations]}]
    utl::info FLW 967 [format "After the late groups: setup %s ps, hold %s ps at FF, %d slew and capacitance violations." \
      [dict get $figures setup_wns_slow_ps] [dict get $figures hold_wns_fast_ps] $left]
    if {[dict get $figures setup_wns_slow_ps] < 0 || [dict get $figures hold_wns_fast_ps] < 0 || $left > 0} {
      set figures [grt_repair_pass last [expr {[info exists ::env(GRT_LATER_SETUP_ITERATIONS)] ? $::env(GRT_LATER_SETUP_ITERATIONS) : 500}]]
      utl::info FLW 954 [format "Repair pass after the late groups, after its route: setup %s ps (%s failing), hold %s ps at FF, %d slew and capacitance violations." \
        [dict get $figures setup_wns_slow_ps] [dict get $figures setup_failing] [dict get $figures hold_wns_fast_ps] \
        [expr {[dict get $figures slew_violations] + [dict get $figures capacitance_violations]}]]
    }
  }
}

if {[llength $loop_registers]} {
  unset_path_exceptions -from $loop_registers -to $loop_registers
}

# The SRAM taps come last: after their incremental routes repair_design
# stops with EST-0104 (slice-grt-8), while the reports below read them.
if {[llength $srams]} {
  source $::env(FLOW_LIB)/sram_retap.tcl
  retap_srams
  report_sram_clocks $srams $::env(REPORTS_DIR)/5_sram_clocks_retap.txt
}

report_clock_tree $::env(REPORTS_DIR)/5_clock_tree.txt
report_timing_summary $::env(REPORTS_DIR)/5_grt_timing.txt
set out [open $::env(REPORTS_DIR)/5_grt_timing.txt a]
puts $out "max_slew_violations [sta::max_slew_violation_count]"
puts $out "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $out "max_fanout_violations [sta::max_fanout_violation_count]"
puts $out "clock_tree_nets_below_clock_layers [clock_layer_misses {at the end of the stage}]"
close $out
if {[llength $loop_registers]} {
  set slack [loop_slack $loop_registers]
  utl::info FLW 943 [format "Loop slack after repair at global route: %.1f ps at SS (margin %s ps)." \
    $slack $::env(LOOP_MARGIN)]
  set out [open $::env(REPORTS_DIR)/5_grt_timing.txt a]
  puts $out [format "%-24s %.1f" loop_setup_slow_ps $slack]
  close $out
}
