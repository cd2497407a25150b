# Setup at the slow corner and hold at both, by mode, with the hold buffers in
source $::env(FLOW_LIB)/report.tcl

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr count }
  }
  return $count
}

# The flow's SDC leaves scan_en and test_mode free. Functional figures hold
# both at 0, and shift holds scan_en at 1 on the functional clock, which
# gives the same hold checks as the shift mode's 10 ns.
proc timing_figures {} {
  functional_mode on
  set figures [dict create \
    setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]] \
    setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max -corner slow]] \
    setup_failing [sta::endpoint_violation_count max] \
    hold_wns_fast_ps [format %.1f [sta::worst_slack -min -corner fast]] \
    hold_wns_slow_ps [format %.1f [sta::worst_slack -min -corner slow]] \
    hold_failing [sta::endpoint_violation_count min]]
  functional_mode off

  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} {
    set_case_analysis 1 $scan_enable
    dict set figures shift_hold_wns_fast_ps [format %.1f [sta::worst_slack -min -corner fast]]
    dict set figures shift_hold_wns_slow_ps [format %.1f [sta::worst_slack -min -corner slow]]
    unset_case_analysis $scan_enable
  }
  dict set figures hold_buffers [hold_buffer_count]
  return $figures
}

# Registers whose names, without escapes, match a pattern
proc loop_register_cells {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [string map {\\ {}} [get_full_name $cell]]]} { lappend cells $cell }
  }
  if {![llength $cells]} {
    error "no register matches $pattern"
  }
  return $cells
}

# Worst setup slack at SS on the paths among a set of registers, in func mode
proc loop_slack {cells} {
  functional_mode on
  set paths [find_timing_paths -path_delay max -corner slow -from $cells -to $cells -group_path_count 1]
  set slack [get_property [lindex $paths 0] slack]
  functional_mode off
  return $slack
}

proc report_timing_summary {file} {
  set out [open $file w]
  dict for {key value} [timing_figures] {
    puts $out [format "%-24s %s" $key $value]
    utl::info FLW 927 [format "%-24s %s" $key $value]
  }
  close $out

  functional_mode on
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end >> $file
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $file
  report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $file
  functional_mode off
}
