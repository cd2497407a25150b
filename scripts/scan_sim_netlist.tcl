# Netlist and chain trace of a placed level for the scan shift simulation (ODB, NETLIST, CHAINS; CASE alters the design first in tests)

read_db $::env(ODB)
set block [ord::get_db_block]

if {[info exists ::env(CASE)]} {
  puts "Applying case $::env(CASE)"
  source $::env(CASE)
}

# Chain trace
# Each chain is followed from scan_in to scan_out through SI and QN pins.
# Buffers and inverters that repair may put on a scan path are followed too,
# and every QN and inverter counts towards the chain's inversion.
proc path_cell {master} {
  return [regexp {^(BUF|INV|HB)} $master]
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
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return "chain $chain: broken after $flops flops (pin without a net)"
    }
    if {[lsearch -exact [$net getBTerms] $port_out] >= 0} {
      return "chain $chain: length $flops inversions $inversions"
    }
    if {[dict exists $seen [$net getName]]} {
      return "chain $chain: loops back after $flops flops at net [$net getName]"
    }
    dict set seen [$net getName] 1

    set next {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* [$master getName]]} {
        lappend next [list flop $iterm]
      } elseif {[path_cell [$master getName]] && [$iterm isInputSignal]} {
        lappend next [list path $iterm]
      }
    }
    set flops_next [lsearch -all -inline -index 0 $next flop]
    if {[llength $flops_next] > 1} {
      return "chain $chain: forks after $flops flops at net [$net getName]"
    }
    if {[llength $flops_next] == 1} {
      set inst [[lindex $flops_next 0 1] getInst]
      incr flops
      incr inversions
      set net [[$inst findITerm QN] getNet]
      continue
    }

    # only a buffer or inverter carries the chain on
    set path_next [lsearch -all -inline -index 0 $next path]
    if {[llength $path_next] != 1} {
      return "chain $chain: broken after $flops flops at net [$net getName]"
    }
    set inst [[lindex $path_next 0 1] getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set trace [open $::env(NETLIST).chains w]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts $trace "flops $scan_flops"
for {set chain 0} {$chain < $::env(CHAINS)} {incr chain} {
  set line [trace_chain $block $chain]
  puts $line
  puts $trace $line
}
close $trace

write_verilog $::env(NETLIST)
puts "netlist written to $::env(NETLIST)"
