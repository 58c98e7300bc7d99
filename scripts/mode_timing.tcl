# ==============================================================================
# mode_timing.tcl  Slow-corner slack of one mode on a placed database
# ==============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_db $::env(MODE_DB)
read_sdc $::env(MODE_SDC)

# Wire load from placement; propagated clocks once a tree exists
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ *clkbuf*"]] > 0 || $::env(MODE_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

puts "MODE $::env(MODE_NAME)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
