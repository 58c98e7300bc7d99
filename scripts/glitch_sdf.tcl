# ============================================================================
# glitch_sdf.tcl  Typical-corner SDF and net loads of a netlist
# ============================================================================

set netlist  $::env(GLITCH_NETLIST)
set out_dir  $::env(GLITCH_OUT)
set per_load $::env(GLITCH_WIRE_PER_LOAD)
set liberty  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

read_liberty $liberty
read_verilog $netlist
link_design drtx_decimator
set_cmd_units -time ns -capacitance pF

# ============================================================================
# Clock and ports
# ============================================================================

create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay 0.25 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_transition 0.05 [all_inputs]
set_output_delay 0.0 -clock clk [all_outputs]

# The compressor's input flops and their wire
set_load 0.008 [all_outputs]

# ============================================================================
# Wires
# ============================================================================

# The netlist is not placed. Every net gets the mean wire capacitance per
# load pin of the routed release 1.1 decimator, so cell delays see a load
# near the real one. Wires add no delay of their own.
set table [open $out_dir/nets.tsv w]
set loads_file [open $out_dir/loads.tcl w]
puts $table "net\tloads\tpin_pf\twire_pf\tdriver_cell\tdriver_pin\tkind"
foreach net [get_nets *] {
  set loads 0
  set pin_cap 0.0
  set driver_cell port
  set driver_pin [get_full_name $net]
  set kind input
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin direction] eq "input"} {
      incr loads
      set pin_cap [expr {$pin_cap + [get_property [get_lib_pins */$cell/[get_property $pin lib_pin_name]] capacitance]}]
    } else {
      set driver_cell $cell
      set driver_pin [get_full_name $pin]
      set kind [expr {[llength [get_lib_pins -quiet */$cell/CLK]] ? "register" : "logic"}]
    }
  }
  foreach port [get_ports -quiet [get_full_name $net]] {
    if {[get_property $port direction] eq "output"} {
      incr loads
      set pin_cap [expr {$pin_cap + 0.008}]
    }
  }
  set wire_cap [expr {$per_load * $loads}]
  if {[get_full_name $net] eq "clk"} {
    set kind clock
  }
  if {$wire_cap > 0.0} {
    puts $loads_file [format "set_load %.6f \[get_nets {%s}\]" $wire_cap [get_full_name $net]]
  }
  puts $table [format "%s\t%d\t%.6f\t%.6f\t%s\t%s\t%s" [get_full_name $net] $loads $pin_cap $wire_cap $driver_cell $driver_pin $kind]
}
close $table
close $loads_file
source $out_dir/loads.tcl

# ============================================================================
# Reports and SDF
# ============================================================================

report_checks -path_delay max -digits 3 > $out_dir/timing.rpt
report_checks -path_delay min -digits 3 >> $out_dir/timing.rpt
report_tns > $out_dir/slack.rpt
report_worst_slack -max >> $out_dir/slack.rpt
report_worst_slack -min >> $out_dir/slack.rpt

write_sdf -no_timestamp -include_typ -digits 4 $out_dir/typ.sdf

set counts [open $out_dir/counts.tsv w]
puts $counts "cells\tregisters\tworst_slack_ns"
puts $counts [format "%d\t%d\t%.3f" [llength [get_cells *]] [llength [all_registers -cells]] [expr {1e9 * [sta::worst_slack_cmd max]}]]
close $counts
