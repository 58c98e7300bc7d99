# ============================================================================
# check_clock_tree.tcl  Clock skew, insertion and slew of one session
# ============================================================================

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# ============================================================================
# Clock slew limits
# ============================================================================

# Limits that the SDC puts on clock paths are noted as it is read
set ::clock_slew_limits {}
rename set_max_transition ::sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
    set clocks {}
    foreach object [lindex $args end] {
      if {![catch {sta::object_type $object} type] && $type eq "Clock"} {
        lappend clocks [get_full_name $object]
      }
    }
    lappend ::clock_slew_limits [list $value $clocks]
  }
  ::sdc_set_max_transition {*}$args
}

foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(CLOCK_RC_RULES)
  set spef [file join $::env(CLOCK_OUT) ${mode}_${corner}.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted
} else {
  source $::env(CLOCK_SET_RC)
  estimate_parasitics -placement
  set parasitics estimated
}

set faults 0
set report [open [file join $::env(CLOCK_OUT) ${mode}_${corner}.rpt] w]
puts $report "Mode $mode, corner $corner, $parasitics parasitics"

# ============================================================================
# Clock networks
# ============================================================================

# Each tree starts at the core side of its input pad (p2c) and ends at the
# register and macro clock pins, with the c2p inputs of the pads that
# forward a clock. Other pad pins are left out, as the board sets their
# slew. The input pad's own pin is the reference for insertion.
set network     [dict create]
set pad_arrival [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port] || [get_property $source direction] ne "input"} {
      continue
    }
    set pins {}
    foreach pin [get_fanout -from $source -trace_arcs timing] {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$iterm getMTerm] getName]
      if {![[$inst getMaster] isPad] && [[$inst getMaster] getType] ne "COVER"} {
        lappend pins $pin
      } elseif {$name in {p2c c2p}} {
        lappend pins $pin
      } elseif {[$inst findITerm p2c] ne "NULL" && $name ne "p2c"} {
        dict set pad_arrival [get_full_name $clock] [get_property $pin arrival_max_rise]
      }
    }
    dict set network [get_full_name $clock] $pins
  }
}

# ============================================================================
# Skew and insertion
# ============================================================================

# Insertion is the late arrival at each register or macro clock pin, counted
# from the input pad's pin, and skew is the spread of those arrivals. The
# board's driver charging the bond pad comes before the pad and is shown,
# not judged.
if {$corner eq $::env(CLOCK_SLOW_CORNER)} {
  set skew_limit      $::env(CLOCK_SKEW_LIMIT)
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
  puts $report ""
  puts $report [format "%-10s %6s %9s %13s %12s %10s  %s" \
    Clock Sinks "Pad (ns)" "Earliest (ns)" "Latest (ns)" "Skew (ns)" Result]
  set clocks 0
  dict for {clock pins} $network {
    set early 1e9
    set late  -1e9
    set sinks 0
    foreach pin $pins {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $early} {
        set early     $arrival
        set early_pin [get_full_name $pin]
      }
      if {$arrival > $late} {
        set late     $arrival
        set late_pin [get_full_name $pin]
      }
      incr sinks
    }
    if {$sinks == 0} {
      continue
    }
    incr clocks
    set pad    [expr {[dict exists $pad_arrival $clock] ? [dict get $pad_arrival $clock] : 0.0}]
    set early  [expr {$early - $pad}]
    set late   [expr {$late - $pad}]
    set skew   [expr {$late - $early}]
    set result pass
    if {$skew > $skew_limit || $late > $insertion_limit} {
      set result FAIL
      incr faults
    }
    puts $report [format "%-10s %6d %9.3f %13.3f %12.3f %10.3f  %s" \
      $clock $sinks $pad $early $late $skew $result]
    puts $report "           earliest at $early_pin"
    puts $report "           latest at $late_pin"
  }
  puts $report "Limits: skew $skew_limit ns, insertion from the pad $insertion_limit ns"
  if {$clocks == 0} {
    puts $report "No clock reaches a register: FAIL"
    incr faults
  }
}

# ============================================================================
# Clock slew
# ============================================================================

puts $report ""
if {[llength $::clock_slew_limits] == 0} {
  puts $report "No SDC of mode $mode limits clock slew"
}
foreach limit $::clock_slew_limits {
  lassign $limit value clocks
  if {[llength $clocks] == 0} {
    set clocks [dict keys $network]
  }
  foreach clock $clocks {
    if {![dict exists $network $clock]} {
      continue
    }
    set over      0
    set worst     0.0
    set worst_pin -
    foreach pin [dict get $network $clock] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $value} {
        incr over
      }
    }
    set result pass
    if {$over > 0} {
      set result FAIL
      incr faults
    }
    puts $report [format "Clock slew %-10s limit %.3f ns, worst %.3f ns at %s, %d pins over  %s" \
      $clock $value $worst $worst_pin $over $result]
  }
}

close $report
exit [expr {$faults > 0}]
