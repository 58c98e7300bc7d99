# ============================================================================
# read_views.tcl  Timer read-back of netlist, parasitics, SDC and Liberty
# ============================================================================

set root   $::env(READ_ROOT)
set views  $::env(READ_VIEWS)
set top    $::env(READ_TOP)
set out    $::env(READ_OUT)
set part   $::env(READ_PART)
set corner $::env(READ_CORNER)
source $root/scripts/chip_views.tcl

set faults 0
proc fault {message} {
  puts "READ FAIL $message"
  incr ::faults
}

proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fault $message
  }
  return $text
}

proc link_netlist {} {
  foreach lib [dict get $::kit_libs $::corner] {
    read_liberty $lib
  }
  read_verilog $::views/$::top.v
  if {![link_design $::top]} {
    fault "the netlist does not link against the kit's $::corner libraries"
  }
}

# Nominal voltage and temperature from a library's header
proc operating_point {file} {
  set channel [open $file]
  set text [read $channel 20000]
  close $channel
  if {[regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage]
      && [regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature]} {
    return [format "%.2f V and %.0f C" $voltage $temperature]
  }
  return none
}

# Ports of the netlist, one bit a line
proc port_list {} {
  set names {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {input output inout}} {
      lappend names "[get_full_name $port] $direction"
    }
  }
  return [lsort -dictionary $names]
}

# ============================================================================
# Netlist and parasitics of one corner
# ============================================================================

if {$part eq "netlist"} {
  link_netlist
  set file [open $out/ports.txt w]
  puts $file [join [port_list] \n]
  close $file

  set spef $views/${top}_$corner.spef
  if {![file exists $spef]} {
    fault "$spef is missing"
  } elseif {![read_spef $spef]} {
    fault "$spef cannot be read"
  }

  # Every driver must be annotated, apart from the port nets, which join
  # a bond pad to its pad by abutment and carry no wire
  set text [capture {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fault "cannot read the annotation report"
  } else {
    set bare 0
    foreach line [split $text \n] {
      set pin [string trim $line]
      if {$pin eq "" || [string match Found* $pin]} {
        continue
      }
      if {[get_ports -quiet $pin] ne "" || [regexp {^u_pad_\S+/pad$} $pin]} {
        incr bare
      } else {
        fault "$pin drives a net without parasitics"
      }
    }
    if {$partial > 0} {
      fault "$partial drivers are partly annotated"
    }
    set nets [llength [get_nets *]]
    puts "READ PASS $corner parasitics: $nets nets, $bare port nets without wire"
  }

# ============================================================================
# Constraints of one mode
# ============================================================================

} elseif {$part eq "mode"} {
  set mode $::env(READ_MODE)
  link_netlist
  read_spef $views/${top}_$corner.spef
  set sdc $views/${top}_$mode.sdc
  if {![file exists $sdc]} {
    fault "$sdc is missing"
  } else {
    read_sdc $sdc
    # A forwarded clock leaves on its own output port, which has no output
    # delay and is no endpoint. Each other finding of check_setup fails.
    set forwarded {}
    foreach clock [all_clocks] {
      if {[get_property $clock is_generated]} {
        foreach source [get_property $clock sources] {
          lappend forwarded [get_full_name $source]
        }
      }
    }
    set text [capture {check_setup -verbose}]
    set clean 1
    set excused {}
    set finding ""
    foreach line [split $text \n] {
      if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> finding]} {
        continue
      }
      set name [string trim $line]
      if {$name eq ""} {
        continue
      }
      if {$finding in {"output ports missing set_output_delay" "unconstrained endpoints"} && $name in $forwarded} {
        lappend excused $name
      } else {
        fault "check_setup of $mode: $finding: $name"
        set clean 0
      }
    }
    set setup [capture {report_worst_slack -max -digits 3}]
    set hold  [capture {report_worst_slack -min -digits 3}]
    if {![regexp {worst slack max (\S+)} $setup -> setup] || ![regexp {worst slack min (\S+)} $hold -> hold]} {
      fault "$mode times no path"
    } elseif {$clean} {
      puts "READ PASS $mode constraints: check_setup clean but for the forwarded clocks\
        [lsort -unique $excused], worst slack at $corner setup $setup ns, hold $hold ns"
    }
  }

# ============================================================================
# Liberty view of one mode and corner
# ============================================================================

} elseif {$part eq "model"} {
  set mode $::env(READ_MODE)
  set lib $views/${top}_${mode}_$corner.lib
  set sdc $views/${top}_$mode.sdc
  if {![file exists $lib] || [catch {read_liberty $lib} message]} {
    fault "$lib cannot be read"
  } elseif {[get_libs -quiet ${top}_${mode}_$corner] eq ""} {
    fault "$lib holds no library ${top}_${mode}_$corner"
  } elseif {[get_lib_cells -quiet */$top] eq ""} {
    fault "$lib has no cell $top"
  } elseif {![file exists $sdc]} {
    fault "$sdc is missing"
  } else {
    # The model's operating point must be the one of its corner's cells
    set point [operating_point $lib]
    set cells [operating_point [lindex [dict get $timing_libs $corner] 0]]
    if {$point eq "none" || $point ne $cells} {
      fault "$lib is timed at $point, the $corner cells at $cells"
    }

    # Ports that the mode holds constant
    set channel [open $sdc]
    set held {}
    foreach line [split [read $channel] \n] {
      if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $line -> names]} {
        lappend held {*}$names
      }
    }
    close $channel

    # The cell's pins must be the netlist's ports. Buses are listed by bit.
    set file [open $out/ports.txt]
    set ports [split [string trim [read $file]] \n]
    close $file
    set names [lmap pin [get_lib_pins */$top/*] { get_name $pin }]
    set pins {}
    foreach pin [get_lib_pins */$top/*] {
      set name [get_name $pin]
      if {[lsearch -glob $names "$name\\\[*"] < 0} {
        lappend pins "$name [get_property $pin direction]"
      }
    }
    set pins [lsort -dictionary $pins]
    if {$pins ne $ports} {
      set missing {}
      foreach port $ports {
        if {$port ni $pins} {
          lappend missing $port
        }
      }
      set extra {}
      foreach pin $pins {
        if {$pin ni $ports} {
          lappend extra $pin
        }
      }
      fault "$top pins of $lib differ from the netlist: missing {$missing}, extra {$extra}"
    }

    # A board around the chip, which times the clock-to-output of one
    # lane data pin at the board's 5 pF
    set widths [dict create]
    foreach port $ports {
      lassign $port name direction
      if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
        dict incr widths $bus
      } else {
        set bus $name
        dict set widths $bus 0
      }
      dict set directions $bus $direction
    }
    set file [open $out/board_${mode}_$corner.v w]
    puts $file "module board ([join [dict keys $widths] {, }]);"
    dict for {bus width} $widths {
      set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
      puts $file "  [dict get $directions $bus] $range$bus;"
    }
    puts $file "  $top chip ([join [lmap bus [dict keys $widths] { format .%s(%s) $bus $bus }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $out/board_${mode}_$corner.v
    link_design board

    # A pin that the bus declares but whose own group is lost still exists,
    # without arcs, so each pin must carry an arc of the model. A port that
    # the mode holds must carry none. The wire from the board counts as one
    # edge of an input.
    foreach pin [get_pins chip/*] {
      set edges [expr {[llength [get_timing_edges -from $pin]] + [llength [get_timing_edges -to $pin]]}]
      if {[get_property $pin direction] eq "output"} {
        set edges [llength [get_timing_edges -to $pin]]
      } else {
        incr edges -1
      }
      set name [get_property $pin lib_pin_name]
      if {$name in $held && $edges > 0} {
        fault "[get_full_name $pin] is held in $mode but has a timing arc in $lib"
      } elseif {$name ni $held && $edges < 1} {
        fault "[get_full_name $pin] has no timing arc in $lib"
      }
    }

    # The clock of the lane data pin differs by mode
    set data [get_pins {chip/lane0_data[0]}]
    set clocks [lsort -unique [lmap edge [get_timing_edges -to $data] {
      get_property [get_property $edge from_pin] lib_pin_name
    }]]
    if {[llength $clocks] != 1} {
      fault "lane0_data\[0\] has arcs from {$clocks} in $lib, not from one clock"
    } else {
      create_clock -name $clocks -period 10 [get_ports $clocks]
      set_load 5.0 [get_ports {lane0_data[0]}]
      set_output_delay 0 -clock $clocks [get_ports {lane0_data[0]}]
      set ends [find_timing_paths -to [get_ports {lane0_data[0]}] -path_delay max]
      if {[llength $ends] != 1} {
        fault "no clock-to-output arc from $clocks to lane0_data\[0\] in $lib"
      } else {
        set delay [expr {10.0 - [get_property [lindex $ends 0] slack]}]
        puts [format "CLOCK TO OUTPUT %s %s %s %.4f" $mode $corner $clocks $delay]
        if {$faults == 0} {
          puts "READ PASS $mode $corner Liberty: cell $top, [llength $pins] pins, each with an arc\
            but the held [lsort $held], at $point"
        }
      }
    }
  }
} else {
  fault "unknown part $part"
}

puts "READ DONE $part faults $faults"
exit [expr {$faults > 0}]
