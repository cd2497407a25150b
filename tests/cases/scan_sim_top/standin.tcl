# Stand-in databases of both levels for the scan shift cases: two slices of four short chains in a top of four own chains
set platform $::env(FLOW_HOME)/platforms/asap7
set cases $::env(CASES)
set out $::env(OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# slice
read_verilog $cases/link_slice.v
link_design link_slice
initialize_floorplan -die_area {0 0 12 10} -core_area {1.08 1.08 10.8 8.91} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
write_db $out/link_slice.odb
write_abstract_lef $out/link_slice.lef
