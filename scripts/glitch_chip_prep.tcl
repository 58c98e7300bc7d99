# ============================================================================
# glitch_chip_prep.tcl  Netlist, typical-corner SDF and nets of the chip
# ============================================================================

# One session on the final layout with the sign-off extraction's typical
# parasitics, so that the simulated netlist, the SDF and the later power run
# use the same names.
set root $::env(GLITCH_ROOT)
set out  $::env(GLITCH_OUT)
set def  $::env(GLITCH_DEF)
set spef $::env(GLITCH_SPEF)
source $root/scripts/chip_views.tcl

proc fail {message} {
  puts "Error: $message"
  exit 1
}

if {[catch {

foreach lib [dict get $timing_libs typ] {
  read_liberty $lib
}
foreach lef $chip_lefs {
  read_lef $lef
}
read_def $def
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
read_mode_sdc func $root typ

# ============================================================================
# Cells without function
# ============================================================================

# Bond pads, fillers, antenna diodes and supply-only I/O cells have no
# logic. Every other master must have a Liberty cell, so that the power
# run can price it.
set block [ord::get_db_block]
set physical {}
set logic_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(bondpad_|sg13g2_fill_|sg13g2_decap_|sg13g2_antennanp|sg13g2_Filler|sg13g2_Corner)} $master]} {
    if {[lsearch -exact $physical $master] < 0} {
      lappend physical $master
    }
  } elseif {[lsearch -exact $logic_masters $master] < 0} {
    lappend logic_masters $master
  }
}
foreach master $logic_masters {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    fail "$master has no Liberty cell at the typical corner"
  }
}
puts "physical masters left out: [lsort $physical]"

write_verilog -remove_cells $physical $out/chip.v

# ============================================================================
# SDF
# ============================================================================

write_sdf -no_timestamp -digits 4 $out/typ.sdf

# ============================================================================
# Nets
# ============================================================================

set table [open $out/nets.tsv w]
puts $table "net\tloads\tdriver_cell\tdriver_pin"
set count 0
foreach net [get_nets *] {
  set loads 0
  set driver_cell port
  set driver_pin [get_full_name $net]
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[lsearch -exact $physical $cell] >= 0} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      incr loads
    } elseif {[get_property $pin direction] eq "output"} {
      set driver_cell $cell
      set driver_pin [get_full_name $pin]
    }
  }
  foreach port [get_ports -quiet [get_full_name $net]] {
    if {[get_property $port direction] eq "output"} {
      incr loads
    }
  }
  puts $table [format "%s\t%d\t%s\t%s" [get_full_name $net] $loads $driver_cell $driver_pin]
  incr count
}
close $table

set summary [open $out/prep.txt w]
puts $summary [format "nets %d" $count]
puts $summary [format "instances %d" [llength [get_cells *]]]
puts $summary [format "typical_setup_slack_ns %.3f" [worst_slack -max]]
puts $summary [format "typical_hold_slack_ns %.3f" [worst_slack -min]]
close $summary

} message]} {
  fail $message
}
puts "GLITCH CHIP PREP DONE"
