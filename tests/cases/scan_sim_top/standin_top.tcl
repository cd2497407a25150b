# Stand-in top database for the scan shift cases, with the stand-in slice as its blocks
set platform $::env(FLOW_HOME)/platforms/asap7
set cases $::env(CASES)
set out $::env(OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $out/link_slice.lef
read_verilog $cases/fabric_ingress.v
link_design fabric_ingress
initialize_floorplan -die_area {0 0 40 30} -core_area {1.08 1.08 38.88 28.89} -site asap7sc7p5t
write_db $out/fabric_ingress.odb
puts "stand-in written"
