# After the detailed route: timing on extracted parasitics, and one round of repair where it fails
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/timing_summary.tcl
source $::env(FLOW_LIB)/grt_passes.tcl

# inputs
# The routed database is extracted in a session of its own
# (extract_routed.tcl) before this one. After extract_parasitics in the same
# session, the detailed router broke 34 nets that no edit had touched on
# gcd (DRT-0206), so this session extracts only once its database is
# written.
set spef_before $::env(RESULTS_DIR)/5_eco_before.spef
foreach variable {CORNERS RCX_RULES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 975 "Route ECO: $variable is not set."
  }
}
foreach file [list $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_route.sdc $spef_before $::env(RCX_RULES)] {
  if {![file isfile $file] || [file size $file] == 0} {
    utl::error FLW 975 "Route ECO: $file is missing or empty."
  }
}
if {[file mtime $spef_before] < [file mtime $::env(RESULTS_DIR)/5_2_route.odb]} {
  utl::error FLW 975 "Route ECO: $spef_before is older than 5_2_route.odb."
}

# The router's own database has no fillers yet. The SDC is the one that the
# final stage reads, with the port budgets as global route left them, so
# that both stages judge the same constraints.
load_design 5_2_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

set loop_registers {}
if {[info exists ::env(LOOP_REGISTERS)]} {
  set loop_registers [loop_register_cells $::env(LOOP_REGISTERS)]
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

read_parasitics $spef_before
set before [eco_figures]
dict for {key value} $before {
  utl::info FLW 977 [format "Before the route ECO: %-24s %s" $key $value]
}
set parts [failing_parts $before]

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

set report $::env(REPORTS_DIR)/5_eco_timing.txt
file delete $report

# Nothing fails: the route stage's own database with fillers stands, since
# 5_route.odb may still hold an earlier ECO's result.
if {![llength $parts]} {
  set filled $::env(RESULTS_DIR)/5_3_fillcell.odb
  if {![file isfile $filled]} {
    utl::error FLW 975 "Route ECO: no $filled."
  }
  file copy -force $filled $::env(RESULTS_DIR)/5_route.odb
  write_eco_report $report $before $before [dict create cells_added 0 cells_resized 0 cells_moved 0 cells_removed 0 nets_rerouted 0]
  utl::info FLW 982 "Route ECO: setup, hold, slew and capacitance met on extracted parasitics; 5_route.odb is the route stage's."
  utl::info FLW 984 "Route ECO done: no repair."
  exit
}
utl::info FLW 978 "Route ECO: repairing [join $parts {, }]."

# Cells as routed, and the pins of each net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set cells_before [cell_states $block]
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# repair
# Once every net has wires, repair_timing takes the changed nets' parasitics
# from the incremental global route, and that fails with RSZ-0074 where a
# pin spans two gcells (an FAx1 CON pin on gcd). The repair therefore runs
# with design_is_routed answering 0, so that the changed nets are estimated
# from placement and every other net keeps its extracted parasitics. On gcd
# the placement estimate read 13 ps worse than extraction at SS, and the
# global-route one 60 ps worse.
est::set_parasitics_src placement
rename ::design_is_routed ::routed_check
proc ::design_is_routed {args} { return 0 }

if {[info exists ::env(ECO_DONT_TOUCH)]} {
  set kept [get_cells -quiet $::env(ECO_DONT_TOUCH)]
  if {[llength $kept]} { set_dont_touch $kept }
}
# The loop's paths are held to the period less LOOP_MARGIN while the
# repair runs, as at global route, so that the repair leaves the margin
# that the A1 length rule needs. The exception goes again before routing.
if {[llength $loop_registers]} {
  set loop_limit [expr {[get_property [get_clocks clk] period] - $::env(LOOP_MARGIN)}]
  set_max_delay -from $loop_registers -to $loop_registers $loop_limit
}

if {"design" in $parts} {
  repair_design_helper
}

# Setup repair keeps every buffer. Taking one out merges two nets, and the
# incremental global route, which holds the routed nets only as guides,
# then stops with GRT-0703 (gcd).
set ::env(SKIP_BUFFER_REMOVAL) 1
if {[info exists ::env(ECO_SETUP_MOVES)]} {
  set ::env(SETUP_MOVE_SEQUENCE) $::env(ECO_SETUP_MOVES)
}
set setup_limit [expr {[info exists ::env(ECO_SETUP_ITERATIONS)] ? $::env(ECO_SETUP_ITERATIONS) : 500}]
functional_mode on
repair_setup_bounded $::env(REPORTS_DIR)/5_eco_repair_stalled.txt $setup_limit
functional_mode off

# The kept cells are free again for the hold repair, which stops with
# RSZ-3009 on a driver whose loads are all dont_touch (top-grt-9).
if {[info exists kept] && [llength $kept]} {
  unset_dont_touch $kept
}

# Hold goes last, and also where setup repair left a new miss. The top
# repairs each mode on its own with the delay cells freed; the slice
# repairs once with the test ports free, which covers both modes.
proc hold_worst {} {
  set worst [sta::worst_slack -min]
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} {
    set_case_analysis 1 $scan_enable
    set worst [expr {min($worst, [sta::worst_slack -min])}]
    unset_case_analysis $scan_enable
  }
  functional_mode on
  set worst [expr {min($worst, [sta::worst_slack -min])}]
  functional_mode off
  return $worst
}
if {"hold" in $parts || [hold_worst] < 0} {
  if {[info exists ::env(HOLD_REPAIR_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
  }
  set modes [expr {[info exists ::env(HOLD_REPAIR_MODES)] ? $::env(HOLD_REPAIR_MODES) : "free"}]
  foreach mode $modes {
    switch $mode {
      func { functional_mode on }
      shift { set_case_analysis 1 [get_ports scan_en] }
      free {}
      default { utl::error FLW 975 "Route ECO: unknown hold repair mode $mode." }
    }
    repair_timing_helper -hold
    switch $mode {
      func { functional_mode off }
      shift { unset_case_analysis [get_ports scan_en] }
    }
  }
  if {[info exists ::env(HOLD_REPAIR_CELLS)]} {
    set_dont_use [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
  }
}

if {[llength $loop_registers]} {
  unset_path_exceptions -from $loop_registers -to $loop_registers
}
rename ::design_is_routed {}
rename ::routed_check ::design_is_routed

# legalization of the new and resized cells
# Every cell that the repair left as it was is locked, so that the
# legalizer moves only the new and resized ones and the routes of the
# rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set unchanged $locked
# Where the new cells find no room between locked ones, they are legalized
# once more with only the clock tree's cells and registers locked, and the
# nets of the cells that move are routed again.
if {!$legal} {
  utl::warn FLW 978 "Route ECO: legalization around the locked cells failed ($message); legalizing again with only the clock's cells locked."
  set locked {}
  foreach inst $unchanged {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]])} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        break
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# edits
set cells_after [cell_states $block]
set added 0
set resized 0
set moved 0
set changed [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    dict set changed $name 1
  } elseif {[dict get $cells_before $name] ne $state} {
    if {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
      incr resized
    } else {
      incr moved
    }
    dict set changed $name 1
  }
}
set removed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} { incr removed }
}

# Wires of the nets whose pins changed or moved go, so that the router
# connects them again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {!$touched} continue
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 978 "Route ECO: $added cells added, $resized resized, $moved moved, $removed removed, $rerouted nets to route again."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route, with the route stage's settings
set route_options {}
append_env_var route_options dbProcessNode -db_process_node 1
append_env_var route_options OR_SEED -or_seed 1
append_env_var route_options OR_K -or_k 1
append_env_var route_options VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_options VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_options DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_options REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_options DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_options [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $route_options -verbose 1 -drc_report_iter_step 5]}]
lappend route_options -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt

# The router's messages are kept for its violation count, and for the pins
# named by DRT-1231.
proc route_logged {options} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$options} message]
  set text [utl::teeStringEnd]
  return [list $failed $message $text]
}

# Nets of the pins that the router names in DRT-1231 messages
proc nets_without_access {block text} {
  set nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set term [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
      continue
    }
    set bterm [$block findBTerm $term]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 979 "Route ECO: the router named pin $pin, which has no net here."
    }
    lappend nets [$bterm getNet]
  }
  return [lsort -unique $nets]
}

# On a routed block the router can stop with DRT-1231 (a pin without an
# access point) on nets that the ECO never touched. Their wires go too, and
# it runs once more.
set start [clock seconds]
lassign [route_logged $route_options] failed message text
if {$failed} {
  set nets [nets_without_access $block $text]
  if {![llength $nets]} {
    utl::error FLW 979 "Route ECO: detailed route failed: $message"
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::warn FLW 979 "Route ECO: DRT-1231 on [llength $nets] nets ([lrange [lmap net $nets {$net getName}] 0 4]), routed once more without their wires."
  lassign [route_logged $route_options] failed message text
  if {$failed} {
    utl::error FLW 979 "Route ECO: detailed route failed again: $message"
  }
}

# antennas, as in the route stage
if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_rounds 1
  if {[repair_antennas]} {
    lassign [route_logged $route_options] failed message text
  }
  while {!$failed && [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    lassign [route_logged $route_options] failed message text
    incr antenna_rounds
  }
  if {$failed} {
    utl::error FLW 979 "Route ECO: detailed route after antenna repair failed: $message"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

set counts [regexp -all -inline {Number of violations = (\d+)} $text]
if {![llength $counts]} {
  utl::error FLW 980 "Route ECO: no violation count in the router's messages."
}
set violations [lindex $counts end]
if {![design_is_routed]} {
  utl::error FLW 980 "Route ECO: nets are left unrouted."
}
utl::info FLW 980 [format "Route ECO: detailed route took %d s and left %d violations." \
  [expr {[clock seconds] - $start}] $violations]

# fill, as in the route stage
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb

# extraction as in the final report
set spef_after $::env(RESULTS_DIR)/5_eco_after.spef
file delete $spef_after
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  utl::error FLW 976 "Route ECO: extraction failed: $message"
}
write_spef $spef_after
if {![file isfile $spef_after] || [file size $spef_after] == 0} {
  utl::error FLW 976 "Route ECO: no SPEF written to $spef_after."
}
read_parasitics $spef_after

set after [eco_figures]
dict for {key value} $after {
  utl::info FLW 981 [format "After the route ECO: %-24s %s" $key $value]
}
set counts [dict create cells_added $added cells_resized $resized cells_moved $moved cells_removed $removed \
  nets_rerouted $rerouted route_violations $violations]
write_eco_report $report $before $after $counts
set left [failing_parts $after]
if {[llength $left]} {
  utl::warn FLW 983 [format "Route ECO: %s still failing after the ECO, setup %s ps (was %s), hold %s ps at FF (was %s); see %s." \
    [join $left {, }] [dict get $after setup_wns_slow_ps] [dict get $before setup_wns_slow_ps] \
    [dict get $after hold_wns_fast_ps] [dict get $before hold_wns_fast_ps] $report]
}
utl::info FLW 984 "Route ECO done: $added cells added, $resized resized, $violations route violations."
