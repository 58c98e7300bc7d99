# ============================================================================
# check_global_route.tcl  Overflow and slack bars before detailed routing
# ============================================================================

# Detailed routing cannot cure overflow or a missed clock, so the stage
# stops here unless the global route is clean and timing is within these
# bars.
set setup_bar -0.10
set hold_bar  -0.05

# ============================================================================
# Overflow
# ============================================================================

# The repairs reroute only the nets that they touch. All nets are routed
# again here, so that the report below is this route's own, written with
# each gcell edge over its capacity and not written when there is none.
set congestion $::env(REPORTS_DIR)/congestion_final.rpt
file delete $congestion
global_route -congestion_iterations 50 -congestion_report_file $congestion
estimate_parasitics -global_routing

set overflow 0
if {[file exists $congestion]} {
  set report_file [open $congestion]
  set overflow [llength [regexp -all -inline -line {^violation type:} [read $report_file]]]
  close $report_file
}

# ============================================================================
# Slack
# ============================================================================

# Test pins are held low, as in operation, so that the scan paths that the
# flow leaves free do not hide the functional slack
set test_pins [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_pins
set setup_slack [worst_slack -max]
set setup_tns   [total_negative_slack -max]
set hold_slack  [worst_slack -min]
set hold_tns    [total_negative_slack -min]
unset_case_analysis $test_pins

# ============================================================================
# Verdict
# ============================================================================

set report [open $::env(REPORTS_DIR)/5_global_route_check.rpt w]
puts $report [format "%-28s %10s %10s" Figure Value Bar]
puts $report [format "%-28s %10d %10d" "Overflowing gcell edges" $overflow 0]
puts $report [format "%-28s %10.3f %10.3f" "Setup WNS (ns)" $setup_slack $setup_bar]
puts $report [format "%-28s %10.3f %10s" "Setup TNS (ns)" $setup_tns -]
puts $report [format "%-28s %10.3f %10.3f" "Hold WNS (ns)" $hold_slack $hold_bar]
puts $report [format "%-28s %10.3f %10s" "Hold TNS (ns)" $hold_tns -]
close $report

set report_file [open $::env(REPORTS_DIR)/5_global_route_check.rpt]
puts [read $report_file]
close $report_file

if {$overflow > 0 || $setup_slack < $setup_bar || $hold_slack < $hold_bar} {
  utl::error FLW 962 "Global route misses its bars, see 5_global_route_check.rpt"
}
