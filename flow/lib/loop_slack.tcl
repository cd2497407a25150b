# Setup slack of the slice's length and credit loop at the slow corner
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(LOOP_ODB)
# A placed database has no tree yet, and its clock stays ideal.
if {!([info exists ::env(LOOP_IDEAL_CLOCK)] && $::env(LOOP_IDEAL_CLOCK))} {
  set ::clock_tree_built 1
}
read_sdc $::env(LOOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LOOP_SPEF)] && [file exists $::env(LOOP_SPEF)]} {
  read_spef $::env(LOOP_SPEF)
  set parasitics "extracted ($::env(LOOP_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Functional mode, as sign-off times it
foreach port {scan_en test_mode} {
  set_case_analysis 0 [get_ports $port]
}

# The loop closes on the credit register. Paths that leave it also decide
# the length charged, so both ends are reported.
set credit {}
foreach cell [get_cells -quiet u_decision.credit*] {
  if {[string match {*DF*} [get_property $cell ref_name]] && [string match {u_decision.credit\[*} [get_full_name $cell]]} {
    lappend credit $cell
  }
}
if {[llength $credit] != 8} {
  puts "loop: expected 8 credit registers, found [llength $credit]"
  exit 1
}

# A path object lives only until the next search, so each is read at once.
proc worst_path {args} {
  set path [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "loop: no timed path $args"
    exit 1
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

lassign [worst_path -to $credit] into_slack into_start into_end
lassign [worst_path -from $credit] from_slack from_start from_end

# The candidate's byte count and cap load from the length pick, so their
# D pins close the same cycle from the other side.
proc registers_of {pattern} {
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if {[string match {*DF*} [get_property $cell ref_name]]} {
      lappend cells $cell
    }
  }
  return $cells
}
set cap [registers_of {u_decision.cand_cap*}]
set queued [registers_of {u_decision.cand_queued*}]
if {[llength $cap] != 4 || [llength $queued] != 16} {
  puts "loop: expected 4 cand_cap and 16 cand_queued registers, found [llength $cap] and [llength $queued]"
  exit 1
}
lassign [worst_path -to $cap] cap_slack cap_start cap_end
lassign [worst_path -to $queued] queued_slack queued_start queued_end

# Verdict against the loop margin, which each of the four ends must keep
if {![info exists ::env(LOOP_MARGIN)] || ![string is double -strict $::env(LOOP_MARGIN)]} {
  puts "loop: no LOOP_MARGIN to judge against"
  exit 1
}
set margin $::env(LOOP_MARGIN)
set short {}
foreach {name slack} [list into_credit $into_slack from_credit $from_slack into_cap $cap_slack into_queued $queued_slack] {
  if {$slack < $margin} {
    lappend short [format "%s %.1f ps" $name $slack]
  }
}
if {[llength $short]} {
  set verdict "FAIL: [join $short {, }], below $margin ps"
} else {
  set verdict "PASS: every end keeps $margin ps"
}

set out [open $::env(LOOP_REPORT) w]
puts $out [format "%-24s %s" parasitics $parasitics]
puts $out [format "%-24s %s" clock [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]]
puts $out [format "%-24s %.1f" into_credit_ps $into_slack]
puts $out [format "%-24s %s" into_credit_from $into_start]
puts $out [format "%-24s %.1f" from_credit_ps $from_slack]
puts $out [format "%-24s %s" from_credit_to $from_end]
puts $out [format "%-24s %.1f" into_cap_ps $cap_slack]
puts $out [format "%-24s %s" into_cap_path "$cap_start to $cap_end"]
puts $out [format "%-24s %.1f" into_queued_ps $queued_slack]
puts $out [format "%-24s %s" into_queued_path "$queued_start to $queued_end"]
puts $out [format "%-24s %s" margin_ps $margin]
puts $out [format "%-24s %s" verdict $verdict]
close $out

report_checks -to $credit -path_delay max -format full_clock_expanded -digits 1
report_checks -from $credit -path_delay max -format full_clock_expanded -digits 1
report_checks -to $cap -path_delay max -format full_clock_expanded -digits 1
report_checks -to $queued -path_delay max -format full_clock_expanded -digits 1
puts "loop report written"
