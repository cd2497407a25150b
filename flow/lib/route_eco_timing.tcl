# Timing procs shared by the route ECO's repair and report sessions
source $::env(FLOW_LIB)/timing_summary.tcl
source $::env(FLOW_LIB)/grt_passes.tcl
source $::env(FLOW_LIB)/route_eco_record.tcl

# One read for each corner, as in final_timing.tcl
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  check_annotation $spef
}

# Drivers without a load (unused outputs, the tree's dummy loads) have no
# wire and so no parasitics. Any other unannotated driver stops the stage.
proc check_annotation {spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    utl::error FLW 976 "Route ECO: unreadable annotation report for $spef."
  }
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $driver]} {
      # An unconnected output gives the net NULL.
      set net [get_nets -quiet -of_objects $driver]
    } else {
      # A port's net has the port's name, and get_nets takes no port.
      set driver [get_ports -quiet $name]
      if {![llength $driver]} {
        utl::error FLW 976 "Route ECO: unannotated driver $name is neither a pin nor a port."
      }
      set net [get_nets -quiet [get_full_name $driver]]
    }
    if {$net in {{} NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing] || $partial > 0} {
    utl::error FLW 976 [format "Route ECO: %d drivers with loads and %d partly annotated drivers lack parasitics in %s (%s)." \
      [llength $missing] $partial $spef [lrange $missing 0 4]]
  }
}

# The loop registers are found once the design is loaded.
set loop_registers {}
proc read_loop_registers {} {
  if {[info exists ::env(LOOP_REGISTERS)]} {
    set ::loop_registers [loop_register_cells $::env(LOOP_REGISTERS)]
  }
}

proc eco_figures {} {
  set figures [routed_figures]
  if {[llength $::loop_registers]} {
    dict set figures loop_setup_slow_ps [format %.1f [loop_slack $::loop_registers]]
  }
  return $figures
}

# What fails: setup at SS in func mode, hold at either corner in either
# mode, slew and capacitance
proc failing_parts {figures} {
  set parts {}
  if {[dict get $figures slew_violations] + [dict get $figures capacitance_violations] > 0} {
    lappend parts design
  }
  if {[dict get $figures setup_wns_slow_ps] < 0} {
    lappend parts setup
  }
  dict for {key value} $figures {
    if {[regexp {^(shift_)?hold_wns_} $key] && $value < 0} {
      lappend parts hold
      break
    }
  }
  return $parts
}

proc write_eco_report {file before after counts} {
  set out [open $file w]
  puts $out [format "%-28s %12s %12s" figure before after]
  dict for {key value} $before {
    puts $out [format "%-28s %12s %12s" $key $value [expr {[dict exists $after $key] ? [dict get $after $key] : "-"}]]
  }
  dict for {key value} $counts {
    puts $out [format "%-28s %12s" $key $value]
  }
  close $out

  functional_mode on
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $file
  functional_mode off
}
