# A small fabric_ingress for the flat timing cases: eight link_slice copies in a chain between two registers
# usage: tclsh small_design.tcl FOLDER

set folder [lindex $argv 0]
file mkdir $folder

proc write_file {name text} {
  global folder
  set out [open [file join $folder $name] w]
  puts -nonewline $out $text
  close $out
}

# netlists
# The slice's path from first to second passes cells of all three
# flavours, so that each corner's Liberty list is exercised.
write_file link_slice.v {module link_slice (clk, feed_data, adapter_data);
  input clk;
  input feed_data;
  output adapter_data;
  wire first_q;
  wire chain_1;
  wire chain_2;
  wire chain_3;
  wire chain_4;
  wire second_q;
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(feed_data), .QN(first_q));
  INVx1_ASAP7_75t_R inverter_1 (.A(first_q), .Y(chain_1));
  INVx1_ASAP7_75t_R inverter_2 (.A(chain_1), .Y(chain_2));
  INVx1_ASAP7_75t_SL inverter_3 (.A(chain_2), .Y(chain_3));
  INVx1_ASAP7_75t_L inverter_4 (.A(chain_3), .Y(chain_4));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(chain_4), .QN(second_q));
  DFFHQNx1_ASAP7_75t_R third (.CLK(clk), .D(second_q), .QN(adapter_data));
endmodule
}

set top "module fabric_ingress (clk, pipe_data, status_data);\n  input clk;\n  input pipe_data;\n  output status_data;\n"
append top "  wire entry_q;\n"
for {set i 0} {$i < 8} {incr i} {
  append top "  wire link_$i;\n"
}
append top "  DFFHQNx1_ASAP7_75t_R entry (.CLK(clk), .D(pipe_data), .QN(entry_q));\n"
set feed entry_q
for {set i 0} {$i < 8} {incr i} {
  append top "  link_slice u_slice$i (.clk(clk), .feed_data($feed), .adapter_data(link_$i));\n"
  set feed link_$i
}
append top "  DFFHQNx1_ASAP7_75t_R exit (.CLK(clk), .D(link_7), .QN(status_data));\nendmodule\n"
write_file fabric_ingress.v $top

# parasitics
# Every node carries 0.5 fF, and 0.1 kohm joins the driver to each sink.
proc spef {design ports nets} {
  set text "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$design\"\n*DATE \"none\"\n*VENDOR \"none\"\n*PROGRAM \"small_design.tcl\"\n"
  append text "*VERSION \"1\"\n*DESIGN_FLOW \"NETLIST_TYPE_VERILOG\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n"
  append text "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 UH\n\n*PORTS\n"
  foreach {port direction} $ports {
    append text "$port $direction\n"
  }
  foreach {net driver sinks} $nets {
    set nodes [concat [list $driver] $sinks]
    append text "\n*D_NET $net [format %.2f [expr {0.5 * [llength $nodes]}]]\n*CONN\n"
    foreach node $nodes {
      lassign $node name direction
      set kind [expr {[string first : $name] >= 0 ? "*I" : "*P"}]
      append text "$kind $name $direction\n"
    }
    append text "*CAP\n"
    set index 0
    foreach node $nodes {
      append text "[incr index] [lindex $node 0] 0.5\n"
    }
    append text "*RES\n"
    set index 0
    foreach node $sinks {
      append text "[incr index] [lindex $driver 0] [lindex $node 0] 0.1\n"
    }
    append text "*END\n"
  }
  return $text
}

write_file link_slice.spef [spef link_slice {clk I feed_data I adapter_data O} {
  clk {clk I} {{first:CLK I} {second:CLK I} {third:CLK I}}
  feed_data {feed_data I} {{first:D I}}
  first_q {first:QN O} {{inverter_1:A I}}
  chain_1 {inverter_1:Y O} {{inverter_2:A I}}
  chain_2 {inverter_2:Y O} {{inverter_3:A I}}
  chain_3 {inverter_3:Y O} {{inverter_4:A I}}
  chain_4 {inverter_4:Y O} {{second:D I}}
  second_q {second:QN O} {{third:D I}}
  adapter_data {third:QN O} {{adapter_data O}}
}]

set clock_sinks {{entry:CLK I} {exit:CLK I}}
set nets {}
set feed {entry:QN O}
set feed_net entry_q
for {set i 0} {$i < 8} {incr i} {
  lappend clock_sinks [list u_slice$i:clk I]
  lappend nets $feed_net $feed [list [list u_slice$i:feed_data I]]
  set feed [list u_slice$i:adapter_data O]
  set feed_net link_$i
}
lappend nets $feed_net $feed {{exit:D I}}
lappend nets status_data {exit:QN O} {{status_data O}}
write_file fabric_ingress.spef [spef fabric_ingress {clk I pipe_data I status_data O} [concat \
  [list clk {clk I} $clock_sinks pipe_data {pipe_data I} {{entry:D I}}] $nets]]

# constraints, with the margins of the real design (ps)
write_file constraints.sdc {create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk -max 400 [get_ports pipe_data]
set_input_delay -clock clk -min 40 [get_ports pipe_data]
set_output_delay -clock clk -max 400 [get_ports status_data]
set_output_delay -clock clk -min 0 [get_ports status_data]
}
