# Top scan chains, four over the top's own flops; the slices' chains pass through their own ports
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl
unset_dont_touch [get_nets {scan_en test_mode}]

# The library's chains run in strips from west to east, which ended chain 3
# at the east edge, 680 um from its port. Here every chain is a loop from
# the corner of the scan ports instead. The eight flops nearest the ports
# start and end the chains. The others are cut into four fans around the
# ports by their angle, and in each fan the chain runs out through one half
# and back through the other, in rings of one band around the ports.
set block [ord::get_db_block]
set band [dbu 2.16]
set chains 4

set port_x 0.0
set port_y 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2.0 / (2 * $chains)}]
    set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 2.0 / (2 * $chains)}]
  }
}

set entries {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [instance_centre $inst] x y
  set dx [expr {$x - $port_x}]
  set dy [expr {$y - $port_y}]
  lappend entries [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
}
set total [llength $entries]

# chain ends, never a synchronizer's first stage at the scan_out side
set starts {}
set ends {}
set rest {}
foreach entry [lsort -real -index 2 $entries] {
  set inst [lindex $entry 0]
  if {[llength $starts] < $chains} {
    lappend starts $inst
  } elseif {[llength $ends] < $chains && ![regexp {^u_reset_synchronizer[./]first_stage} [plain_name $inst]]} {
    lappend ends $inst
  } else {
    lappend rest $entry
  }
}
set entries [lsort -real -index 1 $rest]
set fan_total [llength $entries]

# One half of a fan in rings around the ports, outwards or inwards
proc ring_order {entries band direction} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst angle radius
    lappend keyed [list $inst [expr {$angle * $radius}] [expr {$radius}]]
  }
  return [scan_snake $keyed $band $direction]
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set fan [lrange $entries [expr {$chain * $fan_total / $chains}] [expr {($chain + 1) * $fan_total / $chains - 1}]]
  set half [expr {[llength $fan] / 2}]
  set order [concat [lindex $starts $chain] \
    [ring_order [lrange $fan 0 [expr {$half - 1}]] $band up] \
    [ring_order [lrange $fan $half end] $band down] \
    [lindex $ends $chain]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [net_of [$inst findITerm QN] "scan_[$inst getName]"]
  }

  # The RTL ties scan_out low until the chains exist.
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port_out getNet]
  if {$tied ne "NULL"} {
    $port_out disconnect
    if {[$tied getBTerms] eq ""} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
  }
  $port_out connect $previous
  lassign [instance_centre [lindex $order 0]] first_x first_y
  lassign [instance_centre [lindex $order end]] last_x last_y
  lappend lengths [format "%d (ends %.0f and %.0f um from the ports)" [llength $order] \
    [microns [expr {hypot($first_x - $port_x, $first_y - $port_y)}]] \
    [microns [expr {hypot($last_x - $port_x, $last_y - $port_y)}]]]
}
utl::info FLW 909 "Scan: $total flops in $chains chains of [join $lengths {, }]."
