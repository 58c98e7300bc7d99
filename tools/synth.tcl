# ============================================================================
# synth.tcl  Flat gatesyn synthesis of the chip
# ============================================================================

lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ============================================================================
# Libraries
# ============================================================================

# The first Liberty file sets the units, so the standard cells come first
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Scan flops are left to the scan swap after the floorplan, so that no
# enable register is built from one. Clock gates and delay cells are only
# placed by hand or by layout.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dlygate*
}

set_thread_count 4

# ============================================================================
# Design
# ============================================================================

read_rtl -top $top {*}$rtl_files

# Registers stay one to one with the RTL for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# A clock gate that the RTL holds open is still kept. Kit cells sit in
# wrappers as u_cell, and asking every register for its ref_name would warn.
set clock_gates {}
foreach cell [get_cells -hierarchical *u_cell] {
  if {[string match sg13g2_slgcp_* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# ============================================================================
# Synthesis
# ============================================================================

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

# The equivalence reference is read from the same sources as the netlist
write_reference -findings $out_dir/$top.ref.findings $out_dir/$top.ref.v

# ============================================================================
# Reports
# ============================================================================

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

set classes {pad macro flop clock_gate buffer logic}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}

foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    sg13g2_IOPad*    { set class pad }
    RM_IHPSG13_*     { set class macro }
    sg13g2_*df*      { set class flop }
    sg13g2_*lgcp*    { set class clock_gate }
    sg13g2_buf_*     { set class buffer }
    default          { set class logic }
  }
  incr count($class)
  set area($class) [expr {$area($class) + [get_property $cell area]}]
}

set standard_count 0
set standard_area 0.0
foreach class {flop clock_gate buffer logic} {
  incr standard_count $count($class)
  set standard_area [expr {$standard_area + $area($class)}]
}

set summary [open $out_dir/synth_summary.txt w]
puts $summary [format "%-34s %8s %14s" "Group" "Cells" "Area (um2)"]
foreach class $classes {
  puts $summary [format "%-34s %8d %14.1f" $class $count($class) $area($class)]
}
puts $summary [format "%-34s %8d %14.1f" "standard cells" \
  $standard_count $standard_area]
puts $summary [format "%-34s %8d %14.1f" "standard cells without buffers" \
  [expr {$standard_count - $count(buffer)}] \
  [expr {$standard_area - $area(buffer)}]]
close $summary
