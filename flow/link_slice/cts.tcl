# Clock tree hook: SRAM clock pins on the register tree, then the budgets and repair
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/clock_report.tcl

# Clock nets get wire parasitics only once the clock is propagated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ungated register tree
# Only buffers count, so that every net below clk keeps its polarity and no
# SRAM stops with a clock gate.
set tree_nets {}
set pending [list [[ord::get_db_block] findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lappend tree_nets [list [$output getNet] [get_pins [$inst getName]/Y] [$inst getLocation]]
    lappend pending [$output getNet]
  }
}

# SRAM clock pins
# Each SRAM is clocked SRAM_CLOCK_ADVANCE ps before the mean arrival at the
# registers that drive its inputs, so that its 50 ps hold is met by skew
# and not by delay buffers. The advance is set at the fast corner, where hold
# is tightest, and comes out larger at the slow one. The pin goes on the
# tree net whose arrival, plus the wire to the pin, comes nearest that.
# The wire is first taken at 0.1 ps/um, then from the delay measured on
# the last choice, for at most three rounds.
set advance $::env(SRAM_CLOCK_ADVANCE)
set reach [dbu 60]
set registers {}
foreach pin $::sram_clock_pins {
  dict set registers [[$pin getInst] getName] [input_registers [[$pin getInst] getName]]
}

set measured {}
set closest {}
set pending $::sram_clock_pins
update_arrivals
for {set round 1} {$round <= 3 && [llength $pending]} {incr round} {
  foreach pin $pending {
    set name [[$pin getInst] getName]
    set target [expr {[dict get [pins_mean_arrival [dict get $registers $name]] fast] - $advance}]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach candidate $tree_nets {
      lassign $candidate net driver location
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance > $reach} continue
      set wire [expr {0.1 * [microns $distance]}]
      if {[dict exists $measured $name]} {
        lassign [dict get $measured $name] last_wire last_distance
        set wire [expr {$last_wire + 0.1 * [microns [expr {$distance - $last_distance}]]}]
      }
      set miss [expr {abs([dict get [pin_arrival $driver] fast] + $wire - $target)}]
      if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $net $distance] }
    }
    if {![llength $best]} { utl::error FLW 923 "No ungated clock net within reach of $name." }
    lassign $best miss net distance
    dict set chosen $name $distance
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
  }
  estimate_parasitics -placement
  update_arrivals

  set missed {}
  foreach pin $::sram_clock_pins {
    set name [[$pin getInst] getName]
    set driver [get_pins -of_objects [get_nets [[$pin getNet] getName]] -filter "direction == output"]
    set arrival [dict get [pin_arrival [get_pins $name/clk]] fast]
    dict set measured $name [list [expr {$arrival - [dict get [pin_arrival $driver] fast]}] [dict get $chosen $name]]
    set offset [expr {[dict get [pins_mean_arrival [dict get $registers $name]] fast] - $arrival}]
    set off_target [expr {abs($offset - $advance)}]
    if {![dict exists $closest $name] || $off_target < [lindex [dict get $closest $name] 0]} {
      dict set closest $name [list $off_target [$pin getNet]]
    }
    if {$off_target > 8} { lappend missed $pin }
  }
  utl::info FLW 926 "SRAM clock round $round: [llength $missed] of [llength $::sram_clock_pins] more than 8 ps off the advance."
  set pending $missed
}

# A later round can land further off than an earlier one: keep the closest.
set moved 0
foreach pin $::sram_clock_pins {
  set net [lindex [dict get $closest [[$pin getInst] getName]] 1]
  if {[$pin getNet] ne $net} {
    $pin disconnect
    $pin connect $net
    incr moved
  }
}
if {$moved} {
  estimate_parasitics -placement
}

report_sram_clocks [dict keys $registers] $::env(REPORTS_DIR)/4_sram_clocks.txt
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree.txt

source $::env(FLOW_LIB)/cts_repair.tcl
