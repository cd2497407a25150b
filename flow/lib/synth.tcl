# The flow's synthesis, with register names that the RTL also has
#
# The procs below take the place of stock commands: the stock script
# skips its own import of a command that already exists.
source [file join [file dirname [info script]] read_port_names.tcl]

# The stock script calls synth twice, up to the fine steps and from them.
proc synth {args} {
  set at [lsearch -exact $args -run]
  set options [lreplace $args $at $at+1]
  switch -- [lindex $args $at+1] {
    :fine { synth_coarse {*}$options }
    fine: { synth_fine {*}$options }
    default { yosys synth {*}$args }
  }
}

# Mapped flops are no longer kept, since opt_merge leaves library cells alone.
proc dfflibmap {args} {
  yosys dfflibmap {*}$args
  yosys setattr -unset keep t:DFF*
}

# Read-port registers
# The copies that memory_dff makes of small arrays' index registers stay,
# since they carry the array reads' load. They are named just before the
# stock script names registers after their wires, by taking its rename step.
proc renames {args} {
  puts "read-port registers named: [name_read_port_registers]"
  yosys rename {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
