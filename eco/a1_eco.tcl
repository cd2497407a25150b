# A1 stepping on the A0 slice database, with the A0 spare cells only

read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
set routed [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE)}]

# Synthesis kept the names of registers only. a1_nets.py matched the other
# A0 nets by simulation against the A0 RTL, and lists for every signal the
# nets that carry it (a0_net) or its inverse (a0_net_n).
source $::env(ECO_NETS)

if {$routed} {
  set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
  global_route -start_incremental
}

# registers by name
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set key [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}]
  dict set registers $key $inst
}

proc register {key} {
  global registers
  if {![dict exists $registers $key]} {
    error "a1_eco: no register $key"
  }
  return [dict get $registers $key]
}

# free spares by function, NAND2 for NAND2x1 and NAND2x2 alike
set spare_cells {}
set spares_before {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set type [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
  if {[string match TIELO* $type]} continue
  set output [expr {[string match SDFH* $type] ? "QN" : "Y"}]
  if {[[$inst findITerm $output] getNet] ne "NULL"} continue
  dict lappend spare_cells [regsub {x[0-9]+f?$} $type {}] $inst
  dict incr spares_before $type
}
set used {}
set reach {}

# The weakest drive of each function is the plain spare. A net that drives
# much of the loop asks for a stronger one (strong below).
proc drive {inst} {
  regexp {x([0-9]+)f?_ASAP7} [[$inst getMaster] getName] -> strength
  return $strength
}
set weakest {}
dict for {function cells} $spare_cells {
  dict set weakest $function [tcl::mathfunc::min {*}[lmap inst $cells {drive $inst}]]
}
set ::strong 0
set ::near ""

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of the cells that drive the given nets, where a new gate should go
proc place_of {nets} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {!$count} {
    return [list 0 0]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A strong spare counts 3 um farther for a plain net, and a plain one 15 um
# farther for a strong net, so that the strong ones are kept for the nets
# that need them without sending plain gates away from the loop.
proc take_spare {type x y} {
  global spare_cells used weakest kept_spares reach
  if {$::near ne "" && [dict exists $kept_spares $::near,$type]} {
    set best [lindex [dict get $kept_spares $::near,$type] 0]
    set others [lrange [dict get $kept_spares $::near,$type] 1 end]
    if {[llength $others]} {
      dict set kept_spares $::near,$type $others
    } else {
      dict unset kept_spares $::near,$type
    }
    lassign [centre $best] sx sy
    lappend reach [expr {abs($sx - $x) + abs($sy - $y)}]
    $best setDoNotTouch 0
    lappend used $best
    return $best
  }
  set best ""
  set best_score 0
  set best_distance 0
  if {![dict exists $spare_cells $type]} {
    error "a1_eco: no spare $type left"
  }
  foreach inst [dict get $spare_cells $type] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    set stronger [expr {[drive $inst] > [dict get $weakest $type]}]
    set score $distance
    if {$stronger && !$::strong} {
      set score [expr {$score + [ord::microns_to_dbu 3]}]
    } elseif {!$stronger && $::strong} {
      set score [expr {$score + [ord::microns_to_dbu 15]}]
    }
    if {$best eq "" || $score < $best_score} {
      set best $inst
      set best_score $score
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "a1_eco: no spare $type left"
  }
  global reach
  lappend reach $best_distance
  dict set spare_cells $type [lsearch -all -inline -not -exact [dict get $spare_cells $type] $best]
  $best setDoNotTouch 0
  lappend used $best
  return $best
}

# The tie nets of the spare groups are dont_touch, and stay so for the
# spares that remain. A tie net is routed again as well, because its A0
# wiring still lands on the pin that it gave up.
proc release {iterm} {
  global touched
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
  lappend touched $net
}

set input_pins {
  INV {A} BUF {A} NAND2 {A B} NOR2 {A B} AND2 {A B} OR2 {A B}
  XOR2 {A B} AOI22 {A1 A2 B1 B2} OAI22 {A1 A2 B1 B2}
}
set touched {}
set gate_count 0

# One spare gate on the given input nets. Returns the new output net.
proc gate {type args} {
  global block input_pins touched gate_count
  if {$::near ne ""} {
    lassign [near_point] x y
  } else {
    lassign [place_of $args] x y
  }
  set inst [take_spare $type $x $y]
  foreach pin [dict get $input_pins $type] net $args {
    set iterm [$inst findITerm $pin]
    release $iterm
    $iterm connect $net
    lappend touched $net
  }
  set output [odb::dbNet_create $block "a1_eco_[incr gate_count]"]
  [$inst findITerm Y] connect $output
  lappend touched $output
  return $output
}

# A gate is placed among the drivers of its inputs, or at ::near (a
# register or a point) where its output has the longer way to go.
proc near_point {} {
  if {[llength $::near] == 2} {
    return $::near
  }
  return [centre [register $::near]]
}

# Spares set aside beside a register for the gates in front of its D pin.
# Those gates are built last, when the spares nearest the register would
# be taken already.
set kept_spares {}
proc keep_spares {key types} {
  global spare_cells kept_spares
  lassign [centre [register $key]] x y
  foreach type $types {
    set best ""
    set best_distance 0
    foreach inst [dict get $spare_cells $type] {
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    dict set spare_cells $type [lsearch -all -inline -not -exact [dict get $spare_cells $type] $best]
    dict lappend kept_spares $key,$type $best
  }
}

# One strong spare gate, for a net with many loads or a long way to go
proc strong {type args} {
  set ::strong 1
  set out [gate $type {*}$args]
  set ::strong 0
  return $out
}

proc strong_inv {a} {
  set out [strong INV $a]
  pair $out $a
  return $out
}

# Distance to the nearest free spare of a type
proc nearest {type x y} {
  global spare_cells
  set best -1
  if {![dict exists $spare_cells $type]} {
    return 1e12
  }
  foreach inst [dict get $spare_cells $type] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return [expr {$best < 0 ? 1e12 : $best}]
}

# Each function has a few forms. The one whose farthest cell is nearest to
# the inputs is built, so that no type runs out near the loop while another
# is left over.
proc choose {nets forms} {
  if {$::near ne ""} {
    lassign [near_point] x y
  } else {
    lassign [place_of $nets] x y
  }
  set best ""
  set best_distance 0
  foreach form $forms {
    set distance 0
    foreach type $form {
      set distance [expr {max($distance, [nearest $type $x $y])}]
    }
    set distance [expr {$distance + [ord::microns_to_dbu 2] * [llength $form]}]
    if {$best eq "" || $distance < $best_distance} {
      set best $form
      set best_distance $distance
    }
  }
  return $best
}

# A net whose inverse is already built is not inverted again.
proc inv {a} {
  global inverse
  if {[info exists inverse($a)]} {
    return $inverse($a)
  }
  switch [choose [list $a] {INV NAND2 NOR2}] {
    INV { set out [gate INV $a] }
    NAND2 { set out [gate NAND2 $a $a] }
    NOR2 { set out [gate NOR2 $a $a] }
  }
  pair $out $a
  return $out
}

proc pair {a a_n} {
  global inverse
  set inverse($a) $a_n
  set inverse($a_n) $a
}

proc and2 {a b} {
  if {[choose [list $a $b] {AND2 {NAND2 INV}}] eq "AND2"} {
    return [gate AND2 $a $b]
  }
  return [inv [gate NAND2 $a $b]]
}

proc or2 {a b} {
  if {[choose [list $a $b] {OR2 {NOR2 INV}}] eq "OR2"} {
    return [gate OR2 $a $b]
  }
  return [inv [gate NOR2 $a $b]]
}

proc nor2 {a b} {
  if {[choose [list $a $b] {NOR2 {OR2 INV}}] eq "NOR2"} {
    return [gate NOR2 $a $b]
  }
  return [inv [gate OR2 $a $b]]
}

proc nand2 {a b} {
  if {[choose [list $a $b] {NAND2 {AND2 INV}}] eq "NAND2"} {
    return [gate NAND2 $a $b]
  }
  return [inv [gate AND2 $a $b]]
}

proc xor2 {a b} { return [gate XOR2 $a $b] }

# select ? a : b, from an AOI22 or an OAI22 and an inverter, a strong one
# where the output takes over an A0 net with many loads
proc mux {select select_n a b {drive inv}} {
  if {[choose [list $select $a $b] {{AOI22 INV} {OAI22 INV}}] eq "AOI22 INV"} {
    return [$drive [gate AOI22 $a $select $b $select_n]]
  }
  return [$drive [gate OAI22 $a $select_n $b $select]]
}

# A0 nets of one signal
# A net of the list whose driver reads no other net of either list is a
# root. Buffers and inverters behind a root carry the same value and follow
# any change of it, the roots have to be changed one by one.
proc signal_nets {signal polarity} {
  global block a0_net a0_net_n
  set names {}
  if {$polarity && [info exists a0_net($signal)]} {
    set names $a0_net($signal)
  }
  if {!$polarity && [info exists a0_net_n($signal)]} {
    set names $a0_net_n($signal)
  }
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc roots {signal polarity} {
  set class [concat [signal_nets $signal 1] [signal_nets $signal 0]]
  set result {}
  foreach net [signal_nets $signal $polarity] {
    set derived 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [lsearch -exact $class [$input getNet]] >= 0} {
          set derived 1
        }
      }
    }
    if {!$derived} {
      lappend result $net
    }
  }
  return $result
}

set found {}
set rebuilt {}

# Spares used by each step, for the report
proc step {name} {
  global rebuilt used
  lappend rebuilt [list $name [llength $used]]
}

# Whether the net match found a signal in either polarity
proc has {signal} {
  return [expr {[llength [signal_nets $signal 1]] + [llength [signal_nets $signal 0]] > 0}]
}

# Nets of a signal that a buffer or an inverter drives from another of its
# nets. A net matched by simulation alone can be a gate that only agreed on
# the vectors of the match (a reset term NORed with a rare one), so only
# these copies are read besides the roots.
proc copies {signal polarity} {
  set class [concat [signal_nets $signal 1] [signal_nets $signal 0]]
  set result {}
  foreach net [signal_nets $signal $polarity] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [lsearch -exact $class [$input getNet]] >= 0} {
          lappend result $net
        }
      }
    }
  }
  return $result
}

# The A0 value of a signal as a net, inverted with a spare where only the
# inverse is found. A root is read where there is one, since only the roots
# keep the A0 value once override has moved their loads.
proc a0 {signal {polarity 1}} {
  global a0_cache found
  if {[info exists a0_cache($signal,$polarity)]} {
    return $a0_cache($signal,$polarity)
  }
  set net [lindex [concat [roots $signal $polarity] [copies $signal $polarity]] 0]
  if {$net eq ""} {
    set other [lindex [roots $signal [expr {!$polarity}]] 0]
    if {$other eq ""} {
      error "a1_eco: no A0 net for $signal"
    }
    set net [inv $other]
  }
  set a0_cache($signal,$polarity) $net
  if {[lsearch -exact $found $signal] < 0} {
    lappend found $signal
  }
  return $net
}

# A static signal such as a reset has copies all over the slice. The copy
# whose driver is nearest the other inputs is read, since a gate is placed
# among its inputs' drivers and would otherwise stand halfway to the far one.
proc a0_near {signal nets} {
  lassign [place_of $nets] x y
  set best ""
  set best_distance 0
  foreach net [signal_nets $signal 1] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [centre [$iterm getInst]] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [expr {$best eq "" ? [a0 $signal] : $best}]
}

# Register output from its flop, which has only QN
# The QN side goes through a buffer of its own, so that the A0 loads of a
# loop register are not slowed by the change's.
proc q {key {polarity 1}} {
  global q_cache q_buffered
  set net [[[register $key] findITerm QN] getNet]
  if {!$polarity} {
    if {![info exists q_buffered($key)]} {
      set q_buffered($key) [gate BUF $net]
    }
    return $q_buffered($key)
  }
  if {![info exists q_cache($key)]} {
    set q_cache($key) [inv $net]
  }
  return $q_cache($key)
}

# Cells in the combinational fan-in of a net, up to registers and macros
proc fan_in {net} {
  set cells {}
  set seen [dict create [$net getId] 1]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
      dict set cells [$inst getId] 1
      foreach input [$inst getITerms] {
        set next [$input getNet]
        if {![$input isInputSignal] || $next eq "NULL" || [dict exists $seen [$next getId]]} continue
        dict set seen [$next getId] 1
        lappend stack $next
      }
    }
  }
  return $cells
}

# Whether a net of the signal, or one behind its buffers, feeds a cell of
# the given set
proc feeds {net class cells} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $cells [$inst getId]]} {
      return 1
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [lsearch -exact $class [$output getNet]] >= 0 \
          && [feeds [$output getNet] $class $cells]} {
        return 1
      }
    }
  }
  return 0
}

# Give every reader of a signal the new value: the loads of each root move
# to the new net, or to its inverse for a root of the inverse. The roots keep
# their drivers, so the A0 value stays readable. A reader that the new value
# itself depends on keeps the A0 value, and a buffer that feeds one is
# entered and its other loads are moved one by one, which avoids a loop.
proc move_loads {net target class cells} {
  global used
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $used $inst] >= 0 || [dict exists $cells [$inst getId]]} continue
    set inner ""
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [lsearch -exact $class [$output getNet]] >= 0} {
        set inner [$output getNet]
      }
    }
    if {$inner ne "" && [feeds $inner $class $cells]} {
      set same [string match BUF* [[$inst getMaster] getName]]
      lappend ::inner_moves [list $inner $same]
      continue
    }
    $iterm disconnect
    $iterm connect $target
  }
}

proc override {signal value {value_n ""}} {
  global touched inner_moves
  set class [concat [signal_nets $signal 1] [signal_nets $signal 0]]
  set cells [fan_in $value]
  foreach polarity {1 0} {
    foreach net [roots $signal $polarity] {
      set pending [list [list $net 1]]
      while {[llength $pending]} {
        lassign [lindex $pending 0] current same
        set pending [lrange $pending 1 end]
        set inner_moves {}
        set positive [expr {$polarity == $same}]
        if {!$positive && $value_n eq ""} {
          set value_n [inv $value]
        }
        move_loads $current [expr {$positive ? $value : $value_n}] $class $cells
        foreach move $inner_moves {
          lassign $move inner inner_same
          lappend pending [list $inner [expr {$same == $inner_same}]]
        }
        lappend touched $current
      }
    }
  }
}


# New D input of a flop
proc load_flop {key value} {
  global touched
  set iterm [[register $key] findITerm D]
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $value
  lappend touched $value
}

# Supplies of the spare cells
# global_connect skips dont_touch cells (ODB-0383), so a database made
# before the spares were connected in the flow must go through
# eco/spare_supplies.tcl first.
set open_supplies 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "a1_eco: $open_supplies supply pins of spare cells are open, run make slice-a1-base first"
}

# ---------------------------------------------------------------------------
# Length rule: cap from ceil(Q/32)

# The last selects in front of these registers take a late A0 net (same
# queue, the remaining bytes, the A0 value of the D pin), so their spares
# are set aside beside each register.
foreach i {0 1 2 3} {
  keep_spares u_decision.cand_cap\[$i\] {AOI22 AOI22 NAND2}
}
keep_spares u_decision.cand_cap\[2\] {NOR2 NOR2}
foreach i {5 6 7 8} {
  keep_spares u_read_scheduler.end_offset\[$i\] {NAND2 NAND2}
}
for {set i 5} {$i < 16} {incr i} {
  keep_spares u_decision.cand_queued\[$i\] {AND2}
}
keep_spares u_read_scheduler.bytes_left\[8\] {NAND2 AND2}
keep_spares u_read_scheduler.bytes_left\[9\] {AND2}

# In A1 cap_of rounds up, and A0 decodes cap_of in front of cand_cap only:
# for the kept byte count and for the bytes that a cell of each length
# leaves. Synthesis merges the per-length decodes into the picks by cap and
# by credit, so there are no nets to select between. The A1 cap of each
# source is therefore built from the byte counts, and the D pins of
# cand_cap take the A1 value. Its last select waits for the credit compare,
# as the A0 one does. A loaded queue has a cap count of its own in A0,
# which A1 changes in front of its registers.

# OR and NOR of a list of nets, from NAND2 and NOR2 in turn, so that each
# level is one gate. The high bits of the byte counts come from adders and
# settle last, and every cap waits for their OR.
proc or_of {nets} {
  global or_cache
  if {[llength $nets] == 1} {
    return [lindex $nets 0]
  }
  if {[info exists or_cache($nets)]} {
    return $or_cache($nets)
  }
  if {[llength $nets] == 2} {
    set out [gate OR2 {*}$nets]
  } else {
    set half [expr {([llength $nets] + 1) / 2}]
    set out [gate NAND2 [nor_of [lrange $nets 0 [expr {$half - 1}]]] [nor_of [lrange $nets $half end]]]
  }
  set or_cache($nets) $out
  return $out
}

proc nor_of {nets} {
  global nor_cache
  if {[llength $nets] == 1} {
    return [inv [lindex $nets 0]]
  }
  if {[info exists nor_cache($nets)]} {
    return $nor_cache($nets)
  }
  set half [expr {([llength $nets] + 1) / 2}]
  set out [gate NOR2 [or_of [lrange $nets 0 [expr {$half - 1}]]] [or_of [lrange $nets $half end]]]
  set nor_cache($nets) $out
  return $out
}

proc and_of {nets} {
  if {[llength $nets] == 1} {
    return [lindex $nets 0]
  }
  if {[llength $nets] == 2} {
    return [gate AND2 {*}$nets]
  }
  set half [expr {([llength $nets] + 1) / 2}]
  return [gate NOR2 [nand_of [lrange $nets 0 [expr {$half - 1}]]] [nand_of [lrange $nets $half end]]]
}

proc nand_of {nets} {
  if {[llength $nets] == 1} {
    return [inv [lindex $nets 0]]
  }
  set half [expr {([llength $nets] + 1) / 2}]
  return [gate NAND2 [and_of [lrange $nets 0 [expr {$half - 1}]]] [and_of [lrange $nets $half end]]]
}

# A1 cap of a byte count from its lines 2:0, the flag of fewer than 8
# lines and the partial line: 8 from 8 lines, 1 for no line, else the lines
# plus one for a partial line. Bit 0 first. The flag settles last, so it
# enters at the last gate.
proc rounded_cap {low below partial} {
  lassign $low line_0 line_1 line_2
  set zero [nor2 $line_0 [or2 $line_1 $line_2]]
  set carry_0 [and2 $line_0 $partial]
  set carry_1 [and2 $line_1 $carry_0]
  set full [nand2 $line_2 $carry_1]
  set bits [list [or2 $zero [xor2 $line_0 $partial]] [xor2 $line_1 $carry_0] [xor2 $line_2 $carry_1]]
  set cap [lmap bit $bits {gate AND2 $bit $below}]
  lappend cap [gate NAND2 $full $below]
  return $cap
}

# A1 cap of the bytes that a cell of the given beats leaves: the lines of
# the total less the beats, with the partial line of the total. Lines that
# wrap below 0 count as 8 or more, as in the RTL. The beats come from
# registers and settle long before the lines, so every borrow stage is one
# AOI22 or OAI22 on the lines, in alternating polarity, and no XOR or
# inverter stands on the borrow chain.
proc cap_after {lines partial beats beats_n} {
  set width [llength $beats]
  set line [lindex $lines 0]
  set low [list [gate XOR2 $line [lindex $beats 0]]]
  set borrow [gate NOR2 $line [lindex $beats_n 0]]
  set positive 1
  for {set i 1} {$i < $width} {incr i} {
    set line [lindex $lines $i]
    set beat [lindex $beats $i]
    set beat_n [lindex $beats_n $i]
    set line_n [inv $line]
    if {$positive} {
      lappend low [gate XOR2 [gate XOR2 $line $beat] $borrow]
      set through [gate NAND2 $line $beat_n]
      set borrow [gate AOI22 $line_n $beat $through $borrow]
    } else {
      lappend low [gate XOR2 [gate XOR2 $line $beat_n] $borrow]
      set kill [gate NAND2 $line_n $beat]
      set through_n [gate NOR2 $line_n $beat]
      set borrow [gate OAI22 $kill $kill $through_n $borrow]
    }
    set positive [expr {!$positive}]
  }

  # The lines above the beats' width less the borrow must be zero: none
  # above the next line, and the next line equal to the borrow.
  set first [lindex $lines $width]
  set rest [lrange $lines [expr {$width + 1}] end]
  if {$positive} {
    set big [gate OR2 [gate XOR2 $first $borrow] [or_of $rest]]
  } else {
    set big [gate NAND2 [gate XOR2 $first $borrow] [nor_of $rest]]
  }
  if {$width > 3} {
    set above [or_of [lrange $low 3 end]]
    set below [strong NOR2 $big $above]
    set below_n [gate OR2 $big $above]
  } else {
    set below [strong INV $big]
    set below_n $big
  }

  # Rounded cap as in rounded_cap, with the flag of fewer than 8 lines at
  # the last gate of each bit, which is a NOR2 of the inverted sum bits.
  lassign [lrange $low 0 2] low_0 low_1 low_2
  set zero [gate NOR2 $low_0 [gate OR2 $low_1 $low_2]]
  set carry_0_n [gate NAND2 $low_0 $partial]
  set carry_1_n [gate NAND2 $low_1 [gate INV $carry_0_n]]
  set full [gate NAND2 $low_2 [gate INV $carry_1_n]]
  set cap [list [gate NOR2 $below_n [gate NOR2 $zero [gate XOR2 $low_0 $partial]]]]
  lappend cap [gate NOR2 $below_n [gate XOR2 $low_1 $carry_0_n]]
  lappend cap [gate NOR2 $below_n [gate XOR2 $low_2 $carry_1_n]]
  lappend cap [gate NAND2 $full $below]
  return $cap
}

step "rounded cap, kept and per length"
# The low lines of the total and enough feed the candidate's adder and the
# fire logic as well, so the change reads them through buffers of its own.
set lines {}
for {set i 5} {$i < 16} {incr i} {
  set root [a0 u_decision.queued_total\[$i\]]
  set line $root
  if {$i < 10} {
    set line [gate BUF $root]
  }
  lappend lines $line
  if {$i < 10 && [llength [roots u_decision.queued_total\[$i\] 0]]} {
    pair $line [a0 u_decision.queued_total\[$i\] 0]
  } elseif {$i >= 6 && $i <= 8} {
    # The borrow stages of these lines read the inverse, which is taken
    # from the root, not behind the buffer.
    pair $line [gate INV $root]
  }
}
# The inverse of enough is taken from the same root. A0's own inverse
# settles 130 ps later, behind a NAND2x1 with a long wire.
set enough_root [a0 u_decision.enough]
set enough [gate BUF $enough_root]
set enough_n [gate INV $enough_root]
pair $enough $enough_n
if {[has total_partial]} {
  set partial [a0 total_partial]
} else {
  set partial [or_of [lmap i {0 1 2 3 4} {a0 u_decision.queued_total\[$i\]}]]
}
set below [expr {[has total_eight] ? [a0 total_eight 0] : [nor_of [lrange $lines 3 end]]}]
set cap_kept [rounded_cap [lrange $lines 0 2] $below $partial]

# The picks by cap and by C differ only in the beats, cand_cap or the
# credit's low bits, and enough settles long before the lines. So one cap
# is built from the beats of the cell, selected from the registers, and
# the credit compare drops out of the cap's path. The registers' QN pins
# feed the loop, so they are read through buffers.
set beats {}
set beats_n {}
foreach i {0 1 2} {
  set cap_bit [q u_decision.cand_cap\[$i\]]
  set credit_bit [q u_decision.credit\[$i\]]
  pair $cap_bit [q u_decision.cand_cap\[$i\] 0]
  pair $credit_bit [q u_decision.credit\[$i\] 0]
  lappend beats [gate OAI22 [q u_decision.cand_cap\[$i\] 0] $enough_n [q u_decision.credit\[$i\] 0] $enough]
  lappend beats_n [gate AOI22 $cap_bit $enough $credit_bit $enough_n]
}
set cap_bit [q u_decision.cand_cap\[3\]]
pair $cap_bit [q u_decision.cand_cap\[3\] 0]
lappend beats [gate AND2 $enough $cap_bit]
lappend beats_n [gate NAND2 $enough $cap_bit]
# Its gates stand among the loop registers rather than between the lines'
# drivers, which are spread over the adder.
set ::near [centre [register u_decision.cand_cap\[2\]]]
set cap_cell [cap_after $lines $partial $beats $beats_n]
set ::near ""

step "rounded cap of the whole cell"
# The whole cell leaves the bytes that complete in the cycle, none if
# nothing completes.
# The completion compare feeds the candidate's own adder, so the change
# reads it through one strong inverter, except for the gate of whole below.
set completing_a0 [a0 u_decision.completing]
set completing_n [strong INV $completing_a0]
set completing [inv $completing_n]
set complete {}
for {set i 0} {$i < 14} {incr i} {
  lappend complete [a0 u_decision.complete_bytes\[$i\]]
}
set cap_complete [rounded_cap [lrange $complete 5 7] [nor_of [lrange $complete 8 end]] [or_of [lrange $complete 0 4]]]
set cap_whole [list [or2 $completing_n [lindex $cap_complete 0]]]
foreach i {1 2 3} {
  lappend cap_whole [and2 $completing [lindex $cap_complete $i]]
}

step "whole widened"
# A rounded cap with no completion in the cycle makes a cell of all of Q.
# Only the picks by cap read the A1 value. The first beat's bytes, the
# candidate's ready and drop terms and the A0 cap logic keep the A0 one,
# and a1_nets.py tells the readers apart by the logic that each drives.
if {[has queued_eight]} {
  set below_eight [a0 queued_eight 0]
} else {
  set below_eight [and_of [lmap i {8 9 10 11 12 13 14 15} {
    [[register u_decision.cand_queued\[$i\]] findITerm QN] getNet
  }]]
}
# The completion settles late, so it enters at the last gate. Each
# polarity gets its own gate and strong inverter, for about a dozen readers.
set rounding [and2 $below_eight [a0 partial_line]]
set rounded [and2 $rounding $completing_n]
set whole_0 [a0 u_decision.whole]
set whole_0_n [a0 u_decision.whole 0]
set whole [strong INV [gate AOI22 $whole_0 $whole_0 $rounding $completing_n]]
set whole_n [strong INV [gate OAI22 $whole_0_n $whole_0_n [inv $rounding] $completing_a0]]
pair $whole $whole_n
set moved 0
foreach reader $a0_readers(u_decision.whole) {
  lassign $reader name pin positive
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "a1_eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect [expr {$positive ? $whole : $whole_n}]
  incr moved
}
puts "a1_eco: $moved readers of whole moved ([llength $a0_mixed(u_decision.whole)] of them also reach\
  logic that keeps A0), [llength $a0_kept(u_decision.whole)] kept on A0"

# A0 has no whole cell of a line or more, so synthesis can drop the bytes
# above the first line from the whole cell's byte count. Bits 5 to 7 of the
# cell's bytes take Q's own where a rounded cell is charged. A rounded cell
# is shorter than 256 bytes, so bit 8 stays.
step "bytes of a rounded cell"
# The select drives six muxes, so it is a strong pair of its own.
set charged_whole_n [strong NAND2 $enough $rounded]
set charged_whole [strong INV $charged_whole_n]
pair $charged_whole $charged_whole_n
foreach i {5 6 7} {
  override u_decision.bytes\[$i\] [mux $charged_whole $charged_whole_n [q u_decision.cand_queued\[$i\]] [a0 u_decision.bytes\[$i\]]]
}

# The same holds for the lines of the bytes that the queue keeps, which
# are none after a rounded cell, since nothing completes in its cycle. They
# feed the candidate's D pins late in the cycle, so their clear has a
# strong select of its own.
step "remaining bytes of a rounded cell"
set keep_n [strong NAND2 $enough $rounded]
for {set i 5} {$i < 16} {incr i} {
  set ::near u_decision.cand_queued\[$i\]
  override u_decision.remaining\[$i\] [gate AND2 [a0 u_decision.remaining\[$i\]] $keep_n]
  set ::near ""
}

# The end of a rounded cell is head offset plus Q. The netlist builds the
# whole cell's end from Q's partial line alone, since in A0 that cell has
# no line, so bits 5 to 7 of the new head offset and the read scheduler's
# end offset take the sum where a rounded cell is charged. The sum reads
# the registers through their buffers, since the QN pins of cand_queued
# start the candidate's adder.
step "end of a rounded cell"
set carry ""
set end {}
for {set i 0} {$i < 8} {incr i} {
  set head_n [q u_decision.cand_head_offset\[$i\] 0]
  set queued_n [q u_decision.cand_queued\[$i\] 0]
  set propagate [xor2 $head_n $queued_n]
  set generate [nor2 $head_n $queued_n]
  if {$carry eq ""} {
    lappend end $propagate
    set carry $generate
  } else {
    lappend end [xor2 $propagate $carry]
    set carry [inv [gate AOI22 $generate $generate $propagate $carry]]
  }
}
lappend end $carry
# Bit 7 of the offset is the majority of end bits 7 and 8 and end bits 6:0
# at zero (128, 256 and 384 up to 511 keep it, 129 to 255 clear it).
set low_zero [nor_of [lrange $end 0 6]]
lassign [lrange $end 7 8] end_7 end_8
set offset_7 [inv [gate AOI22 $end_7 $low_zero $end_8 [or2 $end_7 $low_zero]]]
foreach i {5 6 7} value [list [lindex $end 5] [lindex $end 6] $offset_7] {
  override u_decision.offset\[$i\] [mux $charged_whole $charged_whole_n $value [a0 u_decision.offset\[$i\]]]
}
# Fire settles last, so it enters at the last gate of the start, and the
# start drives nine selects.
set charged_run [and2 $charged_whole [a0_near u_read_scheduler.reset_n [list [a0 u_decision.fire]]]]
set start_n [strong NAND2 [a0 u_decision.fire] $charged_run]
set start [strong INV $start_n]
# The A0 value of the D pin follows fire and settles last, so the select
# is two NAND2 beside the register.
foreach i {5 6 7 8} {
  set key u_read_scheduler.end_offset\[$i\]
  set loaded_n [gate NAND2 $start [lindex $end $i]]
  set ::near $key
  set kept_n [gate NAND2 $start_n [[[register $key] findITerm D] getNet]]
  load_flop $key [gate NAND2 $loaded_n $kept_n]
  set ::near ""
}

step "rounded cap of a loaded queue"
# A0 counts the cap of a loaded queue from the snapshot and the completion's
# part (cap_bytes, at most 256), which is registered from the bytes that the
# table registers at the same edge. The A1 cap is the A0 cap of Q + 31, so
# the registers take the bytes plus 31, and the part is 31 when nothing
# completes. None of this is on the path from the snapshot.
set arriving {}
for {set i 0} {$i < 8} {incr i} {
  lappend arriving [[[register u_queue_table.added_bytes\[$i\]] findITerm D] getNet]
}
set arriving_n [lmap net [lrange $arriving 0 4] {inv $net}]

# bytes plus 31: the partial line less one, and one more line for a partial
# line, with 256 for a sum past 255
set partial [or_of [lrange $arriving 0 4]]
set total [list [lindex $arriving_n 0]]
set borrow [lindex $arriving_n 0]
for {set i 1} {$i < 5} {incr i} {
  lappend total [xor2 [lindex $arriving $i] $borrow]
  set borrow [and2 $borrow [lindex $arriving_n $i]]
}
set carry $partial
for {set i 5} {$i < 8} {incr i} {
  lappend total [xor2 [lindex $arriving $i] $carry]
  set carry [and2 $carry [lindex $arriving $i]]
}
set many [or2 [[[register u_decision.cap_bytes\[8\]] findITerm D] getNet] $carry]
set many_n [inv $many]
load_flop u_decision.cap_bytes\[8\] $many
for {set i 0} {$i < 8} {incr i} {
  load_flop u_decision.cap_bytes\[$i\] [and2 [lindex $total $i] $many_n]
}

# completing ? cap_bytes : 31, from the registers' QN
# The five gates read load_completing through a strong inverter on its
# inverse root. Its own root, a NOR3x1, lies on the selector's path into
# cand_queued, which lost 38 ps to their load (slice-eco-a1-8).
set load_completing [expr {[has u_decision.load_completing] ? "u_decision.load_completing" : "load_completing"}]
set completing [strong INV [a0 $load_completing 0]]
for {set i 0} {$i < 5} {incr i} {
  if {![has u_decision.cap_added\[$i\]]} {
    error "a1_eco: no A0 net for u_decision.cap_added\[$i\]"
  }
  set bytes_n [[[register u_decision.cap_bytes\[$i\]] findITerm QN] getNet]
  override u_decision.cap_added\[$i\] [nand2 $bytes_n $completing]
}
set cap_load [lmap i {0 1 2 3} {a0 u_decision.load_cap\[$i\]}]

step "cand_cap selects"
# D = reset ? cap : take ? (same queue ? (enough and whole ? whole cap : cell cap) : load) : kept
# Same queue follows fire and settles last, so it enters one gate ahead of
# the two AOI22 and the NAND2 in front of each D pin, which stand beside
# the register.
set reset_n [a0_near u_decision.reset_n [list [a0 u_decision.take]]]
set held [inv $reset_n]
set take [a0 u_decision.take]
# Both polarities of same queue come from spares beside its root, a
# NAND2x1 on A0's paths from whole into the page registers. Their wires
# to these selects cost those paths 31 ps (slice-eco-a1-8).
set same_root [a0 u_decision.same_queue 0]
set same_n [gate BUF $same_root]
set same [gate INV $same_root]
set taken [gate AND2 $take $reset_n]
set taken_n [gate NAND2 $take $reset_n]
set whole_enough [gate AND2 $enough $whole]
set plain_n [gate NAND2 $taken [gate NAND2 $enough $whole]]
set by_whole [gate OR2 [gate NOR2 [gate NAND2 $taken $whole_enough] $same_n] $held]
set ::near u_decision.cand_cap\[2\]
set by_cell [gate NOR2 $plain_n $same_n]
set by_load [gate NOR2 $taken_n $same]
set ::near ""
set by_kept [gate NOR2 $take $held]
for {set i 0} {$i < 4} {incr i} {
  set whole_or_held [inv [gate AOI22 [lindex $cap_whole $i] $reset_n [q u_decision.cand_cap\[$i\]] $held]]
  set ::near u_decision.cand_cap\[$i\]
  set charged_n [gate AOI22 $by_cell [lindex $cap_cell $i] $by_load [lindex $cap_load $i]]
  set other_n [gate AOI22 $by_kept [lindex $cap_kept $i] $by_whole $whole_or_held]
  load_flop u_decision.cand_cap\[$i\] [gate NAND2 $charged_n $other_n]
  set ::near ""
}

# Bits 9:8 of the scheduler's bytes left are the borrow of cell_bytes - 32.
# The netlist can form it from bytes 5 and 6 and a term of its own for bits
# 7 and 8, which reads whole through a gate that the remaining bytes share,
# so it takes the A1 value. A rounded cell of 4 lines (129 to 159 bytes)
# then borrows. A rounded cell of a line or more has 1 to 223 bytes left
# after its first beat, so both bits are cleared at its start. This step
# comes last in the length rule, so that the loop's steps keep their spares.
step "bytes left of a rounded cell"
set ::near u_read_scheduler.bytes_left\[8\]
set upper_kept [gate NAND2 $start $whole_0_n]
foreach i {8 9} {
  set key u_read_scheduler.bytes_left\[$i\]
  set ::near $key
  load_flop $key [gate AND2 [[[register $key] findITerm D] getNet] $upper_kept]
}
set ::near ""

# ---------------------------------------------------------------------------
# Credit overflow flag, STATUS bit 8

step "credit overflow term"
if {[has u_decision.credit_overflow]} {
  set overflow [a0 u_decision.credit_overflow]
} else {
  set overflow [and2 [a0 u_decision.credit_valid] [a0 u_decision.over]]
}
step "STATUS clear"
# The STATUS select is read at the root of its inverse, an OR3. Its A0
# inverter settles 155 ps later, behind a buffer with 12 loads, and from
# there the clear missed the flag by 13.8 ps (slice-eco-a1-9).
set data_n [nand2 [a0 u_registers.write_now] [q u_registers.command_data\[8\]]]
set clear [nor2 [a0 status_select 0] $data_n]

# The spare flop keeps its name, so that the A0 cells stay as they were.
# It joins no scan chain: SE and SI stay on the group's tie cell. It is
# taken beside the overflow term, which the credit register drives late in
# the cycle, and its read into cfg_rdata has the whole cycle.
set flag_flop [take_spare SDFH {*}[place_of [list $overflow]]]
set flag_n [odb::dbNet_create $block "u_registers.overflow_flag_n"]
[$flag_flop findITerm QN] connect $flag_n

# The status registers stand about 190 um from the overflow term. The
# flag's gates are placed beside the flop, so that the clear crosses that
# distance on one wire instead of through grid spares on the way.
set ::near [centre $flag_flop]
set kept [nor2 $flag_n $clear]
set flag_d [and2 [or2 $overflow $kept] [a0_near u_registers.reset_n [list $overflow]]]
set ::near ""
set iterm [$flag_flop findITerm D]
release $iterm
$iterm connect $flag_d
lappend touched $flag_n $flag_d

step "STATUS bit 8 read"
# The read stands beside cfg_rdata, and the flag's output makes the long
# run. Halfway along, its gate put 87 um of wire on the select's OR3. The
# buffer of command_write stays beside its flop, whose output also starts
# a path into the credit register, and reset is read from its copy nearest
# the register, so that no long wire lands on the reset tree's INVx8.
set write_n [q u_registers.command_write 0]
set rdata_d [[[register u_registers.cfg_rdata\[8\]] findITerm D] getNet]
set reset_read [a0_near u_registers.reset_n [list $rdata_d]]
set ::near u_registers.cfg_rdata\[8\]
set read_flag [and2 [nor2 [a0 status_select 0] $flag_n] [and2 $reset_read $write_n]]
load_flop u_registers.cfg_rdata\[8\] [or2 $rdata_d $read_flag]
set ::near ""

# ---------------------------------------------------------------------------
# report

# Each group is labelled by the flop cluster that it rings (the nearest
# cluster centre within 40 um), or as part of the even grid.
set cluster_centres {}
foreach pattern {u_decision.* u_selector.* u_registers.*} {
  set sum_x 0
  set sum_y 0
  set count 0
  dict for {key inst} $registers {
    if {[string match $pattern $key]} {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  dict set cluster_centres [lindex [split $pattern .] 0] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
lassign [dict get $cluster_centres u_decision] loop_x loop_y
set near [ord::microns_to_dbu 30]

set groups {}
set loop_cells 0
foreach inst $used {
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  dict incr groups $group
  # A loop group starts with its SDFHx2.
  if {[string match SDFHx2* [[[$block findInst spare_${group}_0] getMaster] getName]]} {
    incr loop_cells
  }
}
set clusters {}
foreach group [lsort -integer [dict keys $groups]] {
  set tie [lindex $used 0]
  foreach iterm [[$block findNet spare_tie_$group] getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  lassign [centre $tie] x y
  set label grid
  set best [ord::microns_to_dbu 40]
  dict for {name point} $cluster_centres {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance <= $best} {
      set label $name
      set best $distance
    }
  }
  dict lappend clusters $label $group
}

puts "a1_eco: A0 nets found for [llength $found] signals: [lsort $found]"
puts "a1_eco: overflow flag in [$flag_flop getName]"
set steps {}
foreach entry $rebuilt next [concat [lrange $rebuilt 1 end] [list [list end [llength $used]]]] {
  lappend steps "[lindex $entry 0] [expr {[lindex $next 1] - [lindex $entry 1]}]"
}
puts "a1_eco: spare cells by step: [join $steps {, }]"
puts "a1_eco: [llength $used] spare cells used, [llength [lsort -unique $touched]] nets touched, $loop_cells in loop groups"
set used_by_type {}
foreach inst $used {
  dict incr used_by_type [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
}
set left_near {}
dict for {function cells} $spare_cells {
  foreach inst $cells {
    lassign [centre $inst] x y
    if {abs($x - $loop_x) + abs($y - $loop_y) <= $near} {
      dict incr left_near [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
    }
  }
}
puts [format "%-8s %6s %6s %12s" type before used "left ≤30um"]
foreach type [lsort [dict keys $spares_before]] {
  puts [format "%-8s %6d %6d %12d" $type [dict get $spares_before $type] \
    [expr {[dict exists $used_by_type $type] ? [dict get $used_by_type $type] : 0}] \
    [expr {[dict exists $left_near $type] ? [dict get $left_near $type] : 0}]]
}
dict for {label members} $clusters {
  set cells 0
  foreach group $members {
    incr cells [dict get $groups $group]
  }
  puts [format "a1_eco: cluster %-12s %3d groups %4d cells: %s" $label [llength $members] $cells \
    [join [lmap group $members {format "%d:%d" $group [dict get $groups $group]}] " "]]
}
set reach [lsort -integer $reach]
puts [format "a1_eco: spare to its inputs' drivers: median %.1f um, 90%% %.1f um, farthest %.1f um" \
  [ord::dbu_to_microns [lindex $reach [expr {[llength $reach] / 2}]]] \
  [ord::dbu_to_microns [lindex $reach [expr {[llength $reach] * 9 / 10}]]] \
  [ord::dbu_to_microns [lindex $reach end]]]

# ---------------------------------------------------------------------------
# routing of the touched nets

if {$routed} {
  set dirty {}
  foreach net [lsort -unique $touched] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend dirty $net
  }
  puts "a1_eco: [llength $dirty] nets to route"
  global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_a1.rpt

  # nets, guides and DEF for the detailed route of eco/a1_route.tcl
  set list [open $::env(ECO_ROUTE_NETS) w]
  foreach net $dirty {
    puts $list [$net getName]
  }
  close $list
  write_guides $::env(ECO_GUIDES)
  write_def $::env(ECO_DEF)
}

write_db $::env(ECO_OUT_ODB)
if {[info exists ::env(ECO_VERILOG)]} {
  write_verilog $::env(ECO_VERILOG)
}
