# Fine-grained Yosys netlist of the slice RTL, the reference of the A1 checks
yosys -import

foreach library $::env(REFERENCE_LIBERTY) {
  read_liberty -lib $library
}

# front end as in the flow's synthesis
# The read-port registers below are numbered by the order of the array's
# read ports, which follows the front end, so it must be the flow's own.
# The flow's opt_clean -purge is left out, since it drops the names of
# wires that alias a port (offset, advance and remaining among them).
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top link_slice {*}$::env(REFERENCE_RTL)
hierarchy -check -top link_slice
setattr -unset init
# The flow keeps slice_cap_count whole, and the reference flattens it with the rest.
setattr -mod -unset keep_hierarchy *

# every named wire kept
# The coarse steps are the flow's own, so that arrays and state registers
# keep the flow's flop names.
source flow/lib/read_port_names.tcl
yosys proc
flatten
setattr -set keep 1 w:*
synth_coarse -top link_slice -flatten -noabc
synth_fine -top link_slice -noabc
opt_clean

# read-port registers named as in the flow
set count [name_read_port_registers]
log "reference: read-port registers named: $count"

write_json $::env(REFERENCE_JSON)
