# Clock tree hook: skew trim, SRAM clock pins, scan order, then the budgets and repair
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/macros.tcl
source $::env(FLOW_LIB)/clock_report.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/scan_order.tcl
source $::env(FLOW_LIB)/timing_summary.tcl

# Clock nets get wire parasitics only once the clock is propagated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set tree [clock_tree_figures]
utl::info FLW 938 [format "Tree as built: skew %.1f ps at SS, %.1f ps at FF." \
  [dict get $tree slow skew] [dict get $tree fast skew]]

# Heavy branches
# The tree builder cuts the area evenly, so a branch above a dense block of
# registers drives far more leaf buffers over a longer wire than the rest,
# and placement parasitics miss most of that wire. On the first global
# route of slice-cts-8, clknet_6_63_0_clk_regs drove 26 leaf buffers over 205 um
# and its registers ended 48 ps behind the median at SS, more than the trim
# can take back. Every branch net whose loads are all buffers and number
# more than CLOCK_BRANCH_SINKS is split by location, and each group gets a
# copy of the driver at its centre, on the same input and rule.
proc heavy_branches {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
        set loads 0
        break
      }
      incr loads
    }
    if {$loads > $limit} { lappend nets $net }
  }
  return $nets
}

set branch_limit $::env(CLOCK_BRANCH_SINKS)
set branch_copies 0
set heavy [heavy_branches $branch_limit]
foreach net $heavy {
  set driver [[$net getFirstOutput] getInst]
  set source [[$driver findITerm A] getNet]
  set entries {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [instance_centre [$iterm getInst]] x y
    lappend entries [list $iterm $x $y]
  }
  set index 0
  foreach group [split_by_location $entries $branch_limit] {
    if {$index == 0} {
      set inst $driver
    } else {
      set inst [odb::dbInst_create $block [$driver getMaster] "clkbuf_branch_$branch_copies"]
      set branch [odb::dbNet_create $block "[$net getName]_$index"]
      $branch setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} { $branch setNonDefaultRule [$net getNonDefaultRule] }
      [$inst findITerm A] connect $source
      [$inst findITerm Y] connect $branch
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $branch
      }
      incr branch_copies
    }
    place_centred $inst [mean_location $group]
    incr index
  }
}
detailed_placement
estimate_parasitics -placement
set tree [clock_tree_figures]
utl::info FLW 929 [format "%d heavy branches split with %d driver copies: skew %.1f ps at SS, %.1f ps at FF." \
  [llength $heavy] $branch_copies [dict get $tree slow skew] [dict get $tree fast skew]]

# Skew trim
# The tree builder balances the gated branches against the free ones
# coarsely. Every leaf whose earliest register lies more than
# CLOCK_SKEW_TARGET ps before the latest register of the slice at SS gets a
# buffer ahead of it, unless that would push its own latest register past
# the slice's latest. Behind a clock gate the buffer goes ahead of the
# gate's clock pin, so that the gate and its registers move together and
# the enable keeps its time. Up to four rounds, each with the largest step
# that the rounds before it measured.
proc trim_point {net} {
  set current $net
  for {set level 0} {$level < 4} {incr level} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [list gate $inst] }
    if {![string match BUF* $master]} break
    set current [[$inst findITerm A] getNet]
  }
  return [list leaf $net]
}

# The timer's pin for a database pin, found through its net, since the two
# escape bus indices in instance names differently.
proc sta_pin {iterm} {
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} { return $pin }
  }
  error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc trim_groups {} {
  update_arrivals
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set arrival [pin_arrival $pin]
    if {![llength $arrival]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set point [trim_point $net]
    set time [dict get $arrival slow]
    if {[dict exists $groups $point]} {
      lassign [dict get $groups $point] low high
      dict set groups $point [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
    } else {
      dict set groups $point [list $time $time]
    }
  }
  return $groups
}

set skew_target $::env(CLOCK_SKEW_TARGET)
set trim_master $::env(CLOCK_SKEW_BUFFER)
set trim_buffers {}
set step_estimate 30.0
set groups [trim_groups]
set latest [tcl::mathfunc::max {*}[lmap value [dict values $groups] { lindex $value 1 }]]
set floor [expr {$latest - $skew_target}]
set measured_steps {}
for {set round 1} {$round <= 4} {incr round} {
  set inserted {}
  dict for {point times} $groups {
    lassign $times low high
    if {$low >= $floor || $high + $step_estimate > $latest} continue
    lassign $point kind object
    set name "clkbuf_trim_${round}_[llength $trim_buffers]"
    if {$kind eq "gate"} {
      set clock_pin [$object findITerm CLK]
      lassign [instance_centre $object] x y
      insert_buffer -buffer_cell $trim_master -load_pins [sta_pin $clock_pin] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    } else {
      # The loads move to a new net, which then names the leaf.
      set driver [[$object getFirstOutput] getInst]
      foreach iterm [$object getITerms] {
        if {[$iterm isInputSignal]} {
          set sample $iterm
          break
        }
      }
      lassign [instance_centre $driver] x y
      insert_buffer -buffer_cell $trim_master -net [get_nets [$object getName]] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
      set point [list leaf [$sample getNet]]
    }
    lappend trim_buffers $name
    lappend inserted $point $low
  }
  estimate_parasitics -placement
  if {![llength $inserted]} break

  # measured step for the next round
  set groups [trim_groups]
  set steps {}
  foreach {point low} $inserted {
    if {[dict exists $groups $point]} { lappend steps [expr {[lindex [dict get $groups $point] 0] - $low}] }
  }
  if {[llength $steps]} {
    lappend measured_steps {*}$steps
    set step_estimate [tcl::mathfunc::max {*}$measured_steps]
  }
  set tree [clock_tree_figures]
  utl::info FLW 931 [format "Skew trim round %d: %d buffers, step up to %.1f ps, skew %.1f ps at SS, %.1f ps at FF." \
    $round [expr {[llength $inserted] / 2}] $step_estimate [dict get $tree slow skew] [dict get $tree fast skew]]
}

# ungated register tree
# Only buffers count, so that every net below clk keeps its polarity and no
# SRAM stops with a clock gate.
set tree_nets {}
set pending [list [$block findNet clk]]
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
# Each SRAM is clocked ahead of the mean arrival at the registers that drive
# its inputs, so that its 50 ps hold is met by skew and not by delay
# buffers. The advance must lie within SRAM_CLOCK_ADVANCE (lowest and
# highest, ps) at both corners. Gate delays are about 1.6 times longer at SS
# than at FF while wire delays are not, so the window is narrow: about 20 to
# 30 ps at FF against 32 to 50 at SS.
#
# The clock pin (25 fF) gets a buffer of its own beside it, so that the
# wire to a tap some way off carries only a buffer input and its delay can
# be estimated. The buffers are legalized first, together with the trim
# buffers. Each then goes on the ungated tree net whose estimated advance
# lies deepest inside the window at its worse corner. The wire is taken as
# an Elmore delay on M5 (19.3 ohm/um, 0.17 fF/um) into 1 fF, and the buffer
# as 45 ps at SS and 25 at FF, then from what the last round measured, for
# at most three rounds.
lassign $::env(SRAM_CLOCK_ADVANCE) advance_low advance_high
set corners {fast slow}
set reach [dbu 150]
set sram_buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set macro_boxes [macro_boxes]
set registers {}
set sram_buffers {}
set index 0
foreach pin $::sram_clock_pins {
  set inst [$pin getInst]
  dict set registers [$inst getName] [input_registers [$inst getName]]

  # beside the pin, 3 um off the macro's nearest edge
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [$inst getBBox]
  set gaps [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] \
    [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  set offset [dbu 3]
  switch $side {
    0 { set x [expr {[$macro xMin] - $offset}] }
    1 { set x [expr {[$macro xMax] + $offset}] }
    2 { set y [expr {[$macro yMin] - $offset}] }
    3 { set y [expr {[$macro yMax] + $offset}] }
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - [$sram_buffer_master getWidth] / 2}] \
    [expr {$y - [$sram_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set sram_buffers [$inst getName] $buffer
  incr index
}
detailed_placement

proc tap_wire {distance} {
  set length [microns $distance]
  return [expr {0.0193 * $length * (0.0858 * $length + 1.0)}]
}

proc window_margin {advances low high} {
  set margin {}
  foreach advance $advances {
    set inside [expr {min($advance - $low, $high - $advance)}]
    if {$margin eq "" || $inside < $margin} { set margin $inside }
  }
  return $margin
}

set buffer_delay {}
foreach name [dict keys $sram_buffers] {
  dict set buffer_delay $name {fast 25.0 slow 45.0}
}
set chosen {}
set closest {}
set pending [dict keys $sram_buffers]
estimate_parasitics -placement
update_arrivals
for {set round 1} {$round <= 3 && [llength $pending]} {incr round} {
  foreach name $pending {
    set buffer [dict get $sram_buffers $name]
    lassign [instance_centre $buffer] x y
    set register_mean [pins_mean_arrival [dict get $registers $name]]
    set best {}
    foreach candidate $tree_nets {
      lassign $candidate net driver location
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance > $reach} continue
      if {![route_clear {*}$location $x $y $macro_boxes]} continue
      set driver_arrival [pin_arrival $driver]
      set advances {}
      foreach corner $corners {
        lappend advances [expr {[dict get $register_mean $corner] - [dict get $driver_arrival $corner] \
          - [tap_wire $distance] - [dict get $buffer_delay $name $corner]}]
      }
      set margin [window_margin $advances $advance_low $advance_high]
      if {![llength $best] || $margin > [lindex $best 0]} { set best [list $margin $net $distance] }
    }
    if {![llength $best]} { utl::error FLW 923 "No ungated clock net within reach of $name." }
    lassign $best margin net distance
    dict set chosen $name $distance
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
  }
  estimate_parasitics -placement
  update_arrivals

  set missed {}
  dict for {name buffer} $sram_buffers {
    set arrival [pin_arrival [get_pins $name/clk]]
    set driver [get_pins -of_objects [get_nets [[[$buffer findITerm A] getNet] getName]] -filter "direction == output"]
    set driver_arrival [pin_arrival $driver]
    set register_mean [pins_mean_arrival [dict get $registers $name]]
    set advances {}
    foreach corner $corners {
      set total [expr {[dict get $arrival $corner] - [dict get $driver_arrival $corner]}]
      dict set buffer_delay $name $corner [expr {$total - [tap_wire [dict get $chosen $name]]}]
      lappend advances [expr {[dict get $register_mean $corner] - [dict get $arrival $corner]}]
    }
    set margin [window_margin $advances $advance_low $advance_high]
    if {![dict exists $closest $name] || $margin > [lindex [dict get $closest $name] 0]} {
      dict set closest $name [list $margin [[$buffer findITerm A] getNet]]
    }
    if {$margin < 4} { lappend missed $name }
  }
  utl::info FLW 926 "SRAM clock round $round: [llength $missed] of [dict size $sram_buffers] less than 4 ps inside the advance window at a corner."
  set pending $missed
}

# A later round can land further off than an earlier one: keep the best.
dict for {name buffer} $sram_buffers {
  set input [$buffer findITerm A]
  set net [lindex [dict get $closest $name] 1]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement

report_sram_clocks [dict keys $registers] $::env(REPORTS_DIR)/4_sram_clocks.txt

report_clock_tree $::env(REPORTS_DIR)/4_clock_tree.txt

# Scan order by clock leaf
# A shift hop is a bare QN to SI wire, so it fails hold wherever its capture
# flop is clocked later than its launch flop. The chains were stitched by
# location before there was a tree. Each chain now runs through its own
# flops leaf by leaf, latest arrival first, so that almost every hop goes to
# a flop clocked no later than its own.
scan_restitch_by_leaf 4 $::env(SCAN_ARRIVAL_BIN)
scan_buffer_outputs 4
estimate_parasitics -placement

set hops [scan_hop_hold]
utl::info FLW 932 [format "Scan hops after the restitch: %d of %d fail hold at FF by %.1f ps at worst (scan_en at 1)." \
  [dict get $hops failing] [dict get $hops hops] [dict get $hops worst]]

if {[info exists ::env(CTS_SNAPSHOTS)] && $::env(CTS_SNAPSHOTS)} {
  write_db $::env(RESULTS_DIR)/4_1_restitched.odb
}

source $::env(FLOW_LIB)/cts_repair.tcl
