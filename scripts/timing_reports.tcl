# ============================================================================
# timing_reports.tcl  Timing reports of one mode and corner
# ============================================================================

set root   $::env(REPORT_ROOT)
set mode   $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set out    $::env(REPORT_OUT)
source $root/scripts/chip_views.tcl

# Each fault ends the session with a failure
proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc capture {script} {
  sta::redirect_string_begin
  if {[catch {uplevel #0 $script} message]} {
    sta::redirect_string_end
    fail $message
  }
  return [sta::redirect_string_end]
}

proc report_to {name script} {
  set text [capture $script]
  if {[string trim $text] eq ""} {
    fail "$name is empty"
  }
  set file [open [file join $::out $name] w]
  puts -nonewline $file $text
  close $file
}

proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return none
  }
  return [get_full_name $object]
}

if {[catch {

foreach lib [dict get $timing_libs $corner] {
  read_liberty $lib
}
foreach lef $chip_lefs {
  read_lef $lef
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)

read_mode_sdc $mode $root $corner
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

file mkdir $out
write_sdc -no_timestamp -digits 4 $out/constraints.sdc

# ============================================================================
# Parasitics
# ============================================================================

# Port nets join the bond pad to its pad cell by abutment and carry no wire,
# so the extraction leaves them out. Any other net without parasitics fails.
set text [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "cannot read the parasitic annotation report"
}
set bare_ports 0
foreach line [lrange [split $text \n] 1 end] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  if {[get_ports -quiet $pin] ne ""} {
    incr bare_ports
  } elseif {[regexp {^u_pad_\S+/pad$} $pin]} {
    incr bare_ports
  } else {
    fail "net of $pin has no parasitics"
  }
}
if {$bare_ports != $unannotated} {
  fail "read $bare_ports of $unannotated unannotated drivers"
}

# ============================================================================
# Clocks
# ============================================================================

report_to clocks.rpt {
  report_clock_properties
}

# ============================================================================
# Slack by clock pair
# ============================================================================

# Every timed endpoint's worst path, with launch clock, capture clock and
# check, gives worst slack and TNS for each pair
proc clock_pairs {side} {
  set rows [dict create]
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "no $side path was found"
  }
  foreach end $ends {
    set key [list [name_of [get_property $end startpoint_clock]] \
                  [name_of [get_property $end endpoint_clock]] [$end check_role]]
    set slack [get_property $end slack]
    if {![dict exists $rows $key]} {
      dict set rows $key [list $slack 0.0 0 0]
    }
    lassign [dict get $rows $key] worst total count failing
    dict set rows $key [list [expr {min($worst, $slack)}] \
      [expr {$total + min(0.0, $slack)}] [incr count] [expr {$failing + ($slack < 0)}]]
  }
  return $rows
}

proc write_pairs {name title rows} {
  set file [open [file join $::out $name] w]
  puts $file "$title, mode $::mode, corner [dict get $::corner_names $::corner]"
  puts $file ""
  puts $file [format "%-10s %-10s %-16s %12s %12s %9s %8s" \
    Launch Capture Check "Worst (ns)" "TNS (ns)" Endpoints Failing]
  puts $file [string repeat - 83]
  set worst 1e9
  set total 0.0
  set failing 0
  foreach key [lsort -real -index 1 [lmap {key row} $rows { list $key [lindex $row 0] }]] {
    set key [lindex $key 0]
    lassign [dict get $rows $key] pair_worst pair_total count pair_failing
    puts $file [format "%-10s %-10s %-16s %12.3f %12.3f %9d %8d" \
      {*}$key $pair_worst $pair_total $count $pair_failing]
    set worst   [expr {min($worst, $pair_worst)}]
    set total   [expr {$total + $pair_total}]
    incr failing $pair_failing
  }
  close $file
  return [list $worst $total $failing]
}

set setup [write_pairs setup_groups.rpt "Setup, recovery and gating" [clock_pairs max]]
set hold  [write_pairs hold_groups.rpt "Hold, removal and gating" [clock_pairs min]]

# ============================================================================
# Worst paths
# ============================================================================

set fields {slew cap fanout input_pins}
report_to setup_paths.rpt {
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $fields -digits 3
}
report_to hold_paths.rpt {
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $fields -digits 3
}
# One path for each group, the worst of the session first, in full
report_to worst_setup.rpt {
  report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields $fields -digits 3
}
report_to worst_hold.rpt {
  report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields $fields -digits 3
}

# ============================================================================
# Port budgets
# ============================================================================

# The delays are read back from the constraints as the timer holds them
set budgets [dict create]
set held    [dict create]
set clocked [dict create]
set input [open $out/constraints.sdc r]
while {[gets $input line] >= 0} {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*)\[get_ports \{([^\}]+)\}\]$} \
         $line -> direction delay clock options ports]} {
    set sides {}
    foreach side {min max} {
      if {"-$side" in $options || ("-min" ni $options && "-max" ni $options)} {
        lappend sides $side
      }
    }
    foreach port $ports {
      foreach side $sides {
        dict lappend budgets $port [list $direction $clock $side $delay]
      }
    }
  } elseif {[regexp {^set_(input|output)_delay} $line]} {
    fail "cannot read port delay: $line"
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> value ports]} {
    foreach port $ports {
      dict set held $port $value
    }
  } elseif {[regexp {^create_(?:generated_)?clock .*\[get_ports \{([^\}]+)\}\]$} $line -> ports]} {
    foreach port $ports {
      dict set clocked $port 1
    }
  }
}
close $input

# Ports are grouped by bus and by the clock of their delays
set groups [dict create]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set direction [get_property [get_ports $port] direction]
  if {$direction ni {input output inout}} {
    continue
  }
  regsub {\[\d+\]$} $port {} bus
  if {[dict exists $budgets $port]} {
    set clocks [lsort -unique [lmap entry [dict get $budgets $port] { lindex $entry 1 }]]
    set how [join $clocks ,]
  } elseif {[dict exists $held $port]} {
    set how "constant [dict get $held $port]"
  } elseif {[dict exists $clocked $port]} {
    set how clock
  } else {
    set how none
  }
  dict lappend groups [list $bus $direction $how] $port
}

proc group_slack {direction ports side} {
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $way [get_ports $ports] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return -
  }
  return [format %.3f $worst]
}

set file [open $out/ports.rpt w]
puts $file "Port budgets, mode $mode, corner [dict get $corner_names $corner]"
puts $file ""
puts $file [format "%-12s %-6s %5s %-20s %9s %9s %11s %11s" \
  Group Dir Bits "Clock or state" "Min (ns)" "Max (ns)" "Setup (ns)" "Hold (ns)"]
puts $file [string repeat - 90]
set port_worst 1e9
dict for {key ports} $groups {
  lassign $key bus direction how
  set delays [dict create min {} max {}]
  foreach port $ports {
    if {[dict exists $budgets $port]} {
      foreach entry [dict get $budgets $port] {
        dict lappend delays [lindex $entry 2] [lindex $entry 3]
      }
    }
  }
  set shown {}
  foreach side {min max} {
    set values [lsort -real -unique [dict get $delays $side]]
    if {[llength $values] == 0} {
      lappend shown -
    } elseif {[llength $values] == 1} {
      lappend shown [format %.3f $values]
    } else {
      lappend shown [format %.1f..%.1f [lindex $values 0] [lindex $values end]]
    }
  }
  set slacks [list [group_slack $direction $ports max] [group_slack $direction $ports min]]
  foreach slack $slacks {
    if {$slack ne "-"} {
      set port_worst [expr {min($port_worst, $slack)}]
    }
  }
  puts $file [format "%-12s %-6s %5d %-20s %9s %9s %11s %11s" \
    $bus $direction [llength $ports] $how {*}$shown {*}$slacks]
}
close $file

# ============================================================================
# Slew, capacitance and fanout
# ============================================================================

# The outside pins of the output pads face the board's 5 pF, above the
# pads' Liberty limits though inside their tables. Sign-off lists them, so
# they are counted apart here.
set limits [dict create]
set text ""
foreach kind {max_slew max_capacitance max_fanout} {
  append text "Worst margins\n" [capture [list report_check_types -$kind -max_count 40]]
  set violators [capture [list report_check_types -$kind -violators -max_count 100000000]]
  append text "\nViolations\n" $violators "\n"
  set core 0
  set pads 0
  foreach line [split $violators \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
      if {[regexp {^u_pad_\S+/pad$} $pin]} {
        incr pads
      } else {
        incr core
      }
    }
  }
  dict set limits $kind [list $core $pads]
}
set file [open $out/limits.rpt w]
puts $file "Slew, capacitance and fanout, mode $mode, corner [dict get $corner_names $corner]\n"
puts -nonewline $file $text
close $file

# ============================================================================
# Summary
# ============================================================================

set file [open $out/summary.rpt w]
puts $file [format "%-6s %-16s %10s %10s %6s %10s %10s %6s %11s %11s %11s %6s" \
  Mode Corner "Setup WNS" "Setup TNS" Fail "Hold WNS" "Hold TNS" Fail \
  Slew Cap Fanout Ports]
set counts [lmap kind {max_slew max_capacitance max_fanout} { join [dict get $limits $kind] + }]
puts $file [format "%-6s %-16s %10.6f %10.3f %6d %10.6f %10.3f %6d %11s %11s %11s %6.3f" \
  $mode [dict get $corner_names $corner] {*}$setup {*}$hold {*}$counts $port_worst]
close $file

} message]} {
  fail $message
}
