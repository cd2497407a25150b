# Scan chains put in order of clock arrival once the tree is built

# The shift path stops after a net: SI pins of scan flops and scan_out
# ports, with the buffers passed on the way.
proc scan_next_stops {net} {
  set stops {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend stops [list port $bterm $current] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $iterm $current]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend pending $output
        }
      }
    }
  }
  return [list $stops $buffers]
}

# One chain as built, from scan_in to scan_out: its flops in order, the net
# into the first SI, the pin that leads from the last QN towards the port,
# and the buffers passed between flops.
proc scan_trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set buffers {}
  set head {}
  while {1} {
    lassign [scan_next_stops $net] stops passed
    if {[llength $stops] != 1} {
      error "scan chain $chain forks or ends after [llength $flops] flops"
    }
    lassign [lindex $stops 0] kind stop stop_net
    if {$kind eq "port"} {
      set tail [list bterm $stop]
      set current $stop_net
      while {$current ne $net} {
        set input [[[$current getFirstOutput] getInst] findITerm A]
        set tail [list iterm $input]
        set current [$input getNet]
      }
      return [list $flops $head $tail $buffers]
    }
    if {![llength $flops]} {
      set head [$stop getNet]
    } else {
      set buffers [concat $buffers $passed]
    }
    set flop [$stop getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# Restitch every chain after the tree, leaf by leaf in falling order of
# clock arrival at FF. Each chain keeps its own flops, its ports and any
# buffers at its ends, so the chain lengths stay as they were. The chain's
# leaves (flops that share a clock net) are cut into bins of bin_ps by their
# mean arrival, latest first, each bin is a snake over the chain's strip,
# and each leaf runs latest flop first. Only a hop between two leaves of one
# bin can see a later capture clock, by about bin_ps at most.
proc scan_restitch_by_leaf {chains bin_ps} {
  set block [ord::get_db_block]
  update_arrivals
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [pin_arrival $pin]
    if {![llength $arrival]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    dict set arrivals [$iterm getInst] [dict get $arrival fast]
  }

  set removed 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [scan_trace_chain $chain] flops head tail buffers

    # leaves of this chain; a flop without an arrival goes last
    set leaves {}
    set unclocked {}
    foreach flop $flops {
      lassign [instance_centre $flop] x y
      if {![dict exists $arrivals $flop]} {
        lappend unclocked [list $flop $x $y 0]
        continue
      }
      dict lappend leaves [[$flop findITerm CLK] getNet] [list $flop $x $y [dict get $arrivals $flop]]
    }
    if {[llength $unclocked]} {
      utl::warn FLW 937 "Scan chain $chain: [llength $unclocked] flops without a clock arrival."
    }
    set means {}
    dict for {leaf members} $leaves {
      set times [lmap member $members { lindex $member 3 }]
      dict set means $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set bins {}
    dict for {leaf members} $leaves {
      lassign [mean_of_members $members] x y
      dict lappend bins [expr {int(($latest - [dict get $means $leaf]) / $bin_ps)}] [list $leaf $x $y]
    }
    set keys [lsort -integer [dict keys $bins]]

    set xs [lmap flop $flops { lindex [instance_centre $flop] 0 }]
    set ys [lmap flop $flops { lindex [instance_centre $flop] 1 }]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) \
      * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]

    # The last bin runs south, towards the scan ports.
    set order {}
    set count [llength $keys]
    set index 0
    foreach key $keys {
      set members [dict get $bins $key]
      set band [expr {max([dbu 2.16], sqrt(2.0 * $area / [llength $members]))}]
      set direction [expr {(($count - 1 - $index) % 2) ? "up" : "down"}]
      foreach leaf [scan_snake $members $band $direction] {
        foreach member [lsort -real -decreasing -index 3 [dict get $leaves $leaf]] {
          lappend order [lindex $member 0]
        }
      }
      incr index
    }
    foreach member $unclocked {
      lappend order [lindex $member 0]
    }
    if {[llength $order] != [llength $flops]} {
      error "scan chain $chain: restitch ordered [llength $order] of [llength $flops] flops"
    }

    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
    }
    set previous $head
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [net_of [$flop findITerm QN] "scan_[$flop getName]"]
    }
    lassign $tail kind pin
    $pin disconnect
    $pin connect $previous

    # buffers that drove only SI pins
    foreach inst [lreverse $buffers] {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      }
    }
    lappend lengths "[llength $order] in [dict size $leaves] leaves and [llength $keys] bins"
  }
  utl::info FLW 936 "Scan: chains restitched by clock leaf ([join $lengths {, }]), $removed shift buffers removed."
}

proc mean_of_members {members} {
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Hold on the shift hops at FF with scan_en at 1: {hops failing worst}
proc scan_hop_hold {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    lappend pins [get_pins [$inst getName]/SI]
  }
  set scan_enable [get_ports scan_en]
  set_case_analysis 1 $scan_enable
  set paths [find_timing_paths -path_delay min -to $pins -corner fast -slack_max 0 \
    -group_path_count [llength $pins] -endpoint_path_count 1]
  set worst 0.0
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  unset_case_analysis $scan_enable
  return [dict create hops [llength $pins] failing [llength $paths] worst $worst]
}

# Put the flop nearest each scan_in port at the head of its chain and the
# flop nearest each scan_out port at its tail, keeping the order of the
# rest. A restitch by clock leaf starts and ends a chain wherever its leaves
# do, which can be across the die from both ports. The hops into and out of
# the moved flops become long instead, but they are flop to flop, with the
# whole period. Flops whose names match a pattern in never_last do not end
# a chain.
proc scan_pin_chain_ends {chains {never_last {}}} {
  set block [ord::get_db_block]
  set moved {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [scan_trace_chain $chain] flops head tail
    set ends {}
    foreach side {in out} {
      set box [[lindex [[$block findBTerm "scan_${side}\[$chain\]"] getBPins] 0] getBBox]
      set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best {}
      foreach flop $flops {
        if {$flop in $ends} continue
        if {$side eq "out"} {
          set barred 0
          foreach pattern $never_last {
            if {[regexp $pattern [plain_name $flop]]} { set barred 1 }
          }
          if {$barred} continue
        }
        lassign [instance_centre $flop] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $flop] }
      }
      lappend ends [lindex $best 1]
      lappend moved [format "%d %s %.0f um" $chain $side [microns [lindex $best 0]]]
    }
    lassign $ends first last
    set order [concat [list $first] [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $flops $first] $last] [list $last]]
    if {$order eq $flops} continue

    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
    }
    set previous $head
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [net_of [$flop findITerm QN] "scan_[$flop getName]"]
    }
    lassign $tail kind pin
    $pin disconnect
    $pin connect $previous
  }
  utl::info FLW 938 "Scan chain ends from their ports: [join $moved {, }]."
}

# Output buffers on scan_out
# The stitch and the restitch end every chain on its port after the flow
# buffered the ports, so the last flop would drive its scan_out pin and wire
# itself. Each scan_out port that no buffer drives gets one of the master
# that drives most other output ports, put inside the core at the port. The
# legalization at the end of the tree stage gives it a legal site. A later
# restitch or scan_pin_chain_ends keeps it, since they end a chain on the
# pin that leads to the port.
proc scan_buffer_outputs {chains} {
  set block [ord::get_db_block]
  set masters {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]]} { dict incr masters [$master getName] }
  }
  if {![dict size $masters]} {
    error "no buffered output port to take the scan_out buffer from"
  }
  set master_name [lindex [lsort -integer -decreasing -stride 2 -index 1 $masters] 0]
  set master [[ord::get_db] findMaster $master_name]

  set core [$block getCoreArea]
  set added 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { error "no port scan_out\[$chain\]" }
    set net [$port getNet]
    if {$net eq "NULL"} { error "scan_out\[$chain\] is not connected" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "nothing drives scan_out\[$chain\]" }
    if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} continue

    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    set output [odb::dbNet_create $block "scan_out_net_$chain"]
    $port disconnect
    $port connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output

    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 911 "Scan: $added scan_out ports buffered with $master_name."
  return $added
}
