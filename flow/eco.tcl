# ============================================================================
# eco.tcl  Last repairs on the routed database in every mode
# ============================================================================

# The flow times one functional SDC, with test_mode held low. Sign-off
# times func, shift and bist apart, each with its own case analysis and
# port constraints, so this stage reads all three modes at the slow and
# fast corners and repairs what the flow could not see, such as hold from
# ring_sel and ring_sdi, which the tester drives from 0 ns in shift mode.

set root    [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/5_route.odb
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Modes and scenes
# ============================================================================

# Sign-off holds the test pins by case analysis in each mode
unset -nocomplain ::env(DRTX_TEST_PINS_FREE)
foreach mode {func shift bist} {
  read_sdc -mode $mode $root/constraints/drtx_$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco_before.spef
read_spef -name routed $results/5_4_eco_before.spef

foreach mode {func shift bist} {
  foreach {corner libs} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef routed
  }
}

proc report_slacks {title} {
  set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
  puts $report "$title"
  puts $report [format "  %-12s %10s %10s %10s %10s" Scene "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
  foreach mode {func shift bist} {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts $report [format "  %-12s %10.3f %10.3f %10.3f %10.3f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  close $report
}

file delete $reports/5_4_eco.rpt
report_slacks "Before the ECO"

# ============================================================================
# Repair
# ============================================================================

remove_fillers
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

repair_design -verbose -match_cell_footprint
repair_timing -setup -setup_margin 0.0 -verbose -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -verbose -match_cell_footprint

# Only new and resized cells may move, so the rest keep their wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

global_route -end_incremental
detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ============================================================================
# Result
# ============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco_after.spef
read_spef -name repaired $results/5_4_eco_after.spef
foreach mode {func shift bist} {
  foreach {corner libs} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef repaired
  }
}
report_slacks "After the ECO"
check_antennas -report_file $reports/5_4_eco_antennas.log

file delete $results/5_4_eco_before.spef $results/5_4_eco_after.spef
write_db $results/5_4_eco.odb
