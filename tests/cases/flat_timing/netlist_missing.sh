# expect: missing
# No final netlist of the top
export FLAT_TOP_NETLIST=$design/absent.v
