# Flat timing of fabric_ingress with every link_slice copy, one corner and one mode a session

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FLAT FAIL: $message"
}

proc finish {} {
  global failures
  puts "flat timing: $failures failed"
  exit [expr {$failures > 0}]
}

foreach name {CORNER MODE CHECK SDC LIBERTY TOP_NETLIST SLICE_NETLIST SLICE_INSTANCES REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
set parasitics [expr {![info exists ::env(NO_PARASITICS)] || $::env(NO_PARASITICS) ne "1"}]
set inputs [list $::env(SDC) $::env(TOP_NETLIST) $::env(SLICE_NETLIST) {*}$::env(LIBERTY)]
if {$parasitics} {
  foreach name {TOP_SPEF SLICE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
      finish
    }
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {$failures} finish

# libraries and netlists
foreach file $::env(LIBERTY) {
  if {[catch {read_liberty $file} message]} {
    fail "liberty $file not read: $message"
    finish
  }
}
if {[catch {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  sta::with_output_to_variable link_log { link_design fabric_ingress }
} message]} {
  fail "netlists not linked: $message"
  finish
}
puts -nonewline $link_log

# A cell without Liberty becomes a black box with no arcs, which hides its
# paths. Only tap, fill and decap cells may stand so.
foreach {line module} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    fail "$module has no Liberty and is a black box"
  }
}

# A copy that links to nothing would be a black box with no paths inside,
# so every copy must hold the slice's cells.
set slice_cells 0
foreach instance $::env(SLICE_INSTANCES) {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    fail "$instance is not a linked link_slice"
    continue
  }
  set cells [llength [get_cells -quiet $instance/*]]
  if {$slice_cells == 0} {
    set slice_cells $cells
  }
  if {$cells == 0 || $cells != $slice_cells} {
    fail "$instance holds $cells cells, expected $slice_cells"
  }
}
puts "linked: [llength [get_cells *]] top cells, $slice_cells cells a slice"
if {$failures} finish

# parasitics
if {$parasitics} {
  if {![read_spef $::env(TOP_SPEF)]} {
    fail "$::env(TOP_SPEF) not read"
  }
  foreach instance $::env(SLICE_INSTANCES) {
    if {![read_spef -path $instance $::env(SLICE_SPEF)]} {
      fail "$::env(SLICE_SPEF) not read for $instance"
    }
  }
  sta::with_output_to_variable annotation { report_parasitic_annotation }
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "parasitic annotation not reported"
  } elseif {$unannotated + $partial > 0} {
    fail "$unannotated drivers without parasitics and $partial with only part"
  }
} else {
  puts "note: no parasitics, clocks ideal"
}
if {$failures} finish

# constraints
# The SDC's port budgets count from the mean arrival of the tree, which it
# measures only once it is told that the tree is built.
set ::clock_tree_built $parasitics
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "$::env(SDC) not read: $message"
  finish
}
if {$parasitics} {
  set_propagated_clock [all_clocks]
}

# verdict
set side [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
set failing [sta::endpoint_violation_count $side]
set label "$::env(CORNER) $::env(MODE) $::env(CHECK)"
if {$worst > 1e20} {
  fail "$label: no timed path"
} else {
  puts [format "FLAT %s: worst %.1f ps, total %.1f ps, %d failing endpoints" $label $worst $total $failing]
  if {$worst < 0} {
    fail [format "%s misses by %.1f ps at %d endpoints" $label [expr {-$worst}] $failing]
  }
}

report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORT)
report_checks -path_delay $side -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
finish
