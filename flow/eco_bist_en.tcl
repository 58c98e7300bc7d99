# ============================================================================
# eco_bist_en.tcl  BIST_EN trail registers on the released layout
# ============================================================================

# Release 1.1 adds one register per BIST engine and lane, which holds
# BIST_EN for one more edge when a reset stops a march. The released routed
# database is the start. New cells take free filler sites next to the
# engine logic that drives BIST_EN, no released cell moves, and only the
# nets whose pins change are routed again.

set root    [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

read_db $::env(DRTX_ECO_START)
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Modes and scenes
# ============================================================================

unset -nocomplain ::env(DRTX_TEST_PINS_FREE)
foreach mode {func shift bist} {
  read_sdc -mode $mode $root/constraints/drtx_$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

proc define_scenes {spef} {
  read_spef -name $spef $::env(RESULTS_DIR)/eco_$spef.spef
  foreach mode {func shift bist} {
    foreach {corner libs} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
      define_scene ${spef}_${mode}_$corner -mode $mode -liberty $libs -spef $spef
    }
  }
}

proc report_slacks {title spef} {
  set report [open $::env(REPORTS_DIR)/eco_bist_en.rpt a]
  puts $report $title
  puts $report [format "  %-12s %10s %10s %10s %10s" Scene "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
  foreach mode {func shift bist} {
    foreach corner {slow fast} {
      set scene ${spef}_${mode}_$corner
      puts $report [format "  %-12s %10.3f %10.3f %10.3f %10.3f" ${mode}_$corner \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  close $report
}

file delete $reports/eco_bist_en.rpt
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco_before.spef
define_scenes before
report_slacks "Released layout" before

# ============================================================================
# Netlist queries
# ============================================================================

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [master_of $inst]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [master_of $inst]]
}

# Walks up from a pin through buffers and inverters to the gate that makes
# the signal. Returns that gate's output pin and the number of inversions
# between it and the pin, modulo 2.
proc trace_root {iterm} {
  set net      [$iterm getNet]
  set inverted 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      utl::error FLW 980 "[$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[input_iterm $inst] getNet]
    } elseif {[is_inverter $inst]} {
      set net [[input_iterm $inst] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list $driver $inverted]
    }
  }
}

# ============================================================================
# BIST_EN sources
# ============================================================================

# Engine A drives port A of every SRAM, engine B port B. Each lane's four
# macros share one BIST_EN, made by one gate of the engine.
set engines {a A b B}
set sources {}
foreach {engine port} $engines {
  foreach lane {0 1} {
    set found {}
    foreach inst [$block getInsts] {
      if {[string match "u_core.u_lane$lane.u_buffer.slot*u_sram.u_macro" [$inst getName]]} {
        lappend found [trace_root [$inst findITerm ${port}_BIST_EN]]
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
      utl::error FLW 981 "engine $engine lane $lane: BIST_EN of its macros comes from [llength $found] sources"
    }
    lassign [lindex $found 0] driver inverted
    dict set sources $engine$lane [dict create driver $driver inverted $inverted]
    puts [format "BIST_EN engine %s lane %s: %s/%s, %s" $engine $lane \
      [[$driver getInst] getName] [[$driver getMTerm] getName] \
      [expr {$inverted ? "inverted" : "true"}]]
  }
}

# ============================================================================
# Register names
# ============================================================================

# Each new register takes the instance name that synthesis gave it in the
# netlist of the patched RTL, so that the layout's registers match it by
# name.
set netlist [open $::env(DRTX_ECO_NETLIST)]
set netlist_text [read $netlist]
close $netlist

proc register_name {register} {
  set pattern "\\\\([string map {. \\. [ \\[ ] \\]} $register]\\$\\S*)\\s+\\("
  if {![regexp -- $pattern $::netlist_text -> name]} {
    utl::error FLW 982 "$register is not in the netlist of the patched RTL"
  }
  return [escaped $name]
}

# The database keeps a bit index of a flattened name escaped, as the
# released cells and nets have it, so that DEF and SPEF readers take it as
# part of the name
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# ============================================================================
# Clock leaves
# ============================================================================

# The trail register runs on the engine's free clock, which also feeds the
# engine's clock gate. Its tree is walked down from that pin's net through
# buffers, and a leaf is a buffer that drives a register or a gate.
proc tree_root {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
}

proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend leaves {*}[tree_leaves [[output_iterm $inst] getNet]]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend leaves [list [$driver getInst] $sinks]
    }
  }
  return $leaves
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# The library's fanout limit of 8 binds the tree, so a leaf takes a new sink
# only below it
set max_leaf_fanout 8

set leaf_sinks_added [dict create]

proc nearest_leaf {leaves point} {
  set best {}
  foreach leaf $leaves {
    lassign $leaf inst sinks
    if {[dict exists $::leaf_sinks_added $inst]} {
      incr sinks [dict get $::leaf_sinks_added $inst]
    }
    if {$sinks >= $::max_leaf_fanout} {
      continue
    }
    set span [distance [centre $inst] $point]
    if {$best eq "" || $span < [lindex $best 1]} {
      set best [list $inst $span]
    }
  }
  if {$best eq ""} {
    utl::error FLW 983 "no clock leaf has room for another sink"
  }
  dict incr ::leaf_sinks_added [lindex $best 0]
  return [lindex $best 0]
}

# ============================================================================
# Free sites
# ============================================================================

# Fillers are the only cells removed. A new cell goes where a run of
# abutting fillers in one row is exactly as wide as the cell, nearest to
# its target, so no gap is left and no other cell moves.
set search_um 60
set removed_fillers {}

proc fillers_near {point} {
  set half [expr {round($::search_um * $::dbu)}]
  lassign $point x y
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_fill_* [master_of $inst]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) > $half || abs($iy - $y) > $half} {
      continue
    }
    dict lappend rows $iy [list $ix [[$inst getMaster] getWidth] $inst]
  }
  return $rows
}

proc free_site {width point} {
  set best {}
  dict for {y row} [fillers_near $point] {
    set row [lsort -integer -index 0 $row]
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      set x0    [lindex $row $first 0]
      set end   $x0
      set taken {}
      for {set index $first} {$index < $count && [lindex $row $index 0] == $end} {incr index} {
        lappend taken [lindex $row $index 2]
        set end [expr {$end + [lindex $row $index 1]}]
        if {$end - $x0 >= $width} {
          break
        }
      }
      if {$end - $x0 != $width} {
        continue
      }
      set span [distance [list [expr {$x0 + $width / 2}] $y] $point]
      if {$best eq "" || $span < [lindex $best 0]} {
        set best [list $span $x0 $y $taken]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 984 "no free run of $width dbu within $::search_um um"
  }
  return [lrange $best 1 end]
}

proc place_cell {name master_name point} {
  set master [$::db findMaster $master_name]
  lassign [free_site [$master getWidth] $point] x y taken
  set orient [[lindex $taken 0] getOrient]
  foreach filler $taken {
    lappend ::removed_fillers [$filler getName]
    odb::dbInst_destroy $filler
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block [escaped $name]]
  $net setSigType SIGNAL
  lappend ::touched_nets $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 985 "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# ============================================================================
# Edits
# ============================================================================

# For a true source, BIST_EN becomes the OR of the engine's value and the
# trail register. For an inverted one the source's net carries its
# complement, which a NOR with one inverted input gives, and the register
# takes the value through an inverter.
set added_cells  {}
set touched_nets {}

global_route -start_incremental

foreach {engine port} $engines {
  set gate [$block findInst u_core.u_bist_engine_$engine.u_clock_gate.u_cell]
  if {$gate eq "NULL"} {
    utl::error FLW 986 "engine $engine has no clock gate"
  }
  set leaves [tree_leaves [tree_root [$gate findITerm CLK]]]
  puts "engine $engine: [llength $leaves] clock leaves"

  foreach lane {0 1} {
    set driver   [dict get $sources $engine$lane driver]
    set inverted [dict get $sources $engine$lane inverted]
    set target   [centre [$driver getInst]]
    set bist_en  [$driver getNet]
    set prefix   u_core.u_bist_engine_$engine

    # Engine's value, or its complement, on a net of its own
    $driver disconnect
    set value [new_net $prefix.en_now[expr {$inverted ? "_n" : ""}]\[$lane\]]
    $driver connect $value
    lappend touched_nets $bist_en
    if {[$bist_en getWire] ne "NULL"} {
      odb::dbWire_destroy [$bist_en getWire]
    }

    set trail [new_net $prefix.en_trail\[$lane\]]
    set register [place_cell [register_name $prefix.en_trail\[$lane\]] sg13g2_dfrbpq_1 $target]
    set leaf [nearest_leaf $leaves [centre $register]]
    connect $register CLK [[output_iterm $leaf] getNet]
    connect $register Q $trail
    puts "  lane $lane: [$register getName] on leaf [$leaf getName]"

    # No reset: the pin is tied high
    set tie [place_cell eco_bist_en_tie_$engine$lane sg13g2_tiehi [centre $register]]
    connect $tie L_HI [new_net eco_bist_en_high_$engine$lane]
    connect $register RESET_B [[$tie findITerm L_HI] getNet]

    if {!$inverted} {
      connect $register D $value
      set merge [place_cell eco_bist_en_or_$engine$lane sg13g2_or2_1 $target]
      connect $merge A $value
      connect $merge B $trail
      connect $merge X $bist_en
    } else {
      set inverter [place_cell eco_bist_en_inv_$engine$lane sg13g2_inv_1 $target]
      connect $inverter A $value
      connect $inverter Y [new_net $prefix.en_now\[$lane\]]
      connect $register D [[$inverter findITerm Y] getNet]
      set merge [place_cell eco_bist_en_nor_$engine$lane sg13g2_nor2b_1 $target]
      connect $merge A $trail
      connect $merge B_N $value
      connect $merge Y $bist_en
    }
  }
}

global_connect
check_placement -verbose

global_route -end_incremental
detailed_route -output_drc $reports/eco_bist_en_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ============================================================================
# Record
# ============================================================================

set record [open $reports/eco_bist_en_changes.txt w]
puts $record "cells added   [llength $added_cells]"
foreach inst $added_cells {
  lassign [$inst getLocation] x y
  puts $record [format "  %-44s %-16s %10.2f %10.2f" [$inst getName] [master_of $inst] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $record "fillers removed [llength $removed_fillers]"
foreach name $removed_fillers {
  puts $record "  $name"
}
set touched_nets [lsort -unique $touched_nets]
puts $record "nets touched  [llength $touched_nets]"
foreach net $touched_nets {
  puts $record "  [$net getName]"
}
close $record

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco_after.spef
define_scenes after
report_slacks "After the ECO" after
report_parasitic_annotation -report_unannotated
check_antennas -report_file $reports/eco_bist_en_antennas.log

file delete $results/eco_before.spef $results/eco_after.spef
write_db $results/5_4_eco.odb
