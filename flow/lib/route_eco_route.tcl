# Detailed route of the route ECO's edits, on the database of its repair session
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/route_eco_record.tcl

set record [read_eco_record]
if {![dict get $record repair]} {
  utl::info FLW 989 "Route ECO: no repair, so nothing to route."
  exit
}

# Only the database is read. The timer, the libraries and the parasitics
# stay out of this session, since beside them the router took the slice
# past the machine's memory (slice-eco-1).
set routed_eco $::env(RESULTS_DIR)/5_4_eco_grt.odb
if {![file isfile $routed_eco] || [file size $routed_eco] == 0} {
  utl::error FLW 986 "Route ECO: $routed_eco is missing or empty."
}
if {[file mtime $routed_eco] > [file mtime $eco_record]} {
  utl::error FLW 986 "Route ECO: $routed_eco is newer than its edit record $eco_record."
}
read_db {*}[hier_options] $routed_eco
set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 986 "Route ECO: $routed_eco holds no global route guides."
}

# Incremental routing around the edits stopped twice on the slice with
# DRT-1231 on pins of nets that the ECO never touched (slice-eco-2), so
# with ROUTE_ECO_REROUTE_ALL the signal wires go and the whole block is
# routed again from the incremental global route's guides.
if {[env_var_equals ROUTE_ECO_REROUTE_ALL 1]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 991 "Route ECO: wires of $cleared nets removed, the block is routed again from its guides."
}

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
dict set record counts route_violations $violations
write_eco_record $record
utl::info FLW 990 "Route ECO: 5_route.odb written with $violations route violations."
