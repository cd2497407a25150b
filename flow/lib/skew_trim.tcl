# Skew trim by buffers ahead of early leaves
# Every leaf whose earliest register lies more than the target before the
# latest register at SS gets a buffer ahead of it, unless that would push
# its own latest register past the latest. Behind a clock gate the buffer
# goes ahead of the gate's clock pin, so that the gate and its registers
# move together and the enable keeps its time. Each round takes the largest
# step that the rounds before it measured.
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/clock_report.tcl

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

# SRAM clock pins are left out: they are clocked ahead of their registers
# on purpose, and a trim behind the tree stage would delay them
# (slice-grt-13).
proc trim_groups {} {
  update_arrivals
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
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

# On global-route parasitics each round legalizes its buffers and routes
# their nets before it measures.
proc trim_skew {target master prefix rounds routed} {
  set inserted_names {}
  set step_estimate 30.0
  set groups [trim_groups]
  set latest [tcl::mathfunc::max {*}[lmap value [dict values $groups] { lindex $value 1 }]]
  set floor [expr {$latest - $target}]
  set measured_steps {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted {}
    if {$routed} { global_route -start_incremental }
    dict for {point times} $groups {
      lassign $times low high
      if {$low >= $floor || $high + $step_estimate > $latest} continue
      lassign $point kind object
      set name "${prefix}_${round}_[llength $inserted_names]"
      if {$kind eq "gate"} {
        set clock_pin [$object findITerm CLK]
        lassign [instance_centre $object] x y
        insert_buffer -buffer_cell $master -load_pins [sta_pin $clock_pin] \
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
        insert_buffer -buffer_cell $master -net [get_nets [$object getName]] \
          -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
        set point [list leaf [$sample getNet]]
      }
      lappend inserted_names $name
      lappend inserted $point $low
    }
    if {$routed} {
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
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
    utl::info FLW 956 [format "Skew trim round %d: %d buffers, step up to %.1f ps, skew %.1f ps at SS, %.1f ps at FF." \
      $round [expr {[llength $inserted] / 2}] $step_estimate [dict get $tree slow skew] [dict get $tree fast skew]]
  }
  return $inserted_names
}
