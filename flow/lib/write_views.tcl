# Views of a hardened level for its parent: the abstract LEF, and the Liberty of one corner a session.
# With several corners loaded, every view would get the slow clock to output.
# A routed level's views come from its parasitics, never from estimated wires.
if {[info exists ::env(VIEW_SPEF)] && ![file readable $::env(VIEW_SPEF)]} {
  error "views: no parasitics $::env(VIEW_SPEF)"
}

set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
set corner $::env(VIEW_CORNER)
foreach library [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# The view SDC has no set_driving_cell, since write_timing_model would count
# the clock port's driver into every arc.
if {[info exists ::env(VIEW_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

# Hand-off netlist, without fillers and taps as in the flow's own
if {[info exists ::env(VIEW_VERILOG)]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_VERILOG)
}
puts "views written for $corner"
