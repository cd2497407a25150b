# Top test enables: a buffer beside each port before repair_design
source $::env(FLOW_LIB)/floorplan.tcl

# buffer_ports ran while both enables were untouched, and repair_design
# leaves a net alone while a port drives it. Each enable therefore gets a
# buffer 2 um inside its port, and repair_design builds its tree. This runs
# ahead of the parasitics estimate: inserted after the chains were stitched
# in the placement session, the buffer stopped it with EST-0104.
lassign [die_box] x0 y0 x1 y1
foreach port {scan_en test_mode} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($x, $x0 + 2), $x1 - 2)}]
  set y [expr {min(max($y, $y0 + 2), $y1 - 2)}]
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
