# Clock tree hook: tap delays, reports, scan order, then the budgets and repair
source [file join [file dirname [info script]] clock_taps.tcl]
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/scan_order.tcl
source $::env(FLOW_LIB)/timing_summary.tcl

report_clock_tree $::env(REPORTS_DIR)/4_clock_tree.txt

# slice clock pins
# A slice's registers see this arrival plus the insertion delay in its
# Liberty view. The last two columns place that against the top's
# registers, as the mean of the view's range less the top's earliest and
# latest register at SS.
set tree [clock_tree_figures]
set out [open $::env(REPORTS_DIR)/4_slice_clocks.txt w]
puts $out [format "%-10s %-28s %9s %9s %9s %9s" slice net pin_slow pin_fast after_min before_max]
foreach iterm $slice_pins {
  set pin [timing_pin $iterm]
  set arrival [pin_arrival $pin]
  set inside [expr {[dict get $arrival slow] + ([dict get $insertion slow min] + [dict get $insertion slow max]) / 2.0}]
  set line [format "%-10s %-28s %9.1f %9.1f %9.1f %9.1f" [[$iterm getInst] getName] [[$iterm getNet] getName] \
    [dict get $arrival slow] [dict get $arrival fast] \
    [expr {$inside - [dict get $tree slow min]}] [expr {[dict get $tree slow max] - $inside}]]
  puts $out $line
  utl::info FLW 930 "Slice clock $line"
}
close $out

# Scan order by clock leaf
# The chains were stitched by location before there was a tree. Each now
# runs through its own flops leaf by leaf, latest arrival first, so that a
# shift hop, a bare QN to SI wire, seldom reaches a flop clocked later
# than its own.
scan_restitch_by_leaf 4 $::env(SCAN_ARRIVAL_BIN)
estimate_parasitics -placement

# Chain ends
# The restitch starts and ends a chain at its latest and earliest leaves,
# which can lie across the die from the ports. In top-cts-4 the tail of
# chain 1 stayed in the east pass-through stage, with 528 um of wire to
# scan_out[1] (-208.7 ps of setup in func mode, within the test ports' 40%
# of the period), so both ends are pulled to their ports. A synchronizer's
# first stage never ends a chain.
scan_pin_chain_ends 4 {^u_reset_synchronizer[./]first_stage}
scan_buffer_outputs 4
estimate_parasitics -placement

# Long wires
# A chain's flops can lie at both ends of the die, and a snake row then
# jumps across it in one hop (up to 680 um, -1.1 ns of setup on SI in
# func mode in top-cts-3). The spine's feeds to the doors run up to 560 um
# with eight loads, and on global-route parasitics they took 1,050 ps
# (top-cts-3). Every wire longer than LONG_WIRE_SPACING gets repeaters at
# that spacing here, since setup repair left them as they were.
repair_design -max_wire_length $::env(LONG_WIRE_SPACING)
estimate_parasitics -placement

set hops [scan_hop_hold]
utl::info FLW 932 [format "Scan hops after the restitch: %d of %d fail hold at FF by %.1f ps at worst (scan_en at 1)." \
  [dict get $hops failing] [dict get $hops hops] [dict get $hops worst]]

if {[info exists ::env(CTS_SNAPSHOTS)] && $::env(CTS_SNAPSHOTS)} {
  write_db $::env(RESULTS_DIR)/4_1_restitched.odb
}

source $::env(FLOW_LIB)/cts_repair.tcl

# The repair moves the tree's mean arrival, which the port budgets follow
# (FLW-0969 in top-cts-10).
read_sdc $::env(FLOW_SDC)

# Clock slew, hold buffers by class, and the scan paths by mode
source [file join [file dirname [info script]] hold_classes.tcl]
set report $::env(REPORTS_DIR)/4_cts_timing.txt
lassign [clock_pin_slews $::env(CLOCK_MAX_SLEW)] pins over worst worst_pin
utl::info FLW 961 [format "Clock pins above %s ps of slew at SS: %d of %d, worst %.1f ps at %s." \
  $::env(CLOCK_MAX_SLEW) $over $pins $worst $worst_pin]
set out [open $report a]
puts $out [format "clock_pins_over_%s_ps %d of %d (worst %.1f ps at %s)" $::env(CLOCK_MAX_SLEW) $over $pins $worst $worst_pin]
close $out
report_hold_classes $report
report_scan_modes $report
