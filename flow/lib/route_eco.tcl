# After the detailed route: timing on extracted parasitics, repair where it
# fails, and the incremental global route of the edits
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/route_eco_timing.tcl

# inputs
# The routed database is extracted in a session of its own
# (extract_routed.tcl) before this one.
set spef_before $::env(RESULTS_DIR)/5_eco_before.spef
if {![info exists ::env(CORNERS)] || $::env(CORNERS) eq ""} {
  utl::error FLW 975 "Route ECO: CORNERS is not set."
}
foreach file [list $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_route.sdc $spef_before] {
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
read_loop_registers
set block [ord::get_db_block]

read_parasitics $spef_before
set before [eco_figures]
dict for {key value} $before {
  utl::info FLW 977 [format "Before the route ECO: %-24s %s" $key $value]
}
set parts [failing_parts $before]

set routed_eco $::env(RESULTS_DIR)/5_4_eco_grt.odb
file delete $routed_eco $eco_record

# Nothing fails: the route stage's own database with fillers stands, since
# 5_route.odb may still hold an earlier ECO's result. The router's session
# then has nothing to do.
if {![llength $parts]} {
  set filled $::env(RESULTS_DIR)/5_3_fillcell.odb
  if {![file isfile $filled]} {
    utl::error FLW 975 "Route ECO: no $filled."
  }
  file copy -force $filled $::env(RESULTS_DIR)/5_route.odb
  write_eco_record [list repair 0 before $before \
    counts [dict create cells_added 0 cells_resized 0 cells_moved 0 cells_removed 0 nets_rerouted 0 route_violations 0]]
  utl::info FLW 982 "Route ECO: setup, hold, slew and capacitance met on extracted parasitics; 5_route.odb is the route stage's."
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

# Rounds as in repair_setup_bounded, except that a round which leaves the
# worst slack worse than it found it ends the repair. Its edits stay,
# because undoing them needs a copy of the database taken before every
# round, and that costs too much time on the slice. The next round would
# start from the worse result (slice-eco-1 went from -18.3 to -28.5 ps in
# its third round).
set stalled_report $::env(REPORTS_DIR)/5_eco_repair_stalled.txt
set round_iterations [expr {[info exists ::env(REPAIR_ROUND_ITERATIONS)] ? $::env(REPAIR_ROUND_ITERATIONS) : 50}]
set stall [expr {[info exists ::env(REPAIR_STALL_PS)] ? $::env(REPAIR_STALL_PS) : 1.0}]
functional_mode on
set setup_before [sta::worst_slack -max]
set setup_done 0
set round 0
while {$setup_before < 0} {
  incr round
  repair_timing_helper -setup -max_iterations $round_iterations
  incr setup_done $round_iterations
  set setup_after [sta::worst_slack -max]
  utl::info FLW 950 [format "Setup repair round %d: worst slack %.1f ps (was %.1f), %d endpoints failing." \
    $round $setup_after $setup_before [sta::endpoint_violation_count max]]
  if {$setup_after >= 0} break
  if {$setup_after < $setup_before} {
    utl::warn FLW 987 [format "Route ECO: setup repair round %d made the worst slack worse (%.1f to %.1f ps); its edits stay and no further round runs. Worst paths in %s." \
      $round $setup_before $setup_after $stalled_report]
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1 > $stalled_report
    break
  }
  if {$setup_after - $setup_before < $stall} {
    utl::info FLW 951 [format "Setup repair ended: the worst slack moved %.1f ps in round %d; worst path in %s." \
      [expr {$setup_after - $setup_before}] $round $stalled_report]
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1 > $stalled_report
    break
  }
  if {$setup_limit > 0 && $setup_done >= $setup_limit} {
    utl::info FLW 952 "Setup repair ended at its limit of $setup_limit iterations."
    break
  }
  set setup_before $setup_after
}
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

# The router runs in a session of its own, which loads only this database,
# since the timer and the parasitics beside it took the slice past the
# machine's memory (slice-eco-1). Its guides go into the database and into
# a guide file, as in the global-route stage.
write_guides $::env(RESULTS_DIR)/5_4_eco_route.guide
write_db $routed_eco
write_eco_record [list repair 1 before $before \
  counts [dict create cells_added $added cells_resized $resized cells_moved $moved cells_removed $removed nets_rerouted $rerouted]]
utl::info FLW 988 "Route ECO: $routed_eco written for the detailed route."
