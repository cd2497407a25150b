# Netlist and chain trace of a placed level for the scan shift simulation (ODB, NETLIST; CASE alters the design first in tests)

read_db $::env(ODB)
set block [ord::get_db_block]

if {[info exists ::env(CASE)]} {
  puts "Applying case $::env(CASE)"
  source $::env(CASE)
}

# Chain trace
# Each chain is followed from scan_in to scan_out through SI and QN pins.
# Buffers and inverters that repair may put on a scan path are followed too,
# and every QN and inverter counts towards the chain's inversion. At the
# top, a chain that reaches a hardened block's scan_in pin goes on from
# the block's scan_out pin of the same index, and the block's own chain is
# traced in its own netlist.
proc path_cell {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}

# The chain pins that a net reaches through at most DEPTH buffers and
# inverters, as {flop ITERM INVERTERS}, {block ITERM INVERTERS} or
# {port BTERM INVERTERS}. Setup repair can put the next SI behind one
# branch of a buffered QN net, and hold repair puts delay cells in a row
# behind the top's scan_in ports.
proc chain_sinks {net port_out depth} {
  set sinks {}
  if {[lsearch -exact [$net getBTerms] $port_out] >= 0} {
    lappend sinks [list port $port_out 0]
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [$master getName]]} {
      lappend sinks [list flop $iterm 0]
    } elseif {[$master isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
      lappend sinks [list block $iterm 0]
    } elseif {$depth > 0 && [path_cell [$master getName]] && [$iterm isInputSignal]} {
      set invert [string match INV* [$master getName]]
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach sink [chain_sinks [$output getNet] $port_out [expr {$depth - 1}]] {
          lassign $sink kind term count
          lappend sinks [list $kind $term [expr {$count + $invert}]]
        }
      }
    }
  }
  return $sinks
}

proc trace_chain {block chain} {
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    return "chain $chain: no scan ports"
  }
  set net [$port_in getNet]
  set flops 0
  set inversions 0
  set blocks {}
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return "chain $chain: broken after $flops flops (pin without a net)"
    }
    if {[dict exists $seen [$net getName]]} {
      return "chain $chain: loops back after $flops flops at net [$net getName]"
    }
    dict set seen [$net getName] 1

    set sinks [chain_sinks $net $port_out 40]
    if {[llength $sinks] == 0} {
      return "chain $chain: broken after $flops flops at net [$net getName]"
    }
    if {[llength $sinks] > 1} {
      return "chain $chain: forks after $flops flops at net [$net getName]"
    }
    lassign [lindex $sinks 0] kind term count
    incr inversions $count
    if {$kind eq "port"} {
      set line "chain $chain: length $flops inversions $inversions"
      if {[llength $blocks]} {
        append line " via [join $blocks { }]"
      }
      return $line
    }
    set inst [$term getInst]
    if {$kind eq "block"} {
      regexp {\[(\d+)\]} [[$term getMTerm] getName] -> index
      lappend blocks "[$inst getName]/$index"
      set exit [$inst findITerm "scan_out\[$index\]"]
      if {$exit eq "NULL"} {
        return "chain $chain: block [$inst getName] has no scan_out\[$index\]"
      }
      set net [$exit getNet]
      continue
    }
    incr flops
    incr inversions
    set net [[$inst findITerm QN] getNet]
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set scan_flops 0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
    lappend blocks "[$inst getName] [$master getName]"
  }
}

set trace [open $::env(NETLIST).chains w]
puts $trace "level [$block getName]"
puts $trace "chains $chains"
puts $trace "flops $scan_flops"
foreach entry [lsort $blocks] {
  puts $trace "block $entry"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set line [trace_chain $block $chain]
  puts $line
  puts $trace $line
}
close $trace

write_verilog $::env(NETLIST)
puts "netlist written to $::env(NETLIST)"
