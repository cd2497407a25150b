# After global route: the spine nets back to signal nets, repair and reports on global-route parasitics
source $::env(FLOW_LIB)/timing_summary.tcl
source $::env(FLOW_LIB)/clock_report.tcl
source $::env(FLOW_LIB)/grt_passes.tcl
source [file join [file dirname [info script]] hold_classes.tcl]

mark_nets $::spine_nets SIGNAL

# Port budgets follow the mean clock arrival, so the SDC is read again once
# the wires of the tree are known.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

dict for {key value} [timing_figures] {
  utl::info FLW 963 [format "Before repair at global route: %-24s %s" $key $value]
}
lassign [clock_pin_slews $::env(CLOCK_MAX_SLEW)] pins over worst worst_pin
utl::info FLW 961 [format "Clock pins above %s ps of slew at SS before repair: %d of %d, worst %.1f ps at %s." \
  $::env(CLOCK_MAX_SLEW) $over $pins $worst $worst_pin]

# repair
# Each pass repairs slew and capacitance, then setup with the test ports at
# 0 in rounds that end once the worst slack stalls, and hold in each mode as
# after the tree, and routes its changes. The port registers' own delay is
# placed after the tree only: here its cells would need routes of their own
# before they could be timed. The spine's nets, chosen again on the
# repaired netlist, are clock nets for each incremental route, so that
# those the repair touched stay on M5 to M7.
# The setup repair at global route took out the delay cells of three east
# pass_in_data inputs, which then missed hold by 10.5 ps at FF (top-grt-8),
# so they are dont_touch while slew and setup are repaired. They are free
# again for the hold repair, which otherwise stops with RSZ-3009 on an input
# buffer whose loads are all delay cells (top-grt-9).
set ::spine_after {}
proc top_repair_pass {pass limit} {
  set port_cells [get_cells -quiet hold_port*]
  if {[llength $port_cells]} {
    set_dont_touch $port_cells
  }
  repair_design_helper
  functional_mode on
  repair_setup_bounded $::env(REPORTS_DIR)/5_repair_stalled_$pass.txt $limit
  utl::info FLW 953 [format "Repair pass %d at global route: setup %.1f ps at the end of its repair." \
    $pass [sta::worst_slack -max]]
  functional_mode off
  if {[llength $port_cells]} {
    unset_dont_touch $port_cells
  }
  unset_dont_use [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
  set setup_margin $::env(SETUP_SLACK_MARGIN)
  if {[info exists ::env(HOLD_SETUP_MARGIN)]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(HOLD_SETUP_MARGIN)
  }
  foreach mode {func shift} {
    switch $mode {
      func { functional_mode on }
      shift { set_case_analysis 1 [get_ports scan_en] }
    }
    repair_timing_helper -hold
    switch $mode {
      func { functional_mode off }
      shift { unset_case_analysis [get_ports scan_en] }
    }
  }
  set ::env(SETUP_SLACK_MARGIN) $setup_margin
  set_dont_use [get_lib_cells $::env(HOLD_REPAIR_CELLS)]

  lassign [select_spine_nets] spine candidates
  set ::spine_after [lsort -unique [concat $::spine_after $spine]]
  global_route -start_incremental
  detailed_placement
  mark_nets $spine CLOCK
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_$pass.rpt
  mark_nets $spine SIGNAL
  utl::info FLW 964 "Placement violations after repair pass $pass at global route: [check_placement -verbose]."
  estimate_parasitics -global_routing
  return [routed_figures]
}
repair_in_passes top_repair_pass
set spine_after $::spine_after

# The passes move the tree's mean arrival, which the port budgets follow.
read_sdc $::env(FLOW_SDC)

report_clock_tree $::env(REPORTS_DIR)/5_clock_tree.txt
report_timing_summary $::env(REPORTS_DIR)/5_grt_timing.txt

# clock slew
lassign [clock_pin_slews $::env(CLOCK_MAX_SLEW)] pins over worst worst_pin
utl::info FLW 961 [format "Clock pins above %s ps of slew at SS: %d of %d, worst %.1f ps at %s." \
  $::env(CLOCK_MAX_SLEW) $over $pins $worst $worst_pin]

# spine nets by layer, with their worst setup slack and longest net
set tech [ord::get_db_tech]
set lengths {}
set spine_worst ""
set spine_longest 0.0
set spine_names [lsort -unique [concat $::spine_nets $spine_after]]
set spine_found 0
functional_mode on
foreach name $spine_names {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} continue
  incr spine_found
  set box [$net getTermBBox]
  set spine_longest [expr {max($spine_longest, [microns [expr {[$box dx] + [$box dy]}]])}]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[llength $pin]} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($spine_worst eq "" || $slack < $spine_worst)} { set spine_worst $slack }
    }
  }
  set level 0
  foreach length [grt::route_layer_lengths $net] {
    set layer [$tech findRoutingLayer $level]
    if {$length > 0 && $layer ne "NULL"} { dict incr lengths [$layer getName] $length }
    incr level
  }
}
functional_mode off

set out [open $::env(REPORTS_DIR)/5_grt_timing.txt a]
puts $out [format "clock_pins_over_%s_ps %d of %d (worst %.1f ps at %s)" $::env(CLOCK_MAX_SLEW) $over $pins $worst $worst_pin]
puts $out [format "spine_nets %d before repair, %d after, %d of both still in the netlist" \
  [llength $::spine_nets] [llength $spine_after] $spine_found]
puts $out "spine_worst_setup_slow_ps [expr {$spine_worst eq "" ? "none" : [format %.1f $spine_worst]}]"
puts $out [format "spine_longest_net_um %.1f" $spine_longest]
dict for {layer length} $lengths {
  puts $out [format "spine_wire %s %.0f um" $layer [microns $length]]
}

# Crossings between the top and the slices, with their clock paths
# The test pins are left out, so the test ports can stay free here.
set slice_inputs {}
set slice_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [regexp {^(clk|rst_n|scan_|test_mode)} $name]} continue
    set pin [get_pins -quiet [$inst getName]/[string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} continue
    if {[$iterm isInputSignal]} { lappend slice_inputs $pin } else { lappend slice_outputs $pin }
  }
}
close $out
report_hold_classes $::env(REPORTS_DIR)/5_grt_timing.txt
report_scan_modes $::env(REPORTS_DIR)/5_grt_timing.txt

set crossings $::env(REPORTS_DIR)/5_grt_crossings.txt
file delete $crossings
foreach {option pins} [list -to $slice_inputs -from $slice_outputs] {
  foreach {delay corner} {max slow min fast} {
    report_checks -path_delay $delay -corner $corner $option $pins -format full_clock_expanded \
      -fields {cap slew} -digits 1 >> $crossings
  }
}
