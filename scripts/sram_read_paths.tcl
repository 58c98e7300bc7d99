# ============================================================================
# sram_read_paths.tcl  SRAM read data from B_DOUT to capture
# ============================================================================

set root $::env(PATHS_ROOT)
set out  $::env(PATHS_OUT)
source $root/scripts/chip_views.tcl

foreach lib [dict get $timing_libs slow] {
  read_liberty $lib
}
foreach lef $chip_lefs {
  read_lef $lef
}
read_def $::env(PATHS_DEF)
read_mode_sdc func $root slow
set_operating_conditions -analysis_type on_chip_variation

# ============================================================================
# Parasitics
# ============================================================================

# Extraction fills the layout database only, so its result reaches the timer
# through a SPEF file. Every capacitance is scaled to the slow corner as
# sign-off scales it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
set scale [dict get $rc_scale slow]
adjust_rc -cc_factor $scale -gndc_factor $scale
file mkdir $out
set spef $out/drtx_chip_slow.spef
write_spef $spef
read_spef $spef
file delete $spef

# B_DOUT load limit
set channel [open [lindex [dict get $timing_libs slow] end] r]
set text [read $channel]
close $channel
if {![regexp {bus\s*\(\s*B_DOUT\s*\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.]+)} $text -> cap_limit]} {
  error "the SRAM library gives B_DOUT no max_capacitance"
}
unset text

# ============================================================================
# Tracing
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc manhattan {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc terminal {inst output} {
  foreach term [$inst getITerms] {
    if {$output ? [$term isOutputSignal] : [$term isInputSignal]} {
      return $term
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Capacitances in pF
proc net_cap {net} {
  return [expr {[[get_nets [$net getName]] capacitance $::scene max] * 1e12}]
}

proc wire_cap {net} {
  return [expr {[[get_nets [$net getName]] wire_capacitance $::scene max] * 1e12}]
}

# Buffers and inverters are followed from the pin's net to the first
# register. Any other load, or a second one, stops the trace.
proc trace {pin} {
  set net     [$pin getNet]
  set nets    {}
  set buffers {}
  while {1} {
    lappend nets $net
    set loads [lmap term [$net getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}
    }]
    if {[llength $loads] != 1} {
      return [list $nets $buffers NULL "[llength $loads] loads on [$net getName]"]
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $nets $buffers $load ""]
    }
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return [list $nets $buffers NULL "[$inst getName]"]
    }
    lappend buffers $inst
    set net [[terminal $inst 1] getNet]
  }
}

# ============================================================================
# Read paths
# ============================================================================

set rows {}
foreach lane {0 1} {
  foreach slot {0 1 2 3} {
    set macro [$block findInst "u_core.u_lane$lane.u_buffer.slot\\\[$slot\\\].u_sram.u_macro"]
    if {$macro eq "NULL"} {
      error "no SRAM in lane $lane slot $slot"
    }
    for {set bit 0} {$bit < 32} {incr bit} {
      set pin [$macro findITerm "B_DOUT\[$bit\]"]
      lassign [trace $pin] nets buffers register stop
      if {$register eq "NULL"} {
        error "B_DOUT\[$bit\] of lane $lane slot $slot reaches no register, trace stopped at $stop"
      }
      set start [location $pin]
      set end   [location $register]

      # Pin to pin through the buffers
      set way   0.0
      set point $start
      foreach buffer $buffers {
        set here  [location [terminal $buffer 0]]
        set way   [expr {$way + [manhattan $point $here]}]
        set point $here
      }
      set way [expr {$way + [manhattan $point $end]}]

      # The bare load is what B_DOUT would drive without the buffers
      set wires 0.0
      set caps  {}
      foreach net $nets {
        set wires [expr {$wires + [wire_cap $net]}]
        lappend caps [net_cap $net]
      }
      set last [lindex $nets end]
      set bare [expr {$wires + [net_cap $last] - [wire_cap $last]}]

      # Worst setup path into the register
      set end_pin [sta_pin $register]
      set path    [lindex [find_timing_paths -to $end_pin -path_delay max] 0]
      set arrival [dict create]
      foreach point [get_property $path points] {
        dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set launch [dict get $arrival [get_full_name [sta_pin $pin]]]
      set carry  [expr {[dict get $arrival [get_full_name $end_pin]] - $launch}]
      set buffer_delay 0.0
      foreach buffer $buffers {
        set input  [dict get $arrival [get_full_name [sta_pin [terminal $buffer 0]]]]
        set output [dict get $arrival [get_full_name [sta_pin [terminal $buffer 1]]]]
        set buffer_delay [expr {$buffer_delay + $output - $input}]
      }

      lappend rows [dict create lane $lane slot $slot bit $bit \
        distance [manhattan $start $end] way $way end $end \
        buffers [lmap buffer $buffers { $buffer getName }] \
        masters [lmap buffer $buffers { [$buffer getMaster] getName }] \
        caps $caps bare $bare carry $carry buffer_delay $buffer_delay \
        slack [get_property $path slack] \
        register [get_full_name [get_cells -of_objects $end_pin]]]
    }
  }
}

# ============================================================================
# Report
# ============================================================================

set report [open $out/sram_read_paths.rpt w]
puts $report "SRAM read data, mode func, corner slow, extracted parasitics"
puts $report "B_DOUT max_capacitance $cap_limit pF"
puts $report ""
puts $report "Distance and way in um from B_DOUT to D, the way through each buffer."
puts $report "Nets in pF from B_DOUT on, bare is the load without buffers."
puts $report "Carry in ns from B_DOUT to D on the worst setup path."
puts $report ""
puts $report [format "%-4s %-4s %-3s %8s %8s  %-30s %-16s %6s  %-18s %6s %6s  %-15s %s" \
  Lane Slot Bit Distance Way Buffers Masters Bare Nets Carry Slack "D at (um)" Register]
puts $report [string repeat - 160]
foreach row $rows {
  dict with row {
    puts $report [format "%-4d %-4d %-3d %8.1f %8.1f  %-30s %-16s %6.3f  %-18s %6.3f %6.3f  %-15s %s" \
      $lane $slot $bit $distance $way \
      [expr {[llength $buffers] ? [join $buffers ,] : "none"}] \
      [expr {[llength $masters] ? [join [string map {sg13g2_ {}} $masters] ,] : "-"}] \
      $bare [join [lmap cap $caps { format %.3f $cap }] /] $carry $slack \
      [format "%.1f %.1f" {*}$end] $register]
  }
}

# Summary by SRAM
puts $report ""
puts $report [format "%-5s %9s %9s %9s %9s %9s %9s %9s %9s" \
  SRAM Buffered "Dist min" "Dist max" "Bare max" "Pin max" "Carry max" "Buf max" "Slack min"]
puts $report [string repeat - 86]
set groups {}
foreach lane {0 1} {
  foreach slot {0 1 2 3} {
    lappend groups $lane.$slot [lmap row $rows {
      expr {[dict get $row lane] == $lane && [dict get $row slot] == $slot ? $row : [continue]}
    }]
  }
}
lappend groups all $rows
foreach {name members} $groups {
  set buffered [llength [lmap row $members { expr {[llength [dict get $row buffers]] ? 1 : [continue]} }]]
  set column [dict create]
  foreach row $members {
    dict lappend column distance [dict get $row distance]
    dict lappend column bare     [dict get $row bare]
    dict lappend column pin      [lindex [dict get $row caps] 0]
    dict lappend column carry    [dict get $row carry]
    dict lappend column delay    [dict get $row buffer_delay]
    dict lappend column slack    [dict get $row slack]
  }
  puts $report [format "%-5s %5d/%-3d %9.1f %9.1f %9.3f %9.3f %9.3f %9.3f %9.3f" \
    $name $buffered [llength $members] \
    [tcl::mathfunc::min {*}[dict get $column distance]] [tcl::mathfunc::max {*}[dict get $column distance]] \
    [tcl::mathfunc::max {*}[dict get $column bare]] [tcl::mathfunc::max {*}[dict get $column pin]] \
    [tcl::mathfunc::max {*}[dict get $column carry]] [tcl::mathfunc::max {*}[dict get $column delay]] \
    [tcl::mathfunc::min {*}[dict get $column slack]]]
}

# Buffer chains and masters
set chains  [dict create]
set masters [dict create]
foreach row $rows {
  dict incr chains [join [lmap name [dict get $row buffers] { regsub {\d+$} $name {} }] +]
  foreach master [dict get $row masters] {
    dict incr masters $master
  }
}
puts $report ""
dict for {chain count} $chains {
  puts $report [format "%-24s %4d nets" [expr {$chain eq "" ? "none" : $chain}] $count]
}
dict for {master count} $masters {
  puts $report [format "%-24s %4d cells" $master $count]
}

# Placement of registers and SRAMs
puts $report ""
foreach lane {0 1} {
  set xs [lmap row $rows { expr {[dict get $row lane] == $lane ? [lindex [dict get $row end] 0] : [continue]} }]
  set ys [lmap row $rows { expr {[dict get $row lane] == $lane ? [lindex [dict get $row end] 1] : [continue]} }]
  puts $report [format "Lane %d registers  x %7.1f to %7.1f um, y %7.1f to %7.1f um" $lane \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
foreach lane {0 1} {
  foreach slot {0 1 2 3} {
    set macro [$block findInst "u_core.u_lane$lane.u_buffer.slot\\\[$slot\\\].u_sram.u_macro"]
    set box   [$macro getBBox]
    puts $report [format "SRAM %d.%d %-2s       x %7.1f to %7.1f um, y %7.1f to %7.1f um" \
      $lane $slot [$macro getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $report

puts "Wrote $out/sram_read_paths.rpt"
