# Register names in synthesis that the RTL also has

# Coarse synthesis without wide memory words or FSM recoding
# The stock synth command's memory_share packs neighbouring elements of an
# array into one wide word, which memory_map then names by word
# (offset[1][7] for bit 2 of element 5 of a 5-bit array). The RTL has no
# such name, so the sign-off RTL match leaves the flop unpaired. This runs
# synth's begin and coarse steps as the stock command has them, with
# memory -nowiden, and without fsm: it finds no state machine in the slice
# today, and a recoded one would hold values that the RTL does not.
# Every flop is also kept from here on, because opt_merge folds registers
# that the RTL loads alike (page_queue, write_need and most of the read
# scheduler's page among them) into one flop that keeps only one name.
# Constant bits still go, and so do unused flops once mapped (synth.tcl).
# It takes synth's options, without -run.
proc synth_coarse {args} {
  yosys synth {*}$args -run :coarse
  yosys proc
  yosys setattr -set keep 1 t:\$*ff*
  yosys check
  if {"-flatten" in $args} {
    yosys flatten
  }
  yosys opt_expr
  yosys opt_clean
  yosys check
  yosys opt -nodffe -nosdff
  yosys opt
  yosys wreduce
  yosys peepopt
  yosys opt_clean
  yosys alumacc
  if {"-noshare" ni $args} {
    yosys share
  }
  yosys opt
  yosys memory -nomap -nowiden
  yosys opt_clean
}

# Fine synthesis, with the flops of mapped arrays kept as well
# Left alone, the read scheduler's page array, once mapped, merged into
# free_first and free_second, which the RTL loads alike. The read-port
# copies are left free to merge, so that one copy serves every array that
# is read at the same index.
proc synth_fine {args} {
  yosys opt -fast -full
  yosys memory_map
  yosys setattr -set keep 1 t:\$*ff* w:*\$rdreg* %ci1 %d
  yosys synth {*}$args -run fine:
}

# Names of Yosys's read-port registers
# memory_dff folds the index register of a small array into its read port,
# and memory_map splits it out again as a copy with a private name, which
# write_verilog numbers in netlist order. The number moves with any RTL
# change, so A0 and A1 could not pair these flops by name. Each copy is
# named after its array and port instead, for example
# u_allocator.staged_rdreg0. It returns the count.
proc name_read_port_registers {} {
  set count 0
  foreach line [split [tee -q -s result.string select -list w:*\$rdreg*] "\n"] {
    if {![regexp {^([^/]+)/\$\\(.+)\$rdreg\[([0-9]+)\]\$q$} [string trim $line] -> module array port]} {
      continue
    }
    yosys cd $module
    yosys rename "\$\\$array\$rdreg\[$port\]\$q" "\\${array}_rdreg$port"
    yosys cd ..
    incr count
  }
  return $count
}
