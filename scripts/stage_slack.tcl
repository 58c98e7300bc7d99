# ============================================================================
# stage_slack.tcl  Worst setup slack by unit at one flow stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLACK_STAGE).odb $::env(SLACK_SDC)

if {$::env(SLACK_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(SLACK_PARASITICS)
}

set report [open $::env(SLACK_REPORT) w]
puts $report "Setup slack at the slow corner, stage $::env(SLACK_STAGE), parasitics from $::env(SLACK_PARASITICS)"
puts $report ""
puts $report [format "%-36s %10s %8s" Unit "Slack(ns)" Paths]
set unit_pins {}

# ============================================================================
# Units
# ============================================================================

foreach {unit pattern} {
  decimator   u_core.u_decimator.*
  compressor  u_core.u_compressor.*
  packer      u_core.u_packer.*
  lane_0      u_core.u_lane0.*
  lane_1      u_core.u_lane1.*
  bist        u_core.u_bist_*
  ring        u_core.u_ring.*
  regfile     u_core.u_regfile.*
} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
      lappend pins [get_pins -quiet [get_full_name $cell]/D]
    }
  }
  if {[llength $pins] == 0} {
    puts $report [format "%-36s %10s %8d" $unit none 0]
    continue
  }
  lappend unit_pins $unit $pins
  set paths [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 951 "No timed path ends in $unit"
  }
  set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  puts $report [format "%-36s %10.3f %8d" $unit $slack [llength $pins]]
}

# ============================================================================
# Worst path of each unit
# ============================================================================

puts $report ""
close $report
foreach {unit pins} $unit_pins {
  report_checks -to $pins -path_delay max -corner slow -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $::env(SLACK_REPORT)
}
