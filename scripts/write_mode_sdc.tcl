# ============================================================================
# write_mode_sdc.tcl  One mode's constraints as the timer reads them
# ============================================================================

set root $::env(VIEW_ROOT)
source $root/scripts/chip_views.tcl

foreach lib [dict get $timing_libs slow] {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

# Loops, conditions and pin patterns of the source are resolved here, so the
# written file is plain SDC. It names no library, and its clocks are
# propagated, as they are on the routed netlist.
read_mode_sdc $::env(VIEW_MODE) $root slow
write_sdc -no_timestamp -digits 4 $::env(VIEW_SDC)
