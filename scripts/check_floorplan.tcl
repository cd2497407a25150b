# Floorplan and scan targets of a placed or final level (LEVEL, ODB, CONFIG, STAGE; CASE alters the design first in tests)

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FLOORPLAN FAIL: $message"
}

proc finish {} {
  global failures
  puts "floorplan check: $failures failed"
  exit [expr {$failures > 0}]
}

# targets
# The slice's lower utilization bound allows for CI's placement, which has
# no repair buffers and reads about 7 points under the placed flow's figure.
# The final band is 52% with spares, give or take 4 points.
set targets {
  link_slice {
    utilization {0.42 0.56}
    final_utilization {0.48 0.56}
    spare_pct 3.0
    aspect {1.9 2.1}
    routing {M2 M6}
    chains 4
    never_last {}
    macros {fakeram_256x128 8 fakeram7_256x32 1}
    flush_columns {fakeram_256x128 4}
    channel_min 20.0
    sides {
      south {feed_* cfg_* clk rst_n scan_* test_mode}
      north {adapter_*}
    }
  }
  fabric_ingress {
    utilization {0.02 0.70}
    spare_pct 3.0
    aspect {0.8 1.25}
    routing {M2 M7}
    chains 4
    never_last {u_reset_synchronizer[./]first_stage}
    macros {link_slice 8}
    flush_columns {}
    channel_min 0.0
    channel_max 12.0
    sides {
      west {pipe_* status_* pass_out_* test_mode clk rst_n scan_en
            {scan_*\[[0-9]\]} {scan_*\[1[01]\]} {scan_*\[2[0-7]\]}}
      east {pass_in_* {scan_*\[1[2-9]\]} {scan_*\[2[89]\]} {scan_*\[3[0-5]\]}}
      north_south {adapter_*}
    }
  }
}

foreach name {LEVEL ODB CONFIG} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
    finish
  }
}
if {![dict exists $targets $::env(LEVEL)]} {
  fail "no targets for level $::env(LEVEL)"
  finish
}
set target [dict get $targets $::env(LEVEL)]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
if {$stage ni {placed final}} {
  fail "STAGE must be placed or final, not $stage"
  finish
}
if {$stage eq "final" && [dict exists $target final_utilization]} {
  dict set target utilization [dict get $target final_utilization]
}
if {![file exists $::env(ODB)] || ![file exists $::env(CONFIG)]} {
  fail "missing input: $::env(ODB) or $::env(CONFIG)"
  finish
}

# flow settings, from the level's config.mk
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
  global unit
  return [expr {double($value) / $unit}]
}

if {[info exists ::env(CASE)]} {
  puts "Applying case $::env(CASE)"
  source $::env(CASE)
}

# routing layers
lassign [dict get $target routing] bottom top
foreach {key expected} [list MIN_ROUTING_LAYER $bottom MAX_ROUTING_LAYER $top] {
  if {![dict exists $settings $key] || [dict get $settings $key] ne $expected} {
    fail "$key must be $expected in $::env(CONFIG)"
  }
}
set top_level [[$tech findLayer $top] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName], above $top"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "supply wiring of [$net getName] on [$layer getName], above $top"
        break
      }
    }
  }
}

# outline and utilization
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
lassign [dict get $target aspect] low high
set aspect [expr {$height / $width}]
if {$aspect < $low || $aspect > $high} {
  fail [format "outline %.1f by %.1f um has aspect %.2f, outside %s to %s" $width $height $aspect $low $high]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_flops {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      if {[string match SDF* [$master getName]]} {
        lappend spare_flops $inst
      }
    }
  }
}
set core [$block getCoreArea]
set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]] - $macro_area)}]
lassign [dict get $target utilization] low high
puts [format "utilization %.3f, %d cells, %.1f%% SLVT" $utilization $cells [expr {100.0 * $slvt / max($cells, 1)}]]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.3f outside %s to %s" $utilization $low $high]
}
if {$slvt > 0.28 * $cells} {
  fail "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of $cells, above 28%"
}

# spares, in the final database only
# A spare flop must reach the clk port through buffers, inverters and
# clock gates alone, so that the metal-only stepping needs no new clock wire.
proc clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "an undriven net [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set pin A
    } elseif {[string match ICG* $master]} {
      set pin CLK
    } else {
      return "[$driver getName] ($master)"
    }
    set input [$driver findITerm $pin]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "[$driver getName] with no $pin net"
    }
    set net [$input getNet]
  }
  return "a path over 100 cells deep"
}

if {$stage eq "final"} {
  set spare_pct [expr {100.0 * $spare_area / max($cell_area, 1.0)}]
  puts [format "spares %.0f um2, %.2f%% of %.0f um2 of cells, %d spare flops" \
    $spare_area $spare_pct $cell_area [llength $spare_flops]]
  if {$spare_pct < [dict get $target spare_pct]} {
    fail [format "spare cells are %.2f%% of the cell area, below %.1f%%" $spare_pct [dict get $target spare_pct]]
  }
  if {![llength $spare_flops]} {
    fail "no spare scan flop"
  }
  set unclocked 0
  foreach name [lsort -dictionary [lmap inst $spare_flops {$inst getName}]] {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set root [expr {[$clock_pin getNet] eq "NULL" ? "nothing" : [clock_root [$clock_pin getNet]]}]
    if {$root ne "clk"} {
      incr unclocked
      if {$unclocked <= 5} {
        fail "spare flop [$inst getName] is clocked from $root, not from clk"
      }
    }
  }
  if {$unclocked > 5} {
    fail "[expr {$unclocked - 5}] more spare flops are not clocked from clk"
  }
}

# macros: count, orientation and the space their pins face
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} [dict get $target macros] {
  set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  if {$found != $count} {
    fail "$found instances of $master, expected $count"
  }
}

proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sides [dict create \
      west [expr {[$pin xMin] - [$box xMin]}] \
      east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] \
      north [expr {[$box yMax] - [$pin yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
  }
  return none
}

# free distance from a macro's side to the next macro or the die edge
proc clearance {inst side macros die} {
  set box [$inst getBBox]
  switch $side {
    west { set gap [expr {[$box xMin] - [$die xMin]}] }
    east { set gap [expr {[$die xMax] - [$box xMax]}] }
    south { set gap [expr {[$box yMin] - [$die yMin]}] }
    north { set gap [expr {[$die yMax] - [$box yMax]}] }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    set overlap_y [expr {[$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]}]
    set overlap_x [expr {[$o xMin] < [$box xMax] && [$box xMin] < [$o xMax]}]
    if {$side eq "west" && $overlap_y && [$o xMax] <= [$box xMin]} { set gap [expr {min($gap, [$box xMin] - [$o xMax])}] }
    if {$side eq "east" && $overlap_y && [$o xMin] >= [$box xMax]} { set gap [expr {min($gap, [$o xMin] - [$box xMax])}] }
    if {$side eq "south" && $overlap_x && [$o yMax] <= [$box yMin]} { set gap [expr {min($gap, [$box yMin] - [$o yMax])}] }
    if {$side eq "north" && $overlap_x && [$o yMin] >= [$box yMax]} { set gap [expr {min($gap, [$o yMin] - [$box yMax])}] }
  }
  return [um $gap]
}

set channel_min [dict get $target channel_min]
set flush {}
foreach inst $macros {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set side [pin_side $inst]
  set room [clearance $inst $side $macros $die]
  if {$room < $channel_min} {
    fail [format "%s faces its pins %s onto %.1f um, less than %.1f" [$inst getName] $side $room $channel_min]
  }
  set box [$inst getBBox]
  if {[$box xMin] - [$die xMin] < $unit / 2 || [$die xMax] - [$box xMax] < $unit / 2} {
    dict incr flush [[$inst getMaster] getName]
  }
}
dict for {master count} [dict get $target flush_columns] {
  set found [expr {[dict exists $flush $master] ? [dict get $flush $master] : 0}]
  if {$found != $count} {
    fail "$found $master flush with the west or east edge, expected $count"
  }
}

# keep-outs: rows keep the halo of the flow settings clear around every macro
foreach key {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $key]} {
    fail "$key is not set in $::env(CONFIG)"
    dict set settings $key 0
  }
}
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $unit)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $unit)}]
if {[llength $macros] && ($halo_x <= 0 || $halo_y <= 0)} {
  fail "macro halos must be positive"
}
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set m [$inst getBBox]
    if {[$r xMin] < [$m xMax] + $halo_x && [$m xMin] - $halo_x < [$r xMax] &&
        [$r yMin] < [$m yMax] + $halo_y && [$m yMin] - $halo_y < [$r yMax]} {
      fail "row [$row getName] runs into the halo of [$inst getName]"
      break
    }
  }
}

# channels between neighbouring blocks of one row
# A plain channel runs straight between two blocks of the same height that
# stand level with each other.
if {[dict exists $target channel_max]} {
  set channel_max [dict get $target channel_max]
  foreach inst $macros {
    set box [$inst getBBox]
    set nearest ""
    set neighbour ""
    foreach other $macros {
      set o [$other getBBox]
      if {$other eq $inst || [$o xMin] < [$box xMax]} continue
      if {!([$o yMin] < [$box yMax] && [$box yMin] < [$o yMax])} continue
      set gap [um [expr {[$o xMin] - [$box xMax]}]]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
        set neighbour $other
      }
    }
    if {$nearest ne "" && $nearest > $channel_max} {
      fail [format "channel east of %s is %.1f um, above %.1f" [$inst getName] $nearest $channel_max]
    }
    if {$neighbour ne ""} {
      set o [$neighbour getBBox]
      if {[$o yMin] != [$box yMin] || [$o yMax] != [$box yMax]} {
        fail [format "channel between %s and %s is not plain, their edges differ by %.2f and %.2f um" \
          [$inst getName] [$neighbour getName] [um [expr {[$o yMin] - [$box yMin]}]] [um [expr {[$o yMax] - [$box yMax]}]]]
      }
    }
  }
}

# pin sides
proc side_of {box die} {
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}
dict for {sides patterns} [dict get $target sides] {
  set allowed [split $sides _]
  foreach pattern $patterns {
    set matched 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr matched
      foreach pin [$bterm getBPins] {
        set side [side_of [$pin getBBox] $die]
        if {$side ni $allowed} {
          fail "pin [$bterm getName] on the $side edge, expected [join $allowed { or }]"
        }
      }
    }
    if {!$matched} {
      fail "no pin matches $pattern"
    }
  }
}

# scan: every flop a scan flop, chains from scan_in to scan_out through
# buffers and inverters, of equal length, with scan_en on every enable
proc through_buffers {net} {
  # the sinks of a net, looking through single-input cells
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[through_buffers [$out getNet]]
        }
      }
    } else {
      lappend sinks [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list port $bterm]
    }
  }
  return $sinks
}

# Spare flops have their scan pins tied and join no chain until they are used.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}

set enable [$block findBTerm scan_en]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
  fail "no scan_en port"
} else {
  set enabled 0
  foreach sink [through_buffers [$enable getNet]] {
    lassign $sink kind sink
    if {$kind eq "pin" && [[$sink getMTerm] getName] eq "SE"} {
      incr enabled
    }
  }
  if {$enabled != [dict size $scan_flops]} {
    fail "scan_en reaches $enabled of [dict size $scan_flops] scan enables"
  }
}

set chains [dict get $target chains]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain has no scan_in port"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    set sinks [through_buffers $net]
    set scan_inputs {}
    set ends {}
    foreach sink $sinks {
      lassign $sink kind sink
      if {$kind eq "port"} {
        if {[string match scan_out* [$sink getName]]} { lappend ends $sink }
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        lappend scan_inputs $sink
      }
    }
    if {[llength $ends] == 1 && [llength $scan_inputs] == 0} {
      if {[$ends getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$ends getName]"
      }
      break
    }
    if {[llength $scan_inputs] != 1 || [llength $ends]} {
      fail "chain $chain breaks after $length flops ([llength $scan_inputs] scan inputs, [llength $ends] ports)"
      break
    }
    set flop [$scan_inputs getInst]
    set name [$flop getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain $chain passes $name twice or through a flop of another chain"
      break
    }
    dict set scan_flops $name 1
    incr length
    set last $name
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at $name"
      break
    }
  }
  lappend lengths $length
  foreach pattern [dict get $target never_last] {
    if {$last ne "" && [regexp $pattern $last]} {
      fail "chain $chain ends on $last, a synchronizer's first stage"
    }
  }
}
set loose [dict size [dict filter $scan_flops value 0]]
if {$loose} {
  fail "$loose scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths differ by more than one"
}
puts "scan chains: [join $lengths {, }]"

finish
