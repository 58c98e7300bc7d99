# ============================================================================
# glitch_power.tcl  Cell power of a netlist at simulated activity
# ============================================================================

set netlist  $::env(GLITCH_NETLIST)
set out_dir  $::env(GLITCH_OUT)
set activity_file $::env(GLITCH_ACTIVITY)
set table    $::env(GLITCH_TABLE)
set liberty  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

read_liberty $liberty
read_verilog $netlist
link_design drtx_decimator
set_cmd_units -time ns -capacitance pF

create_clock -name clk -period 10.0 [get_ports clk]
set_input_transition 0.05 [all_inputs]
set_load 0.008 [all_outputs]
source $out_dir/loads.tcl

# Every pin of a net takes the net's counted transitions, as the sign-off
# power check does with its own activity
source $activity_file
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {![info exists density($name)]} continue
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin {*}$density($name)
  }
  foreach port [get_ports -quiet $name] {
    if {[get_property $port direction] eq "input"} {
      sta::set_power_input_port_activity $port {*}$density($name)
    }
  }
}

# ============================================================================
# Power by instance kind
# ============================================================================

set sums [dict create]
foreach kind {register logic} {
  foreach name {internal switching leakage} {
    dict set sums "$kind $name" 0.0
  }
}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set kind [expr {[llength [get_lib_pins -quiet */$cell/CLK]] ? "register" : "logic"}]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  foreach {name value} [list internal $internal switching $switching leakage $leakage] {
    dict set sums "$kind $name" [expr {[dict get $sums "$kind $name"] + $value}]
  }
}

set out [open $table w]
puts $out "kind\tinternal_mw\tswitching_mw\tleakage_mw"
foreach kind {register logic} {
  puts $out [format "%s\t%.6f\t%.6f\t%.6f" $kind \
    [expr {1000.0 * [dict get $sums "$kind internal"]}] \
    [expr {1000.0 * [dict get $sums "$kind switching"]}] \
    [expr {1000.0 * [dict get $sums "$kind leakage"]}]]
}
close $out

report_power -digits 4
