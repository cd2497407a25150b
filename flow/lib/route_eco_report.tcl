# Timing after the route ECO, on the parasitics of its own database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/route_eco_timing.tcl

set record [read_eco_record]
set counts [dict get $record counts]
if {![dict exists $counts route_violations]} {
  utl::error FLW 986 "Route ECO: the edit record $eco_record has no violation count from the router's session."
}
set spef_after $::env(RESULTS_DIR)/5_eco_after.spef
set routed $::env(RESULTS_DIR)/5_route.odb
foreach file [list $routed $spef_after] {
  if {![file isfile $file] || [file size $file] == 0} {
    utl::error FLW 986 "Route ECO: $file is missing or empty."
  }
}
if {[file mtime $spef_after] < [file mtime $routed]} {
  utl::error FLW 986 "Route ECO: $spef_after is older than 5_route.odb."
}

load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_loop_registers
read_parasitics $spef_after

set before [dict get $record before]
set after [eco_figures]
dict for {key value} $after {
  utl::info FLW 981 [format "After the route ECO: %-24s %s" $key $value]
}
set report $::env(REPORTS_DIR)/5_eco_timing.txt
write_eco_report $report $before $after $counts

set left [failing_parts $after]
if {[llength $left]} {
  utl::warn FLW 983 [format "Route ECO: %s still failing after the ECO, setup %s ps (was %s), hold %s ps at FF (was %s); see %s." \
    [join $left {, }] [dict get $after setup_wns_slow_ps] [dict get $before setup_wns_slow_ps] \
    [dict get $after hold_wns_fast_ps] [dict get $before hold_wns_fast_ps] $report]
}
utl::info FLW 984 [format "Route ECO done: %d cells added, %d resized, %d route violations." \
  [dict get $counts cells_added] [dict get $counts cells_resized] [dict get $counts route_violations]]
