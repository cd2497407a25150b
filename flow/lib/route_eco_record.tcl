# Edit record of the route ECO
# The repair session writes what it found and changed, the router's session
# adds its violation count, and the report session reads it back.
set eco_record $::env(RESULTS_DIR)/5_4_eco_edits.txt

proc write_eco_record {record} {
  set out [open $::eco_record w]
  puts $out $record
  close $out
}

proc read_eco_record {} {
  if {![file isfile $::eco_record]} {
    utl::error FLW 986 "Route ECO: no edit record $::eco_record from the repair session."
  }
  set in [open $::eco_record]
  set record [string trim [read $in]]
  close $in
  if {[catch {dict size $record}] || ![dict exists $record repair]
      || ![dict exists $record before] || ![dict exists $record counts]} {
    utl::error FLW 986 "Route ECO: unreadable edit record $::eco_record."
  }
  return $record
}
